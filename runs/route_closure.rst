Run 12: routing to 0 markers and the route shift
================================================

Run 11 ended its detailed route with markers and lost setup and hold from
global route to the extracted routes. This record reads both on run 11's
databases, gives the fixes, and reports run 12, the next run from a clean
checkout with them.

1 Markers of run 11's detailed route
------------------------------------

The router stopped after its 12th iteration with 34 markers (37 in the
iteration before, the figure given in the record of run 11). Read by type,
layer and net from its marker report:

.. table:: Run 11 route markers

   ==========================  =====  ===========================================
   Type                        Count  Layers
   ==========================  =====  ===========================================
   Metal Spacing               23     M2 3, M3 16, M4 3, M6 1
   Lef58EolKeepOut             6      M2 3, M3 3
   Short                       4      M2 3, M3 1
   Lef58CutSpacingTable        1      V4
   ==========================  =====  ===========================================

Thirty-three of them lie within 1 um of (142.3, 19.5) um, on the root nets
of the step clocks of lane 1's tap file, and the last on a value clock root
of lane 0's tap file against VDD:

.. code-block:: text

   Metal Spacing  net:clknet_0_g_lane\[1\].u_tap_file\/store\[8\].step_clock
                  net:clknet_0_g_lane\[1\].u_tap_file\/store\[1\].step_clock
                  bbox = (142.2540, 19.8000) - (142.2720, 19.8180) on Layer M3

The eleven step clock gates of a tap file share their enable logic and are
placed side by side, each with the root buffer of its subtree. The tree
builder gives every root net double spacing, 217 nets in all, 208 of them
behind a clock gate. Eleven such nets leaving one 2 um spot left the router
no legal way out. No SRAM pin, port, repair cell or congested gcell was
among the markers.

The tree stage now takes the rule off the nets behind the clock gates and
keeps it on the 9 trunk nets from the clock ports. The route stage runs the
router until no marker is left (``-droute_end_iter 64``) and
``scripts/stage_run`` stops it when its count has not fallen below its
best for 6 iterations. The stage fails when markers remain, and saves the
database as 5_2_detail_route.failed.odb for reading. ``make router_watch``,
in CI, shows the watch stopping a stalled count and passing a converging
one.

2 ECO route
-----------

The ECO's incremental global route now ends with ``-allow_congestion``,
and the stage counts the nets without wires before the detailed route. On a
copy of run 11's routed database, with the same two hold buffers, 4 nets
had no wires, the four that the stage rewired. The first router iteration
still took 20.4 minutes at 6 threads (peak 23.6 GB) and reported 758
markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 758.
   Viol/Layer          M1     M2     M3     M4     V4     M6
   CutSpcTbl            0      0      0      0      1      0
   Metal Spacing      301    439      3      3      0      1
   Short                0      3      1      0      0      0
   eolKeepOut           0      3      3      0      0      0

This is the count that run 11's ECO route reported without the option, so
the congested gcell did not cause it, and the 34 markers carried over are a
small part of it. Three quarters are metal spacing on M1 and M2, where the
router joins the cell pins, in a database that the same router had left
with 34 markers on M2 to M6. They appear when a routed database is read
into a new process. The trial was stopped after the first iteration, since
run 11's ECO route had shown the rest (758, 117, 80, 50, 41, 25, 25, 18 at
70% of the tenth). The ECO in the same process as the first detailed route
was not tried, because a trial costs a whole detailed route, and remains
open.

The ECO stage therefore avoids new cells. Hold paths under the margin get
cells one threshold step slower (SLVT to LVT, LVT to RVT) where the setup
slack through the cell at SS stays above the setup margin, after the
setup swaps. Cells are added only for what the swaps leave.

A swap drops the estimated parasitics of the cell's nets. On run 11's
global-route database two swapped wire buffers on the scan_in[6] path lost
their wire load, and the path read 53 ps faster than before the swap. With
parasitics read from SPEF, as in the ECO stage, the same two swaps kept
their loads and the path gained 10.4 ps:

.. table:: Two swaps on the scan_in[6] hold path (FF, 15 ps port margin)

   ==========================  ================  ================
   Parasitics                  Before swaps      After swaps
   ==========================  ================  ================
   global route estimate       -3.9 ps           -50.9 ps
   extracted (SPEF)            -6.6 ps           +3.8 ps
   ==========================  ================  ================

The setup swaps take a command that renews an estimate after each round,
but on global routes they could not be kept (section 4).

3 Timing from global route to the extracted routes
--------------------------------------------------

``make route_shift`` times the global-route database on its estimate and
the routed database on its SPEF, and compares the 50 worst endpoints after
extraction that both report. On run 11 (same netlist in both), in ps:

.. table:: Change from global route to extracted routes, run 11

   =============  ======  ======  ======  ======
   Check          Item    Mean    SD      Worst
   =============  ======  ======  ======  ======
   setup SS       slack   -6.7    13.5    -33.4
   setup SS       launch  -14.1   18.9    -86.4
   setup SS       capture -19.4   1.7     -22.2
   setup SS       data    +0.4    16.8    -37.7
   hold FF        slack   -3.6    3.6     -24.2
   hold FF        launch  -8.8    4.0     -12.6
   hold FF        capture -7.9    4.6     -12.4
   hold FF        data    -2.6    2.9     -16.6
   =============  ======  ======  ======  ======

The shift lies in the clock. The extracted tree is faster than its
estimate, by 13.2 ps in the mean at SS (289.0 to 275.8 ps), but not
evenly: the earliest registers gained 17.8 ps (251.1 to 233.3 ps) and the
latest 3.3 ps (317.4 to 314.1 ps), so the spread grew by 14.5 ps. The
capture clocks of the worst setup paths all came 15 to 22 ps earlier,
while the data delays changed by +0.4 ps in the mean. Launch figures of
-86.4 ps belong to endpoints whose worst path started elsewhere after
routing. The input ports' delays count from a register near the mean
clock arrival, so they moved with the mean, and the scan_in[6] path also
lost 16.6 ps of data delay on two wire buffers.

The estimate was not corrected at its cause: no layer or via values were
fitted to the extraction. The global route stage instead sets its margins
from the spread of the shift over those endpoints. Setup is repaired to
35 ps (mean and two deviations, 33.7 ps), hold to 15 ps at both corners
(mean and three deviations, 14.4 ps), and the input ports to 30 ps, since
their worst loss was 24.2 ps. The ports get their margin by lowering their
minimum input delays by 15 ps for the hold repair only.

4 Setup before routing and the SLVT share
-----------------------------------------

Threshold swaps of the stage's own, ahead of its repair, were tried on a
copy of run 12's tree database. With the estimate renewed after each round
they took setup from -23.7 to +29.6 ps with 5,157 cells (SLVT 0.40% to
6.09%), but the repair_design that follows then stopped:

.. code-block:: text

   setup swaps round 1: 1028 paths under 35 ps, 4927 cells faster, setup WNS 9.5 ps
   setup swaps round 2: 74 paths under 35 ps, 230 cells faster, setup WNS 29.6 ps
   [ERROR EST-0104] inconsistent parasitics state

It stopped in the same way with the swaps inside the incremental route,
without renewing the estimate, with the swaps made through the database
instead of the resizer, and after a second full global route. The swaps
therefore serve the routed database only, and global route leaves them to
repair_timing, whose moves include threshold swaps. With the 35 ps margin it
reached +35.1 ps on the same database, swapping 300 cells, but the stage
ended at -3.5 ps once hold repair, legalization and the end of the
incremental route (6,210 nets rerouted) had followed:

.. code-block:: text

   setup repaired         setup WNS    35.1  TNS       0.0  hold WNS     1.5  TNS       0.0  SS hold     9.7
   hold repaired          threshold share SLVT 0.83%  LVT 46.29%  RVT 52.88% of 63352 cells
   global route repaired  setup WNS    -3.5  TNS     -19.0  hold WNS     9.6  TNS       0.0  SS hold    19.8

The 38.6 ps lost after the repair (16.7 ps in run 11) has not been traced,
and the stage does not reach the detailed router with the margin. The SLVT
share is reported at each stage that repairs, against the specification's
32%.

5 Clock tree spread
-------------------

Three attempts were judged at the tree stage on run 12's tree database,
with the estimate that the tree stage uses (clk at SS: mean 295.5 ps,
registers 263.0 to 326.8 ps, leaf inputs 149.6 to 291.4 ps over 684
leaves).

.. table:: Attempts on the clk tree spread at SS

   ==========================================  ===============  ==================
   Attempt                                     Leaf inputs, ps  Registers, ps
   ==========================================  ===============  ==================
   none (run 12 tree)                          149.6 to 291.4   263.0 to 326.8
   tree builder with ``-balance_levels``       unchanged        263.0 to 326.8
   BUFx4 ahead of leaves 12 ps under the       228.4 to 432.0   350.3 to 491.2
   75th percentile, four rounds
   the same, leaves that drive no buffer,      206.7 to 337.7   258.6 to 397.0
   three rounds
   ==========================================  ===============  ==================

``-balance_levels`` changed no figure, so the levels across the clock gates
were already equal. Padding early leaves moved the latest registers later
by more than the earliest: in the first padding attempt some padded buffers
also drove buffers further down, so their delay reached other leaves, and in
the second the latest registers still moved by 70 ps, which has not been
explained. Setup and hold at the tree stage got worse with every round.
None of the three is kept, the spread of leaf inputs has no target in the
specification, and the item stays open with run 12's figures.

6 Run 12
--------

Run 12 is ``make signoff THREADS=8`` (routing stages at 12 threads) from a
clean checkout with an empty build folder. It was started at commit 0c54745
and continued from its last saved stage four times, each after a commit
that changed only the stage that had failed or was about to run: global
route at 4871fe3 (before the tree stage began; clocks.tcl, global_route.tcl
and eco.tcl), global route at 942b927 and 4b37683 (global_route.tcl), and
the ECO stage at 3d28764, fce4711, 544c09a and 4123101 (eco.tcl). Every
stage's inputs are those of commit 4123101, so a clean run of that commit
repeats it; that repeat has not been run.

.. table:: Run 12 by stage (setup at SS, hold at FF and SS, 5% OCV)

   =====================  ==========  ==========  ==========  ========
   Stage                  Setup WNS   Setup TNS   Hold WNS    SS hold
   =====================  ==========  ==========  ==========  ========
   tree repaired          -1.5 ps     -2.0 ps     +8.1 ps     +14.9 ps
   global route           -23.7 ps    -1,548.4    +1.5 ps     +9.7 ps
   global route repaired  -3.5 ps     -19.0 ps    +9.6 ps     +19.8 ps
   routed, extracted      -2.5 ps     -2.5 ps     +2.3 ps     +6.9 ps
   after ECO swaps        +6.0 ps     0           +6.0 ps     +13.1 ps
   shift mode, final      met         0           +4.2 ps     +18.5 ps
   =====================  ==========  ==========  ==========  ========

Global route left no gcell over capacity. The detailed route ended at 0
markers after 9 iterations in 25.7 minutes (peak 23.7 GB in the router's
log), against 12 iterations, 106 minutes and 34 markers in run 11:

.. code-block:: text

   iteration  0  23,571   3  202   6  9
   iteration  1   4,778   4   21   7  9
   iteration  2   3,402   5   10   8  0

From global route to the extracted routes setup moved by +1.0 ps and hold
at FF by -7.3 ps, within the margins of section 3. The ECO stage swapped
20 cells faster for setup and 1 slower for hold.

Its first two runs stopped. Slew on the scan enable tree was over the limit
on 22 SE pins (327.3 ps at most against 320 ps), already at global route,
and the stage added one buffer. Its route first stopped at once with
DRT-1231 on an SE pin whose net had kept its wires; with the neighbours'
nets rewired and the pin's net taken off on the retry, it rerouted 148 nets
and stalled at 180 markers (546, 226, 206, then 180 for seven iterations),
and stage_run stopped it. Two driver swaps then brought the pins to 19.
Since scan_en is constant in both modes, the stage then decided on cells
with the case held; repair_design, which skips a net held by case
analysis, added none, and the stage saved the layout without a route.

The sign-off of run 12 (signoff 1.6d) ended with five groups failing:

.. code-block:: text

   FAIL  grid         fail connected/VDD: 60 pins and shapes are cut off: u_sample_input/hold8735/VDD, ...
   FAIL  electrical   fail slew/func/FF: 19 pins over; worst ...g_entry[0].value[23]$_SDFF_PP0_/SE 0.3382 ns (at most 0.32)
                      fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack        fail setup/func/SS: -0.004495 ns, s_axis_smp_tdata[16] to u_sample_input/input_data[16]$_DFFE_PP_/D; 18 of 15272 endpoints miss
                      fail pending/hold/*: nothing fails under the pending row
   FAIL  lvs          fail shorts: 2 shorts: VDD to VSS

Hold passed in both modes at every corner (worst +9.1 ps at FF), and so did
the port buffers, the two classes that run 7 missed. The new failures have
three causes:

- Thirty cells that global route had added (hold, slew and wire buffers)
  stood unflipped in flipped rows, so their rails met the other supply.
  ``detailed_placement -incremental`` had legalized them without turning
  them. That is the grid and the LVS failure. The stage now turns every
  cell to its row's orientation after each incremental legalization, and
  the floorplan check fails on a cell that is not (30 on run 12's final
  layout: ``FAIL 30 cells not oriented with their row``).
- The 19 SE pins are those of the ECO stage. The sign-off reads them at FF
  in both modes, at 338.2 ps. Global route now repairs slew again on its
  final routes, with a 30 ps margin, while a pin is over the limit.
- The 18 setup misses are input ports of the sample interface. Their paths
  carry a hold buffer of 109.5 ps at SS from the port hold margin, and the
  sign-off read them 10 ps below the ECO stage (-4.5 against +6.0 ps). The
  input delays count from a register near the mean clock arrival, chosen
  in each session, and the sign-off times one corner a session where the
  ECO stage loads two. The ECO stage now swaps setup to 15 ps.

The floorplan check also failed on 12 scan_in ports whose buffer hold repair
had turned into a delay buffer (HB4xp67). The sign-off counts those as port
buffers, and the check now does too.

7 Run time
----------

Every stage now writes its minutes and peak memory to stage_times.csv in
the build folder. Run 12's stages, without the stopped attempts:

.. table:: Run 12 stage times, 8 threads (routing stages 12)

   ====================================  =======  =========
   Stage                                 Minutes  Peak, GB
   ====================================  =======  =========
   synthesis                             2.4      0.4
   scan, floorplan, pins, macros, taps   0.7      0.7
   power grid                            0.9      1.2
   regions, placement, repair            8.5      0.9
   stitching                             0.6      0.9
   trees, tree repair, shift hold        5.1      1.5
   global route                          7.4      2.2
   detailed route (12 threads)           28.4     23.1
   extraction and ECO (no route)         2.7      2.4
   fill and shift report                 3.7      2.4
   sign-off (its own figure)             11.8     not read
   ====================================  =======  =========

The detailed router peaked at 23.7 GB at 12 threads against 23.3 GB at 8,
so its memory is almost all the design's, and 12 threads leave 24 GB free
on the 47 GB machine. The stages to the sign-off took about 61 minutes and
the whole run about 80, where run 11 took 106 minutes in its detailed route
alone. The GDS, the layout picture and the own checks on the final layout
are not timed by stage_run.

8 Run 13: sign-off
------------------

Run 13 continued run 12's build folder from its tree database at commit
1d3bc74 (global route with the orientation and slew fixes, the ECO stage
with the clock leaf and 15 ps setup swaps), at the same thread counts. The
stages before global route have the same inputs in both commits, so a clean
run of 1d3bc74 repeats it; that repeat has not been run.

.. table:: Run 13 by stage (setup at SS, hold at FF and SS)

   =====================  ==========  ==========  ==========  ========
   Stage                  Setup WNS   Setup TNS   Hold WNS    SS hold
   =====================  ==========  ==========  ==========  ========
   global route repaired  -3.5 ps     -16.4 ps    +4.0 ps     +13.3 ps
   routed, extracted      -5.4 ps     -5.4 ps     +0.5 ps     +6.6 ps
   after ECO swaps        +15.2 ps    0           +0.5 ps     +6.6 ps
   sign-off, func mode    +3.9 ps     0           +0.5 ps     +6.6 ps
   =====================  ==========  ==========  ==========  ========

Global route turned 30 cells to their rows and repaired slew in two more
rounds (16 pins, then 2). The detailed route ended at 0 markers after 8
iterations in 29.6 minutes (peak 22.9 GB). The ECO stage made one clock
leaf faster, swapped 163 cells for setup and 1 for hold, and added no cell.
Its own checks on the final layout passed: scan shift (16 chains, 7,409
flops, 0 mismatches), four-state simulation of RTL and netlist, read spans
(3,112 paths, worst 7.56 um), SLVT share (0.99% of 63,787 cells), outline
and orientation, clock insertion (axil_clk +8.4 ps from clk at SS, +4.8 ps
at FF) and latencies.

The sign-off passed every check but the record, whose figures had moved
from run 7, and the three pending rows, under which nothing failed any
more. With the pending list empty and ``signoff run --record``:

.. code-block:: text

   SIGNOFF PASS lauter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst paths are in run13_paths.txt. Hold at FF passes by 0.5 ps, on
weight loads inside combining lane 1; setup at SS by 3.9 ps on input ports
of the sample interface. The GR-to-routed shift and the leaf spread still
bound both, and the clock tree spread (section 5) is open.
