Run 7: release run of the frozen RTL
====================================

Run 7 is ``make signoff THREADS=8`` from synthesis on the frozen RTL, with
the floorplan, route and ECO changes below. It is the first run with a
whole sign-off report.

Sign-off ahead of routing
-------------------------

Before run 7, the logic group of the sign-off ran on run 6's database after
the clock trees (its routing had not finished). Two checks failed:

.. code-block:: text

   FAIL  rtl        fail registers: 128 of 7696 registers' next states differ from the RTL:
                    g_combine[0].u_combining_lane.weight[1][0], ...
   FAIL  structure  fail constant_output: 9 constant outputs not listed under [[allow]] ...
                    fail unread_input: 17 unread inputs not listed under [[allow]] ...

Synthesis had mapped the unpacked weight array of each combining lane to a
memory and renamed its flops ``weight[0][0]`` to ``weight[0][255]``, so the
comparison could not pair them with the RTL's registers. The array is now
packed, which changes no function, and the registers keep their names. The
constant outputs (response bit 0, read bits that only the ID register sets)
and unread inputs (byte offset, write bits above bit 19) follow from the
register map and are listed with their reasons in the sign-off
configuration. On run 7's database after global routing, equiv, rtl,
structure, crossings, size, placement and macros all passed.

The packed array changed the mutant draw, and one new control mutant
(``load_active`` at the end of a load) survived all nine bench runs. The
framing run now sweeps a second abandon across the load of symbol 13, which
catches it (control mutants 18 of 20).

Floorplan
---------

The die height now steps by 2.16 um, so that the SRAMs, flush with the
core's north edge, have their M4 pins on the platform's tracks (record Run
6: detailed routing). The floorplan check counts pins off the tracks; on the
old outline it failed with all 695.

.. table:: Outline at RTL freeze

   =====================  =====================
   Figure                 Value
   =====================  =====================
   cells, scan swapped    59,538
   cell area              8,249.0 um2
   SRAM area              3,511.2 um2
   die                    191.16 x 127.44 um
   die area               24,361.4 um2
   core                   186.84 x 123.12 um
   utilization            51.1%
   =====================  =====================

Placement to global route
-------------------------

.. table:: Run 7 by stage (setup at SS, hold at FF, 5% OCV)

   =====================  ==========  ==========  ===========
   Stage                  Setup WNS   Setup TNS   Hold WNS
   =====================  ==========  ==========  ===========
   placed, ideal clocks   +13.5 ps    0           not repaired
   tree built             -35.3 ps    -656.9 ps   -73.6 ps
   tree repaired          +2.8 ps     0           +2.7 ps
   global route           -59.0 ps    -2,595.5    -13.1 ps
   global route repaired  -55.3 ps    -1,263.3    -10.4 ps
   =====================  ==========  ==========  ===========

Scan shift hold went from -93.0 ps to +5.1 ps after its repair. The read
span was 6.43 um at most and the SLVT share 0.0% of 56,790 cells, placed.

The worst path at global route runs from a recursion lane's step operand
register into the imaginary product tree:

.. code-block:: text

   363.8  clock network delay (launch), leaf clkbuf_leaf_309 69.4 ps
   130.3  operand_step[15] CLK to QN, SDFHx1, 13.5 fF, 179.5 ps slew
   293.6  clock network delay (capture), leaf clkbuf_leaf_322 35.8 ps
   -55.3  slack

Two causes stand out. The launch leaf buffer drives nine flops spread over
20 um of height, so its leaf alone takes 69 ps against 36 ps at the capture
flop, and the tree's register arrivals spread from 285 to 360 ps at SS. The
scan flop that launches is an x1 driving 13.5 fF, and no repair could size
it, because the scan flops are kept from synthesis by the don't-use list and
the list held for every later stage. The ECO stage now frees the scan flops
for sizing. The clustering of the leaves is left as it was for this run.

An idea was judged at global route beside run 7: the same stitched database
with leaf clusters of at most 15 um across and balanced levels. Its register
arrivals spread over 66 ps (64 ps in run 7), and global route reached
-25.0 ps (TNS -98.2 ps) after repair, against -55.3 ps. The clustering did
not narrow the spread, so the gain is not understood and the tree settings
were left as they are.

Detailed route
--------------

The router ran 12 iterations in 87 minutes at 8 threads, with a peak of
23.6 GB: 24,066 markers after iteration 0, 4,859 after 1, 3,546 after 2,
34 after 3 and 4 from iteration 4 to 11, and 0 at the end. Antennas are
clean, since ASAP7 has no antenna rules.

ECO
---

On the extracted routes setup was -41.2 ps (TNS -750.2 ps) at SS and hold
-14.5 ps (TNS -35.5 ps) at FF. Four attempts led to the ECO stage as it
stands:

.. table:: ECO attempts on run 7's routed database

   =======================================  ==========================================================
   Attempt                                  Result
   =======================================  ==========================================================
   repair_design, setup and hold repair     legalization failed on a resized cell left locked (DPL-0033)
   the same, only unchanged cells locked    460 hold buffers; the incremental detailed route of the
                                            2,602 touched nets passed 745,000 markers at 30% of its
                                            first iteration and was stopped
   repair_timing -sequence vt_swap          crashed with signal 11
   own threshold swaps on paths under 5 ps  setup -41.2 to +8.6 ps in two rounds, 410 swaps
   =======================================  ==========================================================

The stage now swaps the data cells of every setup path under 5 ps one
threshold step faster. The ASAP7 flavours share their layouts, so every
wire stays as routed. Hold is not repaired by it, since that needs new cells
and new wires.

The first sign-off of this layout found 14,712 minimum-area markers on M2,
thousands of corner-spacing markers and 14,777 V1 enclosure markers in the
GDS, where the router had reported none. The ECO session had extracted
parasitics before it saved its database, and extraction drops the router's
patches. Extraction now runs in a session of its own (extract.tcl) that
saves nothing, and the ECO reads its SPEF. The layout below is the one
made that way.

Fill
----

The filler placer matches the threshold implant of each gap and stopped on
the first RVT gap when only LVT fillers were offered (DPL-0050). With the
fillers of all three flavours it placed 337,539.

Sign-off
--------

``signoff run signoff/lauter.toml -j 8 --record`` on the final layout
reported every group in both modes at SS, TT and FF:

.. code-block:: text

   PASS  lock design bench coverage mutants gatesim size structure equiv rtl
         crossings placement macros grid routing power ir drc lvs corners
         parasitics clocks sdc constrained exceptions goals
   FAIL  slack        30 of 36 items passed
         fail hold/func/FF: -0.0166 ns (at least 0), scan_in[5] to
              g_lane[1].u_recursion_lane/u_multiplier/u_imag_tree/sum_row[11]$_DFF_P_/SI;
              10 of 15270 endpoints miss
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 67 pins over; worst g_combine[0].u_combining_lane/_08866_/B2
              0.4045 ns (at most 0.32)
         fail port_buffers: 5 ports meet logic with no buffer or pad between
   SIGNOFF FAIL lauter (not signed off): 26 passed; failed: slack, electrical

.. table:: Sign-off figures of run 7

   ==============================  ==========================================
   Figure                          Value
   ==============================  ==========================================
   setup slack, func SS            +8.6 ps
   setup slack, func TT and FF     +97.6 ps, +138.8 ps
   hold slack, both modes          -12.7 ps SS, -12.0 ps TT, -16.6 ps FF
   shift setup slack, SS           +6,478 ps
   clock latency, skew             314.9 ps (axil_clk, SS), 60.8 ps
   port register skew              36.0 ps (limit 44.4 ps)
   clock slew at TT                57.0 ps (limit 60 ps)
   power at TT                     66.2 mW, SRAMs 30.8 mW, clock 7.0 mW
   static IR drop                  1.26% VSS, 1.18% VDD (limit 2%)
   router markers, DRC, LVS        0, 0 beyond the stock classes, clean
   placed cells, cell area         63,661, 8,787.0 um2 (53.9% with SRAMs)
   wire length, vias               376,672 um, 691,945
   coverage                        99.05% lines, 98.31% branches
   mutants                         30 of 30, control 18 of 20
   ==============================  ==========================================

The project's own checks passed on the final layout (``make -k
final_checks``): the scan shift simulation (16 chains, 7,409 flops, 0
mismatches), the four-state simulation of the final netlist and of the RTL,
the read spans (6.43 um at most), the SLVT share (1.00% of 63,661 cells),
the outline and floorplan check (51.12% at the floorplan), both trees'
insertion delays (axil_clk +1.7 ps from clk at SS, -1.7 ps at FF) and the
latencies. The first pass of these checks ran the span, outline and FF
insertion checks on their default databases, because their variables were
set on the wrong command, and the span report then failed on clock buffer
names once it read the final database. Both were fixed before this pass.

The two misses are in signoff/pending. Both need cells after routing: hold
buffers at scan_in[5] and a few SI and SRAM data pins, buffers on 67 slow
nets, and input buffers on five ports that timing repair removed. The next
step is an ECO route that works on this database, or repair at global route
with margins that hold after routing.

One trial after the sign-off, on a copy of the final ECO database, repaired
hold at a zero margin (9 buffers, 39 nets touched, wires removed from 21)
and ran one iteration of the incremental detailed route. It visited the
whole die in 14.5 minutes at 8 threads (peak 24.1 GB) and ended with 832
markers, against 745,000 and rising for the 460 buffers of the first ECO.
Small ECOs therefore route, at the cost of a full router pass an iteration;
whether later iterations clear the markers was not run.

With those two rows in signoff/pending, the same whole run repeated on the
same layout ends with ``SIGNOFF OPEN lauter (not signed off): 26 passed;
open: slack, electrical``. Its figures are in runs/signoff.csv, written by
``--record``.
