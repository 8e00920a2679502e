============================
Lauter-ULC Integration Notes
============================

The lauter block is a flat ASAP7 hard macro that turns sparse channel taps into combining weights
for one group of four antenna ports and applies them, giving the partial sums of four layers. A
32-antenna radio unit places 16 instances. These notes give what the chip must provide to each
instance and what it can rely on. Ports and registers are defined in the interface specification,
and the behaviour behind them in the plan.

The figures below come from run 19, the layout of release 1.4 (record Run 19), and each table
names its run. Figures that depend on the SRAMs are estimates, because the SRAM model has a typical
timing view only (section 7).

--------
1 Views
--------

``make views`` writes the hand-off views of the final layout into build/flow/views, in one
OpenROAD session for each of FF, TT and SS. The views written from run 19's final database are
listed below.

.. table:: Hand-off views, run 19

   ================  ==============================================================================
   File              Contents
   ================  ==============================================================================
   lauter.gds        layout, with the SRAMs as empty cells of fakeram_256x64
   lauter.lef        abstract with the outline, signal pins on M4 and M5, supply pins on M9, and
                     obstructions over the whole outline on M1 to M8 and on M9 outside the supply
                     pins
   lauter_ss.lib     timing model of the functional mode at SS, 0.63 V, 100 C
   lauter_tt.lib     timing model of the functional mode at TT, 0.70 V, 25 C
   lauter_ff.lib     timing model of the functional mode at FF, 0.77 V, 0 C
   lauter.v          netlist for timing, without fillers, taps or supply connections
   lauter_pg.v       netlist with supply connections and every physical cell
   lauter.spef       parasitics extracted from the final layout, for all three corners
   lauter_func.sdc   constraints of the functional mode
   lauter_shift.sdc  constraints of the scan shift mode
   ================  ==============================================================================

Both SDC files source sdc.tcl of the installed sign-off command. Its ``at_mean_arrival`` refers
each port budget to the clock pin of the register nearest the mean clock arrival (section 4). The
parasitics come from one set of extraction rules, which serves all three corners.

1.1 Timing models
=================

Each timing model is written in a session that holds its corner alone. The chip times its own
drivers, port loads and clock arrivals, so the session reads the functional SDC without port
delays, with zero clock source latency, and with the SDC's BUFx4_ASAP7_75t_R driver replaced by a
copy whose delay tables hold zeros. The pins thus see the slews of the budgets, and no arc holds
the driver's delay. scan_en is held at 0 by case analysis, which each model states in its comment
and in the cell attribute ``functional_case``. The models do not hold for scan shift, whose
budgets are given in section 8.

OpenROAD's write_timing_model sets every derate aside. Each setup and hold value of the models is
therefore replaced by the worst margin of its input against that clock edge with the SDC's derates,
found by launching the input alone. The clock-to-output arcs keep their nominal delays, because the
chip's own derates apply to them. Each clock pin states its mean register latency in the pin
attribute ``register_latency_mean`` (ps). The supplies are pg_pin groups.

The models have three limits, which the chip must allow for:

* A Liberty arc holds one clock-to-output delay, the late one. A hold check at an output through
  the model is therefore optimistic by up to the spread of arrivals at that output. In run 19 the
  models' output hold slacks exceed the flat block's by up to 31.0 ps at SS and 15.6 ps at FF. At
  FF the block's own output hold slack is 27.2 ps (s_axil_rresp[1]), where the model gives 33.7 ps.
  The chip must take output hold from the sign-off figure.
* rst_n and axil_rst_n are bounded by a maximum delay that ignores the clock latency (section 5).
  Their arcs in the models are setup checks against the clock pin, which the chip must meet as
  synchronous inputs.
* The chip's driver of a pin sees the pin's capacitance as one lumped load, where the block's
  sign-off drove the routed port net. Apart from output hold, port slacks through the models
  therefore differ from the flat block's by up to 5.9 ps at SS in run 19.

1.2 Read-back
=============

``make views_check`` reads every view back. The abstract and the GDS must equal the final
database in outline, pin names, pin layers and pin shapes, and the abstract must cover M1 to M8
whole and tile M9 with the supply pins. The timing netlist must link with a Liberty view for every
instance and read both SDC files with no empty query. The SPEF must annotate every driver with a
load. Each model is instantiated once in a test top that reads the functional SDC unchanged, except
that the reference registers of its port budgets, which the model hides, are replaced by a cell
that arrives early and late as they do in the flat block. The flat block is timed from lauter.v,
lauter.spef and the same SDC, and its worst port slacks must equal the sign-off's within 1 ps. The
test top must then give the flat block's setup and hold slack at every port within 8 ps, and a hold
slack at an output no higher than the spread of arrivals there plus 8 ps. The 8 ps cover the lumped
pin loads of section 1.1. The reset inputs are left out of this comparison.

On the views of run 19 every check of the read-back passed, for the files and both SDCs, the
abstract, the GDS, the timing models at SS, TT and FF, and the timing netlist with its parasitics.
At each corner the models give all 954 compared port slacks within the limits above.

The worst port slacks of run 19 are listed below, in ps. The sign-off's setup figure at SS is an
internal path (inside recursion lane 1), so there the input figure is only bounded by it, and so are
its hold figures at SS, TT and FF, which are scan paths between registers.

.. table:: Worst port slacks, functional mode, run 19

   ======  ============  ========  ==========  =====
   Corner  Figure        Sign-off  Flat block  Model
   ======  ============  ========  ==========  =====
   SS      input setup   26.1      41.1        39.1
   SS      input hold    18.4      31.0        34.5
   SS      output setup  100.6     100.6       104.4
   SS      output hold   83.9      83.9        94.5
   TT      input setup   109.7     109.7       108.3
   TT      input hold    14.4      23.5        25.8
   TT      output setup  152.5     152.5       155.1
   TT      output hold   54.8      54.8        61.7
   FF      input setup   142.9     142.9       142.5
   FF      input hold    7.2       12.6        13.4
   FF      output setup  183.2     183.2       184.4
   FF      output hold   27.2      27.2        33.7
   ======  ============  ========  ==========  =====

``make views_check_damaged`` runs each check once more on a damaged copy of its view and passes
only when every damage is caught. The damages are a signal pin moved by 0.216 um in the abstract, a
signal pin dropped from the GDS, a setup value raised by 25 ps in the SS model, an instance of an
unknown cell in the timing netlist, and a net removed from the SPEF. SIGNOFF_REPORT names the
sign-off report, by default build/signoff/lauter/report.json, which must have judged the same
final.odb.

-------------------
2 Outline and pins
-------------------

2.1 Outline
===========

The block is 191.16 by 127.44 um, and its core 186.84 by 123.12 um with a 2.16 um margin on each
side. Signals inside use M1 to M7, and M8 and M9 carry only the power mesh. The abstract obstructs
M1 to M8 over the whole outline, and M9 everywhere but on the supply pins. Chip routes therefore go
around the block and reach its pins at the edges.

2.2 Pin map
===========

The pins are placed by edge, following the data flow. They are on M4 on the west and east edges
and on M5 on the north and south edges, at least 0.144 um (three routing tracks) apart, and in
run 19 the pins of a group lie at that pitch with no gaps. An M4 pin is 0.084 um deep and
0.024 um wide, and an M5 pin 0.024 um wide and 0.084 um deep, each on the die edge. The tap stream
takes the north edge up to 62% of the width (118.52 um), and the AXI4-Lite pins the rest.

The pin groups of run 19 are listed below, at the same places as in releases 1.0 to 1.3.
Positions are pin centres along the edge, read from the final DEF. The bits of a group are
interleaved in the order the pin placer chose, and the position of a single pin is taken from the
LEF.

.. table:: Pin map, run 19

   =====  =====  ========================================  ====  =====================
   Edge   Layer  Ports                                     Pins  Centres (um)
   =====  =====  ========================================  ====  =====================
   west   M4     ``s_axis_smp_*``                          136   y 49.548 to 68.988
   east   M4     ``m_axis_sum_*``                          162   y 58.332 to 81.516
   north  M5     ``s_axis_tap_*``                          67    x 90.876 to 100.380
   north  M5     ``s_axil_*``, axil_clk, axil_rst_n        91    x 118.524 to 131.484
   north  M5     unread ``s_axil_*`` inputs                17    x 188.076 to 190.380
   south  M5     scan_in[15:0]                             16    x 0.732 to 2.892
   south  M5     clk, rst_n, scan_en, scan_out[15:0]       19    x 94.332 to 96.924
   =====  =====  ========================================  ====  =====================

The unread inputs are s_axil_araddr[1:0] and s_axil_awaddr[1:0] (byte offset), s_axil_wdata[31:20]
and s_axil_wstrb[3], since no writable field lies above bit 19. They connect to nothing inside.
The scan_in pins lie at the south-west corner because the chains are stitched after the pins are
placed. Each drives an input buffer beside its pin. The M9 supply pins are described in section 6.

--------------------------
3 Streams and port budgets
--------------------------

Port budgets count from the mean clock arrival at the block's registers (section 4), with a
minimum of 0 ps on all inputs and outputs. The block was closed with a BUFx4_ASAP7_75t_R driving
each input, 5 fF on each port, and 27 ps of setup and 8 ps of hold uncertainty. The budgets of
the functional mode are given below, with the part of the period left inside the block after the
setup uncertainty.

.. table:: Port budgets, functional mode

   ==============================  =====  ========  ========  ========
   Ports                           Edge   Clock     Outside   Inside
   ==============================  =====  ========  ========  ========
   ``s_axis_smp_*``, in and out    west   clk       578 ps    283.8 ps
   ``m_axis_sum_*``, out           east   clk       356 ps    505.8 ps
   ``s_axis_tap_*``, in and out    north  clk       400 ps    461.8 ps
   ``s_axil_*``, in and out        north  axil_clk  889 ps    861.6 ps
   scan_in, scan_out               south  clk       266.6 ps  595.2 ps
   ==============================  =====  ========  ========  ========

3.1 Sample stream
=================

Each group of four antenna ports has its own FFT. With 16 instances on 32 antennas, the stream of
a group is broadcast to two instances, which serve four layers each and are placed across the die.
The 578 ps input budget covers the FFT's output and the broadcast wiring to both instances. The
block keeps 888.8 - 578 = 310.8 ps of the period, or 283.8 ps after the setup uncertainty, for the
path from its west pins into the input register, which is placed at the pins.

s_axis_smp_tready leaves a flop at the west edge with no logic after it, and has the same 578 ps
outside. It is 1 when 12 cycles have passed since the last accepted beat, and 80 cycles if that
beat had TLAST. It depends on nothing but the accepted beats and the core reset. Two instances
that take the same beats give the same TREADY.

3.2 Partial sums
================

The sums leave the output register at the east pins towards the downstream adders, which add the
sums of the eight instances that serve the same four layers. The 356 ps output budget covers the
wiring to the adders and their setup, and the block uses 505.8 ps of the rest.

There is no back-pressure. Each accepted sample beat gives one sum beat with m_axis_sum_tvalid high
for one cycle, and the receiver samples it 16 cycles after the sample beat was accepted (bench
figure, constant). Instances whose sample beats are accepted on the same edge
give their sums on the same edge. Between beats m_axis_sum_tdata holds no defined value.

---------
4 Clocks
---------

The block has two clock inputs, listed below.

.. table:: Clocks

   ========  ==================  =====================  ================================
   Clock     Pin                 Period                 Use
   ========  ==================  =====================  ================================
   clk       south, x 96.924     888.8 ps (1.125 GHz)   everything but the register file
   axil_clk  north, x 131.484    1777.6 ps (562.5 MHz)  AXI4-Lite and the register file
   ========  ==================  =====================  ================================

The axil_clk input must be clk divided by two outside the block, with its rising edges on rising
edges of clk. Paths between the two domains are timed as synchronous paths, with no synchronizer.
At the block's pins axil_clk must arrive from 0 to 60 ps after clk at all corners. Both SDC files
give axil_clk that window as source latency (early 0 ps, late 60 ps), and the paths across the
domains are timed at both ends of it. Note that the two clock pins lie on opposite edges, and the
chip's trees must hold the window over different routes.

Each clock has a tree of its own inside the block. The axil_clk tree is delayed by a chain of
buffers at its root to the insertion delay of the clk tree, so that the registers see the relation
of the pins. The chip's tree must take each clock pin as a sink with the insertion delay below. The
figures come from the project's clock insertion check on run 19's final layout and parasitics, and
they leave out the pin window. The mean delays of the two trees must stay within 30 ps of each
other.

.. table:: Insertion delays, run 19

   ======  ========  ================  ========  ================  ==========
   Corner  clk mean  clk registers     axil_clk  axil_clk          axil_clk
                                       mean      registers         minus clk
   ======  ========  ================  ========  ================  ==========
   SS      277.1 ps  255.8 to 316.8    282.9 ps  281.7 to 284.9    +5.8 ps
   FF      158.7 ps  145.0 to 184.8    162.5 ps  161.3 to 164.3    +3.9 ps
   ======  ========  ================  ========  ================  ==========

The port registers of clk lie within 19.8 ps of the mean arrival at SS (limit 44.4 ps, run 19
sign-off). The sign-off states the axil_clk arrival at SS as 312.9 ps, which is the tree's
282.9 ps plus the 30 ps middle of the pin window. The timing models give each clock pin its shortest
and longest path to a register as min_clock_tree_path and max_clock_tree_path, and the mean as
register_latency_mean. They are measured from the pin, without the driver, so the SS mean of clk
is 247.6 ps against the 277.1 ps above.

---------
5 Resets
---------

Each domain has an asynchronous active-low reset input, rst_n for clk (south, x 95.628) and
axil_rst_n for axil_clk (north, x 118.524). Both assertion and release pass a two-stage
synchronizer of the domain's clock. Each input must be held low for at least 8 cycles of its
clock with that clock running, which is 7.1 ns for rst_n and 14.2 ns for axil_rst_n.

The edges around a reset are given below. Edge 1 is the first rising edge of the domain's clock
after the reset input falls or rises.

.. table:: Edges around a reset

   ======  ===============================================  =========================
   Edge    After assertion                                  After release
   ======  ===============================================  =========================
   1 to 3  transfers can complete, and the sample beats     no transfer
           and tap records accepted are discarded
   4       the domain's logic takes its reset state         the domain's logic runs
   5 on    no transfer while the input is low               transfers can complete
   ======  ===============================================  =========================

Either reset can be asserted alone, and the other domain keeps running. The plan sets no order in
which the two domains leave reset. While the core is in reset STATE reads 0x0001_0000 and a rotation
table access ends with SLVERR. The host therefore loads the table once CORE_RESET (STATE bit 16)
reads 0, and before the taps that use it. After a core reset the tap stream source must restart at
the first record of a slot. The SRAMs, and with them the rotation table, keep their contents through
both resets.

In the functional mode the path from each reset pin to its synchronizer is bounded to one core
period (888.8 ps) and has no hold check. In the shift mode both resets are timed as inputs of
their clocks.

--------
6 Power
--------

VDD and VSS are pins on the block's M9 straps, nine for each rail. The straps run north to south
from y 2.151 to 125.289 um, 1.6 um wide at a pitch of 21.6 um. The left edges of the VSS straps
are at x 5.36 + 21.6 k um and those of the VDD straps at x 8.56 + 21.6 k um, for k from 0 to 8.
The chip's grid must join all eighteen straps. The abstract leaves M9 open on the straps alone, so
the chip's M9 or a via from above joins them there.

The grid of the block is given below, in um.

.. table:: Power grid

   ==========  =====  =======  =====  ======  =============================================
   Layer       Width  Spacing  Pitch  Offset  Use
   ==========  =====  =======  =====  ======  =============================================
   M1          0.018           0.54   0       cell rails
   M2          0.018           0.54   0       cell rails
   M5          0.12   0.072    5.4    0.300   straps
   M6          0.288  0.096    5.4    0.513   straps
   M7          0.544  0.256    10.8   1.0     straps
   M8          1.6    1.6      21.6   4.0     mesh
   M9          1.6    1.6      21.6   4.0     mesh and supply pins
   M5, SRAMs   0.12   0.072    2.16   1.0     straps across the M4 supply pins of each SRAM
   ==========  =====  =======  =====  ======  =============================================

M3 and M4 carry no straps. The spacing is that between the VDD and VSS straps of a pair.

The specification limits the static IR drop to 2% of the supply on each rail, with each SRAM taken
at 3 mW. Drops at the levels of a hierarchy add, and this limit is shared out between the block and
the chip. Fed over its M9 pins from ideal supplies, the drop of the block is given below, with the
share that it leaves the chip from the supply to the block's pins.

.. table:: Static IR drop, run 19

   ====  ================  ==================  ============
   Rail  Block drop        Worst point (um)    Chip's share
   ====  ================  ==================  ============
   VDD   1.44% (10.11 mV)  53.298, 81.27       0.56%
   VSS   1.40% (9.82 mV)   97.092, 124.2       0.60%
   ====  ================  ==================  ============

The VDD worst point lies at a clock buffer just south of tap store SRAM 1, and the VSS worst point
at a clock leaf buffer at the north edge, in the channel between tap store SRAMs 2 and 3. The drop
is an estimate, because the SRAMs are taken at 3 mW each and not at the power of real SRAMs.

The block draws 65.2 mW at TT over one sustained symbol of the workload run (run 19 sign-off), of
which the SRAMs take 30.8 mW from their abstract's Liberty, the clock buffers and gates 5.6 mW and
leakage 0.71 mW.
Note that this is 6.2 mW for each SRAM, about twice the 3 mW of the IR drop figure.

--------
7 SRAMs
--------

The block contains five SRAMs of 256 words by 64 bits. They are fakeram_256x64 abstracts of the
ASAP7 platform, with a typical-only timing view and an empty layout, so the chip must replace them
with real SRAMs before tape-out. Their placement in run 19 is given below.

.. table:: SRAMs, run 19

   =============================  =================  =================  ===========
   Instance                       Use                Origin (um)        Orientation
   =============================  =================  =================  ===========
   u_tap_store/u_sram0/u_ram      tap store, slot 0  16.794, 83.280     FN
   u_tap_store/u_sram1/u_ram      tap store, slot 0  45.514, 83.280     N
   u_tap_store/u_sram2/u_ram      tap store, slot 1  72.846, 83.280     FN
   u_tap_store/u_sram3/u_ram      tap store, slot 1  101.566, 83.280    N
   u_rotation_table/u_sram/u_ram  rotation table     146.988, 83.280    N
   =============================  =================  =================  ===========

Each outline is 16.72 by 42.0 um with its pins on one long edge on M4, and stands flush with the
north edge of the core. A real SRAM with another outline or pin order needs a new floorplan of the
block. The figures that rest on the abstracts are estimates, as listed below.

.. table:: Estimates from the SRAM abstracts

   ================  ===========================================================================
   Figure            Basis
   ================  ===========================================================================
   SRAM timing       typical view at every corner, derated by 10% early and late (5% elsewhere)
   power             30.8 mW of SRAM power at TT from the abstract's Liberty
   IR drop           each SRAM at 3 mW
   GDS, DRC and LVS  SRAMs taken as their LEF pins, with no layout
   ================  ===========================================================================

-------
8 Scan
-------

Scan is full, in sixteen chains from scan_in[i] to scan_out[i]. With scan_en high each scan flop
takes its scan input and all clock gates are open, and scan_en must be low in the functional mode.
Shift is timed at 100 MHz (10 ns) on both clocks, with the axil_clk window of section 4 still in
place and 3,000 ps outside on each port. No chain mixes clocks, so no lockup latch is needed. The
reset synchronizers are left out of the chains.

scan_en is timed in the shift mode as an input of clk. The chip must make it settle within 0 to
3,000 ps after the mean clock arrival at the block's registers (30% of the shift period), so it
changes no earlier than the clock edge and is stable 3,000 ps after it. Inside the block it reaches
7,440 SE pins and the test enable of every clock gate through a buffer chain whose latest pin lies
about 1,900 ps behind the port at SS. Its worst paths on run 19's final layout are given below, from
the shift SDC with the extracted parasitics. The table includes the 5% OCV of the sign-off.

.. table:: scan_en paths, run 19

   ======  ===========  ===============  ===========  ===========
   Corner  Setup, clk   Setup, axil_clk  Hold, clk    Hold,
                                                      axil_clk
   ======  ===========  ===============  ===========  ===========
   SS      +4,930.2 ps  +5,299.6 ps      +55.4 ps     +877.9 ps
   TT      +5,314.2 ps  +5,643.9 ps      +41.8 ps     +688.8 ps
   FF      +5,540.1 ps  +5,842.2 ps      +30.2 ps     +581.4 ps
   ======  ===========  ===============  ===========  ===========

The sign-off reads the same +4,930.2 ps of shift setup at SS, on the path to the SE pin of
u_sum_output/m_axis_sum_tdata[148]. The chains of run 19 are given below. A chain inverts when its
number of flops is odd, because the SDFH scan flops of ASAP7 have only an inverted output (QN).

.. table:: Scan chains, run 19

   ===============================  ========  =========  =======
   Chains                           Clock     Flops      Inverts
   ===============================  ========  =========  =======
   0, 1, 3 to 5, 7 to 14            clk       487 each   yes
   2, 15                            clk       486 each   no
   6                                axil_clk  137        yes
   all 16                                     7,440
   ===============================  ========  =========  =======

The scan shift simulation of run 19's final netlist shifted a random pattern through each chain
with 0 mismatches. The thinnest hold of the shift mode is +7.2 ps at FF, on a scan path from an
operand register of recursion lane 1 into the tap file of that lane, the same path as in the
functional mode (section 9).

-----------------
9 Sign-off status
-----------------

Run 19, the layout of release 1.4, is signed off. Its sign-off ends SIGNOFF PASS, with the pending
list of the sign-off empty. Its thinnest margins are a setup slack of +26.1 ps at SS inside
recursion lane 1, from an operand register to a row register of its multiplier, and a hold slack of
+7.2 ps at FF in both modes, on a scan path from an operand register of recursion lane 1 into the
tap file of that lane. The register clock pin slew is 53.0 ps at TT against 60 ps. The clock
pins of tap store SRAMs 0 and 1, which that limit does not cover, read 69.9 and 70.6 ps at TT,
within their Liberty limit. The worst slew is 277.8 ps at FF, on a scan enable pin of a tap file,
against the limit of 320 ps, and every input port meets an input buffer before any logic. The
SRAMs are abstracts (section 7), so every figure that rests on them is an estimate. The views of
section 1 were built from run 19's final layout and pass the read-back of ``make views_check``
(section 1.2).

-------------
10 Releases
-------------

Release 1.1 added two STATUS flags, OUTPUT_CLIP (bit 6) and WEIGHT_CLIP (bit 7), and version 2 in
the ID register, which reads 0x4C55_0202, as an ECO on release 1.0's layout. Release 1.2 is a new
layout of the same ports, pins, outline and power grid, with those flags. The ID register still
reads version 2. Release 1.2 changes what a host sees in three ways:

* A slot that is not full when the loader leaves it has lost its slot period, and the writer drops
  the next slot that it completes. The host sends the slot of every slot period in order, a late
  one too, never more than 255 slot periods late, and after a core reset it sends first the slot of
  the period of the first TUSER beat that the block accepts (plan, section 5).
* An abandon's position is decided at its beat, and abandons that are pending together take effect
  in order (plan, sections 6.2 and 6.3), so the block stays with each period's own slot after a
  lost or repeated symbol start.
* The scan enable tree is timed in the shift mode, with the budget of section 8.

Release 1.3 is a new layout of the same ports, pins, outline and power grid. The ID register still
reads version 2. It changes what a host sees in one way: once a symbol 13 has moved the loader to
the other slot, by its load or by an abandon that names 13 or more, every beat that names symbol 13
or more belongs to that slot period until a symbol of the new slot is loaded or a beat names a
symbol below 13, so a repeated start of symbol 13 no longer empties the next slot (plan, section
6.2).

Release 1.4 is a new layout of the same ports, pins, outline and power grid. The ID register still
reads version 2. It changes what a host sees in one way: a beat that names symbol 13 while the load
of the new slot's symbol 0 runs belongs to that slot period too, so it no longer empties the new
slot (plan, section 6.2).
