==============================================
Lauter-ULC Uplink Weight Expander and Combiner
==============================================

--------------
1 Description
--------------

Lauter-ULC turns sparse delay-domain channel taps into per-subcarrier combining weights and applies
them to one group of four antenna ports, giving the partial sums of four layers. A 32-antenna radio
unit carries 16 instances, and downstream logic adds their partial sums. One subcarrier of four port
samples is accepted, and one beat of four layer sums is produced, every 12 core cycles.

A tap holds a complex coefficient c (Q1.15), a delay d from 0 to 255 samples and a port-layer pair.
The running value of a tap starts at c/2 on the first subcarrier of a symbol and is multiplied by the
rotation step of its delay on each later subcarrier. The weight of a pair on subcarrier k is twice the
sum of the running values of its taps. The half keeps coefficients up to the square root of two in
magnitude inside Q1.19, and the doubling restores the scale before rounding. The phase ramp counts
from the first subcarrier of the symbol, so the host folds any fixed phase offset into the
coefficient.

The block is a flat hard macro with one level and one top module, both named ``lauter``. Its size
parameter ``LANES``, the number of recursion lanes, is 2 in this release (section 12). The units
are listed in the table below.

.. table:: Units

   ==============  =======  ========  ===========================================================
   Unit            Count    Clock     Contents
   ==============  =======  ========  ===========================================================
   sample input    1        clk       west-edge input register, paced TREADY, relay per lane
   tap writer      1        clk       tap stream register, slot framing, tap store writes
   tap store       4 SRAMs  clk       two slots of 14 symbols of tap records
   rotation table  1 SRAM   clk       one rotation step for each delay
   tap loader      1        clk       reads records and steps, writes the tap files
   tap file        LANES    clk       12 entries of value, step and tag, 2 read and 3 write ports
   recursion lane  LANES    clk       complex 20x20 multiplier, rounding, pair accumulators
   weight file     2        clk       2 buffers of 8 pair weights, one write port per lane
   combining lane  2        clk       complex 16x16 multiply-accumulate, shift, round, saturate
   sum output      1        clk       output relay and east-edge output register
   sequencer       1        clk       framing, symbol preparation, passes, buffer states
   register file   1        axil_clk  AXI4-Lite slave, configuration, status, table window
   ==============  =======  ========  ===========================================================

Ports, registers and stream formats are given in the interface specification. This document gives
the behaviour behind them.

-------------------------------
2 Clocks, resets and modes
-------------------------------

2.1 Clocks
==========

The block has two clock inputs, given in the table below.

.. table:: Clocks

   ========  ========  =====================  ================================
   Clock     Port      Period                 Use
   ========  ========  =====================  ================================
   clk       clk       888.8 ps (1.125 GHz)   everything but the register file
   axil_clk  axil_clk  1777.6 ps (562.5 MHz)  AXI4-Lite and the register file
   ========  ========  =====================  ================================

The 888.8 ps period is 1/1.125 GHz rounded down to 0.1 ps. The axil_clk input is clk divided by two
outside the block, with its rising edges on rising edges of clk. Paths between the two domains are
synchronous and are timed, with no synchronizer. The divider and the chip's trees leave an offset
between the two pins, so the block is closed with axil_clk arriving at its pin from 0 to 60 ps after
clk. The chip must keep that window. The axil_clk tree is built to the insertion delay of the clk
tree, so that the registers see the relation that the pins have. The mean insertion delays of the
two trees at their registers must lie within 30 ps of each other at SS and at FF.

Every clk register must arrive within 29.9 ps of the mean register arrival at SS, on the clock tree
stage's estimate. The port budgets count from that mean, and the sign-off keeps each register on a
port path within 5% of the period (44.4 ps) of it. From the tree stage's estimate to the extracted
routes the spread grew by 14.5 ps in one run (record Run 12: routing to 0 markers and the route
shift, section 3), so a register within 44.4 - 14.5 = 29.9 ps of the mean at the tree stage can carry a
port path at sign-off. The bound is on the registers and not on the inputs of the leaf buffers,
because the tree builder gives a heavily loaded leaf an earlier input than a light one, and the
paths see only the registers. It is judged at the tree stage, before a route is spent on the tree.

2.2 Resets
==========

Each domain has an asynchronous active-low reset input (``rst_n`` for clk, ``axil_rst_n`` for
axil_clk). Both assertion and release pass a two-stage synchronizer of the domain's own clock. The
synchronizer output drops every READY and VALID output of the domain at the next edge, and one edge
later it resets the domain's logic synchronously. No ASAP7 scan flop has an asynchronous reset, and
a synchronized assertion keeps the reset timed against the running logic of both domains.

Taking edge 1 as the first rising edge of the domain's clock after the reset input falls:

- A transfer can complete on a port of the domain at edges 1 to 3, and at no later edge while the
  reset input is low. A sample beat or tap record accepted at those edges is discarded by the reset.
  A sum beat due at edges 1 to 3 is still given, and later ones are lost.
- The logic of the domain takes its reset state at edge 4.

Taking edge 1 as the first rising edge after the reset input rises, the logic runs from edge 4, and
the first transfer can complete at edge 5.

The minimum reset length is 8 cycles of the domain's clock (8 clk cycles for ``rst_n``, 8 axil_clk
cycles for ``axil_rst_n``). This covers the synchronizer, the READY edge, the reset edge and the
four-phase handshake between the register file and the rotation table, with margin.

A reset of one domain leaves the other running. The outcome of each reset is given below.

.. table:: Reset outcomes

   ===================  ==================================================================================
   Reset                Outcome
   ===================  ==================================================================================
   rst_n (core)         No symbol is open and none is prepared. Both tap slots are empty and the writer
                        starts at record 0 of slot 0. The weight buffers are cleared. Sums of beats in
                        flight are lost, and m_axis_sum_tvalid is 0. The status flags are cleared.
                        Configuration registers keep their values. A rotation table access that is
                        waiting or in progress ends with SLVERR, and a table write may or may not have
                        been made. Table accesses during the reset end with SLVERR at once.
   axil_rst_n           The register file returns to its reset values (SUBCARRIERS 3276, SHIFT 0), and
                        an AXI4-Lite transaction in progress is dropped. A table write that it cuts may or may not be made. The core keeps running with its
                        copy of the configuration and takes the reset values at its next reload.
                        The rotation table keeps its contents.
   ===================  ==================================================================================

The SRAMs keep their contents through either reset. After a core reset the tap stream source must
restart at the first record of a slot; a partial slot is caught by the slot framing rule (section 5).

2.3 Modes
=========

The block has two modes, ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. Scan is full, with sixteen chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``). No chain mixes clocks, so no lockup latch is needed. The reset synchronizers are left
out of the chains. Clock gates are ASAP7 integrated clock gates whose test enable is ``scan_en``.

--------------
3 Arithmetic
--------------

Every step is exact in a wide format and is then rounded once. Rounding is half up (add half an LSB,
then drop bits toward minus infinity), and saturation clips to the target format's range. Both parts
of a complex number are treated alike and separately.

.. table:: Arithmetic

   =========  ===========================================================  ================
   Step       Formula                                                      Result
   =========  ===========================================================  ================
   load       v = c / 2, exactly (c shifted left by 3 in units of 2^-19)   Q1.19
   recursion  v' = sat(round(v x s)) with the product exact                Q1.19
   weight     w = sat(round(2 x S)), S the exact sum of the pair's values  Q2.14
   combining  a = sum over four ports of w x x, exact                      36 bits per part
   output     y = sat20(round(a / 2^shift)), shift from 0 to 31            20-bit integer
   =========  ===========================================================  ================

In integers (values and steps in units of 2^-19, weights in units of 2^-14):

- recursion: re = vr sr - vi si and im = vr si + vi sr, then v' = clip((p + 2^18) >> 19, -2^19, 2^19 - 1);
- weight: w = clip((S + 8) >> 4, -2^15, 2^15 - 1);
- output: y = clip((a + 2^(shift-1)) >> shift, -2^19, 2^19 - 1), with no rounding term at shift 0.

With coefficients inside the unit circle of Q1.15 and steps of magnitude up to one, a running value
stays below 0.71 in magnitude. The saturation still defines the outcome for steps of larger
magnitude written by the host.

--------------------------
4 Subcarrier processing
--------------------------

4.1 Overview
============

Between symbols the tap loader copies the records of the next symbol into the tap files. For each
subcarrier k the recursion lanes then make one pass over their tap files. A pass reads the running
value and step of every entry, adds the value into its pair's weight, and writes back the value
multiplied by the step. The weights of the pass fill one of two weight buffers. When a sample beat of
subcarrier k is accepted, each combining lane copies its buffer and forms the sums of its two
layers, and the buffer is freed for pass k+2. Passes run ahead of the samples, so the weights of a
subcarrier are ready before its samples arrive.

4.2 Recursion pass
==================

A pass reads entry i of every tap file in cycle P+i, for i from 0 to 11, so the lanes run in
lockstep. The stages of one entry are given below.

.. table:: Recursion pass of entry i

   =====  =====  ==================================================================================
   Stage  Cycle  Work
   =====  =====  ==================================================================================
   R0     P+i    one-hot read select, 80-bit read of value and step into the operand register
   R1     P+i+1  Booth partial products and first compression, value into the pair accumulator
   R2     P+i+2  last compression, pair weight rounded and saturated
   R3     P+i+3  prefix-adder sum, rounding and saturation of v', pair weight written to the buffer
   R4     P+i+4  write-back of v' into entry i
   =====  =====  ==================================================================================

The loop from the read of an entry to its write-back takes 5 cycles, within the 12 cycles after which
the entry is read again. A pass writes its buffer from P+3 to P+14, and the buffer is complete after
cycle P+14. Passes start at least 12 cycles apart.

Each lane keeps two accumulators. The run accumulator sums the entries of the lane's current pair. The
head accumulator sums the entries at the start of the lane that continue the last pair of the previous
lane. After each counted entry that is not a head entry, the lane writes the rounded weight of its
current pair. In the slot of entry 11 (cycle P+14) it writes its last pair once more, now with the
head accumulator of the next lane added exactly before rounding. This write stands in for entry 11's
own write, so it is one write and counts once for WEIGHT_CLIP. A pair spread over the end of lane L
and the start of lane L+1 is thus rounded once, and its last written weight is the full sum.

4.3 Pair runs
=============

The loader marks each entry of a symbol while it loads the records, in lane-major order (lane 0
entries 0 to 11, then lane 1). A record whose valid bit is 0 is not counted and belongs to no pair.
The counted records of a pair must form one run, with no counted record of another pair between them.
A run may cross from the last counted record of lane L to the first counted record of lane L+1, once.
The loader applies these rules to each valid record in order:

- A record of the same pair as the last counted record continues its run, if it lies in the same lane,
  or if it is the first counted record of the next lane and the run has not yet crossed a lane.
- Any other record opens a new run if its pair has had no run yet in this symbol. The run before it is
  then closed.
- Otherwise the record breaks the rule. It is not counted, and it sets the sticky flag PAIR_ORDER.

A pair without a counted record has weight 0. Within these rules any number of taps can serve one
pair, and the sums are exact, so the weight of a pair p on subcarrier k is

  w_p(k) = sat(round(2 x sum of v_t(k) over the counted taps t of pair p)).

The tap budget of the specification is 12 taps per lane and at most 8 per pair. With it, any tap set
can be packed by the host into runs that follow these rules.

4.4 Weight buffers
==================

Each weight file has two buffers, one of 8 weights for each layer-port pair of its two layers. The two
files change state together. Each buffer also holds the output shift of its symbol, a first flag
(subcarrier 0) and a last flag (subcarrier N-1), so that neither a new shift nor a new subcarrier
count reaches a subcarrier that is already prepared.

.. table:: Weight buffer states

   =======  ====================  =========================================================
   State    Entered               Left
   =======  ====================  =========================================================
   empty    reset, copy, abandon  a pass starts into it (cycle P-1)
   filling  a pass starts         after cycle P+14
   full     the pass ends         a beat of an open symbol, or of the opening beat, uses it
   in use   the beat is accepted  the combining lanes copy it and clear it (next edge)
   =======  ====================  =========================================================

A beat's copy at edge n+2 frees its buffer, and the next pass into that buffer starts at the earliest
in cycle n+3, so that its P is n+4.

Passes fill the buffers alternately, starting with buffer 0 after each reload. A pass starts when the
symbol is prepared, fewer than N passes have run since the reload, the buffer that it fills is empty,
at least 12 cycles have passed since the previous pass started, and no abandon is pending.

4.5 Combining lane
==================

Each combining lane serves two layers. On the copy edge it takes the 8 weights of its buffer (or zeros
for a beat outside a symbol), the shift, and the four port samples from its relay register. It then
forms one complex product per cycle, four ports for its first layer and four for its second, and
accumulates them exactly. The sum of each layer is shifted, rounded and saturated to 20 bits.

The latency from a sample beat to its sum beat is fixed at 16 cycles. A beat accepted at rising edge n
gives its sum beat on ``m_axis_sum_`` so that the receiver samples m_axis_sum_tvalid high at edge n+16.
The budget of those cycles is given below.

.. table:: Sample to sum latency

   ===========  ==========================================================
   Edge         Event
   ===========  ==========================================================
   n            input register takes the beat
   n+1          relay registers, framing decision registered
   n+2          weights, shift and samples copied into the combining lanes
   n+3 to n+10  one product per cycle, two pipeline stages
   n+12         both layer sums rounded, shifted and saturated
   n+13, n+14   output relay across the die
   n+15         east-edge output register
   n+16         receiver samples the sum
   ===========  ==========================================================

-------------------------
5 Tap records and slots
-------------------------

The host streams tap records on ``s_axis_tap_`` (record layout in the interface specification). A slot
holds 14 symbols of 12 x LANES records each, in the order symbol, lane, entry, and TLAST marks its
last record. Record r of a slot (r = 12 x LANES x symbol + 12 x lane + entry) is stored at place
slot x 512 + symbol x 36 + lane x 12 + entry of the tap store. The place selects the SRAM (bits 9:8)
and the word (bits 7:0). Slot 0 lies in SRAMs 0 and 1 and slot 1 in SRAMs 2 and 3, so the writer and
the loader never meet on one single-port SRAM. The stride of 36 leaves room for three lanes.

Each slot is empty or full. The writer fills the empty slot that it points to, starting at slot 0
after a reset, and TREADY on the tap stream is 1 only while that slot is empty. The slot framing rule
is as follows:

- TLAST on record 168 x LANES - 1 marks the slot full, and the writer moves to the other slot.
- TLAST on an earlier record sets the sticky flag TAP_FRAMING, and the writer restarts at record 0 of
  the same slot, which stays empty.
- Record 168 x LANES - 1 without TLAST sets TAP_FRAMING. The writer then discards records up to and
  including the next TLAST, and restarts at record 0 of the same slot.

A slot is marked empty again when the loader has loaded its symbol 13, or leaves it as in section 6.

A slot that the loader leaves before it is full has lost its slot period. The writer then drops the
next slot that it completes: the slot is not marked full, and the writer moves to the other slot as
usual. It counts such slot periods, up to 255, and drops one completed slot for each. The host
therefore sends the slot of every slot period in order, a late one too, and never more than 255 slot
periods late. After a core reset the writer and the loader are both at slot 0, which serves the slot
period of the first TUSER beat that the block accepts, so the host sends that period's slot first.

-----------------------------
6 Symbols and sample framing
-----------------------------

6.1 Preparation
===============

The loader has a position, a slot and a symbol number, which is slot 0 symbol 0 after a reset. A load
is requested after a reset, when a symbol closes normally, and by an abandon (section 6.3). The load
starts when the slot of the position is full and no pass is running. It copies SUBCARRIERS (N) and
SHIFT from the register file, reads the 12 x LANES records of the symbol and the rotation step of each
record's delay, and writes value c/2, step and run marks into the tap files. The symbol is then
prepared, and its passes begin with buffer 0. A load takes at most 12 x LANES + 10 cycles. With the
loader waiting at symbol 0 of a slot, the earliest beat that can open that symbol is taken
12 x LANES + 24 cycles after the edge that takes the slot's last record (48 cycles with two lanes, 60
with three), so the host completes a slot at least that long before its symbol 0.

When the loader has loaded symbol 13, it marks the slot empty and moves to symbol 0 of the other slot.
Otherwise it moves to the next symbol of the same slot.

6.2 Framing
===========

On the sample stream TUSER bit 0 marks the first subcarrier of a symbol and TUSER bits 4:1 carry the
symbol number within its slot (0 to 13). TLAST marks the last subcarrier. An accepted beat has the
outcome given by the first row that fits in the table below.

.. table:: Sample framing

   ===================================  ==============================================  ==========================
   Accepted beat                        Outcome                                         Sum beat
   ===================================  ==============================================  ==========================
   TUSER, no symbol open, symbol m      opens symbol m at subcarrier 0, and closes it   weights of subcarrier 0
   prepared and its first buffer full   when N is 1
   TUSER, no symbol open, otherwise     SYMBOL_SKIP, abandon, position m+1              zero
   TUSER, a symbol open                 closes it, EARLY_START, abandon, position m+1    zero
   no TUSER, a symbol open              subcarrier k, the N-th closes the symbol        weights of subcarrier k
   no TUSER, no symbol open             OUTSIDE                                          zero
   ===================================  ==============================================  ==========================

A sum beat carries TLAST when its beat closed a symbol at subcarrier N-1. The flag LAST_MISMATCH is
set when the TLAST of an accepted beat differs from that. Every accepted beat gets exactly one sum
beat at the fixed latency, so the sums of the 16 instances stay aligned downstream.

Position m+1 is symbol m+1 of the loader's slot, or for m of 13 or more symbol 0 of the other slot.
It is decided at the beat, from the position that the running load and the earlier abandons leave,
so abandons that are pending together take effect in order. A running load leaves the position
after its symbol, which for symbol 13 is symbol 0 of the other slot, so an abandon of m below 13
during the load of symbol 13 goes to symbol m+1 of the slot that the load moves to. One symbol 13
moves the loader across one slot boundary. Once a symbol 13 has moved the loader, by its load or by
an abandon that names 13 or more, every beat that names 13 or more belongs to that symbol's slot
period, so an abandon by such a beat, pending or not, leaves the loader at symbol 0 of the new slot. The period ends when a symbol of the new slot is
loaded or a beat names a symbol below 13.

6.3 Abandon
===========

An abandon ends the prepared symbol. The sequencer stops starting passes and waits for the lanes to
finish the pass that is running and for a load that is running to end. It then clears both buffers in
both weight files, drops the prepared symbol, moves the loader to the new position and requests a
load. Beats accepted meanwhile are outside a symbol. Each slot that the abandons left is handed to
the writer at that clean-up with the number of times it was left, which is two at most. The writer
empties the slot if it is full then, and counts every other time as a lost slot period (section 5).
Whether a slot was full is thus judged when the abandon takes effect.

6.4 Sample TREADY
=================

TREADY on the sample stream depends only on the sequence of accepted beats, which all instances share.
It is 1 when at least 12 cycles have passed since the last accepted beat (the beat at edge n allows
the next at edge n+12), and at least 80 cycles (edge n+80) if that beat had TLAST. The gap after TLAST
covers the load of the next symbol and its first two passes:

- close at edge n, load request at n+2, load of 12 x LANES + 10 cycles (34 for two lanes, 46 for three);
- pass 0 starts after the load and its buffer is full 15 cycles later;
- pass 1 starts 12 cycles after pass 0 and must end before the beat at the gap plus 12.

For three lanes pass 0 ends by n+63 and pass 1 by n+75, against beats at n+80 and n+92. With samples
offered every 12 cycles a 3,276-subcarrier symbol takes 3,275 x 12 + 80 = 39,380 cycles from its first
beat to the next symbol's first beat, against the 40,178 cycles that 30 kHz spacing allows.

6.5 Status flags
================

The sticky flags are kept in the core domain and read in STATUS. Each is set by the event named
above and cleared by writing 1 to it, or by a core reset. A set in the same cycle as a clear wins.

The two clipping flags are found far from the status register, so each is registered
where its clip is found and reaches STATUS through relay registers. A combining lane registers
OUTPUT_CLIP with its sum beat's valid at edge n+13, and one relay follows the sum's own relay across
the die, so the flag is set at edge n+15 with m_axis_sum_tvalid. A recursion lane registers WEIGHT_CLIP with the
weight at the end of R2, one relay follows, and the flag is set at the end of cycle P+i+4.

------------------------------
7 Requests that can meet
------------------------------

The table below gives the outcome wherever two requests can meet on one address or resource.

.. table:: Conflicts

   =====================================  ================================================================
   Requests                               Outcome
   =====================================  ================================================================
   host table access and loader reads     the loader goes first; a host access waits while a load reads the
                                          table, for at most three loads in all (bound in the interface
                                          specification, section 6), then completes. A write that completes
                                          before a load starts is used by that load.
   host table read and write together     the write is made first
   host register read and write together  the read returns the value before the write
   writer and loader on the tap store     never meet: the slots lie in different SRAMs
   load and passes on the tap files       no pass runs during a load
   register write in mid-symbol           SUBCARRIERS and SHIFT take effect at the next load. A prepared
                                          or open symbol keeps the values copied at its own load.
   two lanes on one weight entry          never happens under section 4.3; the lower lane would win
   =====================================  ================================================================

--------------------
8 Register file
--------------------

The register file is an AXI4-Lite slave on axil_clk (map in the interface specification). It serves
one write and one read at a time. AW and W are accepted in either order, and the write is made when
both have been taken. A register write is made at the axil_clk edge at which BVALID rises, and a load
that starts after that edge uses it. Register reads take effect in the register file at once. A rotation
table access passes to the core domain through a four-phase request and acknowledge handshake, which
is timed as a synchronous path. The core side makes the access when the loader is not reading the
table. A table write reads the 64-bit word, merges the written bytes of one part, and writes the word
back, so both parts can be written alone.

------------------------
9 Clock gating
------------------------

The tap file entries, the weight buffer entries and the wide operand registers are clocked through
integrated clock gates whose enables are the write conditions. Only the value of a tap file entry has
two writers (the recursion write-back and the loader), so it alone has a data multiplexer.

------------------------------
10 Timing budgets
------------------------------

Port budgets count from the mean clock arrival at the registers, with a minimum of 0 ps on every
input and output. The budgets inside the block, after 27 ps of setup uncertainty, are given below.

.. table:: Port budgets

   ===============  =====  =====================  ===================  ========
   Port group       Edge   Outside                Inside               Clock
   ===============  =====  =====================  ===================  ========
   ``s_axis_smp_``  west   578 ps in, 578 ps out  283.8 ps in and out  clk
   ``m_axis_sum_``  east   356 ps out             505.8 ps             clk
   ``s_axis_tap_``  north  400 ps in and out      461.8 ps             clk
   ``s_axil_``      north  889 ps in and out      861.6 ps             axil_clk
   ===============  =====  =====================  ===================  ========

The sample input register sits at the west pins, and the relay registers carry the samples to both
combining lanes in the next cycle. TREADY leaves a flop at the west edge with no logic after it. The
output register sits at the east pins.

Paths between clk and axil_clk start on separate trees, so they get no common-path credit, and the
60 ps window of the axil_clk pin comes on top. Setup and hold of these paths are closed at both ends
of the window.

------------------
11 Floorplan
------------------

The die is a 3:2 rectangle, wide east to west, sized at RTL freeze for 52% utilization of the core by
the synthesized cells and the SRAMs. The five SRAMs (16.72 by 42.0 um, pins on one long edge on M4)
stand flush with the north edge in a row, in mirrored pairs whose pin edges face a 12 um channel that
opens south. The tap store lies in the west and middle, under the tap stream pins, and the rotation
table in the east, beside the register file and the AXI4-Lite pins. The loader, writer and sequencer
lie under the SRAM row.

Below them the core holds one slice for each combining lane, stacked north to south, each running
west to east: the sample relay at the west edge, the combining lane with its weight file, then the
recursion lane with its tap file, then the output relay at the east edge. The sample input register
lies on the west edge between the two slices.

The outline follows from the synthesized netlist with scan flops swapped in. At RTL freeze
(LANES = 2) it holds 8,249.0 um2 of cells and 3,511.2 um2 of SRAMs, so 52% utilization asks for a
core of 22,616 um2. The margin is 2.16 um on every side. The die height is rounded up to a multiple
of 2.16 um (eight rows), which puts the M4 pins of the SRAMs, flush with the core's north edge, on
the M4 routing tracks. The die is then 191.16 by 127.44 um (3:2, 24,361.4 um2) and the core 186.84
by 123.12 um, which the cells and SRAMs fill to 51.1%. The five SRAMs take 83.6 um of the core width
and 42.0 um of its height. Below them, after a 2 um gap, 79.12 um of core height remain for the two
slices, 39.56 um each.

Each tap file and each weight file lies in a placement region together with its lane's operand
registers. Every read path from a file bit to the operand register that it feeds must span 35 um or
less, which the span report checks on the placed and routed database.

The power grid uses the M1 rails, straps on M2 to M7 where the ASAP7 flow needs them, and an M8 and
M9 mesh with the supply pins on M9. M5 straps cross the M4 supply pins of each SRAM. Signals use M1 to
M7. The static IR drop must stay within 2% of the supply on each rail, with each SRAM taken at 3 mW.

------------
12 Size
------------

LANES is chosen at the first synthesis as the value, 2 or 3, whose cell count comes nearest 50,000.
The figures of both syntheses and the choice are recorded in the run records. The SLVT share of cells
must stay at or under 32%, with LVT as the base threshold voltage.
