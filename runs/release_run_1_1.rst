Release 1.1 release run R1.1
============================

Run R1.1 is one ``make signoff THREADS=8`` from a clean checkout of commit
88c9cc9 with an empty build folder, started at 00:48:53 UTC on 2026-12-25:
release 1.0 from synthesis to its sign-off and own checks, then the release
1.1 ECO on that run's final database to its sign-off and own checks. The
scripts are those of release 1.1's ECO run E1.2 (commit a7b868a) with one
change: the repair's route check is taken in the repair's own session
(section 3). The route stamp therefore changed, which makes the ECO route
again, but the layout does not depend on it.

Beside the run, on the same 15-core machine, ran the marker windows of the
record ECO route around held wiring, section 7 (3 threads, 00:50 to 02:52,
during synthesis to detailed route) and the CI entry point on a clean clone
of commit 51ce040 at the lowest priority (01:18 to 02:07, passed in 2,956
s). From 03:48, when the ECO began, nothing else ran. Stage times are those
of this machine under that load; the results do not depend on it, as
section 2 shows.

1 Stage times and memory
------------------------

From ``stage_times.csv`` of each build folder (``scripts/stage_run``: wall
minutes and the peak resident memory of the stage's process tree).

.. table:: Release 1.0 stages of run R1.1 and of release run R1.0

   ======================  =======  =====================  =====================
   Stage                   Threads  R1.1 minutes, peak GB  R1.0 minutes, peak GB
   ======================  =======  =====================  =====================
   1_synth                 8        5.0, 0.4               3.6, 0.4
   1_scan to 3_1_regions   8        2.5, 1.2               2.8, 1.2
   3_2_global_place        8        13.3, 0.9              13.2, 0.9
   3_3_repair to 4_1       8        3.3, 0.9               2.9, 0.9
   4_2_cts                 8        3.9, 1.1               3.1, 1.1
   4_3_cts_repair          8        6.5, 1.5               4.1, 1.5
   4_4_shift_hold          8        2.1, 1.3               1.2, 1.3
   5_1_global_route        8        20.6, 2.2              13.2, 2.2
   5_2_detail_route        12       63.8, 23.4 (9 iter.)   83.2, 23.1 (9 iter.)
   5_3_extract, 5_3_eco    8, 12    3.7, 1.9               4.7, 1.9
   5_4_fill, 5_5 report    8        5.4, 2.4               6.9, 2.4
   8_signoff               8        25.0, 9.5              30.4, 9.5
   ======================  =======  =====================  =====================

.. table:: ECO stages of run R1.1 and of ECO run E1.2

   ==============================  =======  =====================  =====================
   Stage                           Threads  R1.1 minutes, peak GB  E1.2 minutes, peak GB
   ==============================  =======  =====================  =====================
   1_synth (patched copy)          4        3.6, 0.4               3.7, 0.4
   6_0 dumps and netlist           4        1.6, 1.3               2.0, 1.3
   6_1_eco_place                   4        3.4, 2.3               4.6, 2.3 (8 threads)
   route round 1 (449 nets)        8        26.6, 20.0 (7 iter.)   27.7, 20.5 (7 iter.)
   route round 2 (470 nets)        8        31.9, 19.8 (7 iter.)   30.6, 19.2 (7 iter.)
   route round 3 (471 nets)        8        22.3, 19.2 (5 iter.)   28.0, 19.2 (5 iter.)
   splice, checks after it         8        16.3, 13.0             15.6, 12.9
   repair with in-session check    12       40.3, 24.1 (4 iter.)   34.7, 23.4 (4 iter.,
                                                                   no in-session check)
   checks after the repair         12       12.9, 12.3             14.3, 11.7
   6_3_eco_swaps, 6_3_eco_final    4        6.1, 2.4               9.0, 2.4
   8_signoff (lauter-eco)          8        21.0, 8.7              23.0, 8.9
   ==============================  =======  =====================  =====================

The E1.2 column is from that run's records, where stages were run one by
one, some of them beside other work.

The whole ``make signoff`` took 6 h 12 min 34 s of wall time (00:48:53 to
07:01:28), 564% of one core on average, and its largest single process held
25.3 GB (``/usr/bin/time -v``). The machine's used memory, sampled each
minute with ``free``, peaked at 36.2 GB at 02:23, during release 1.0's
detailed route with the marker windows beside it.

2 Release 1.0 against the release run
-------------------------------------

.. table:: Release 1.0 databases of run R1.1 and of release run R1.0

   ======================  ========  ========  ===========================================
   Database                R1.1      R1.0      Difference
   ======================  ========  ========  ===========================================
   1_synth.v               effd47bc  cc5c91fa  source path attributes only
   1_scan.odb to 4_4       equal     equal     all 14 stage databases
   5_1_global_route.odb    10467ace  ef0535ac  677 bytes in two blocks of the file
   5_2_detail_route.odb    f0055a7f  825cacc3  the same 677 bytes; SPEF equal but its date
   final.odb               6a35359b  9ff8abd6  final.def, final.v equal; SPEF equal but
                                               its date
   final.gds               1423ab8d  ff0cf889  1 BGNLIB and 211 BGNSTR records (dates)
   ======================  ========  ========  ===========================================

The MD5 sums of final.odb differ. The DEF, the netlist and the extracted
parasitics of the final database are equal to the release run's, and the
GDS differs only in its dates, so the layout is release 1.0's. The 677
bytes first appear in the global route database, where run 15 and the
release run differed by 12 bytes of table order (record Release 1.0 run,
section 3); they were not decoded here.

Release 1.0's sign-off on run R1.1: ``SIGNOFF PASS lauter: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with setup +16.284 ps
at SS, hold +4.467 ps at FF, 64.926 mW and 398,833 um of wire, the release
run's figures. Its own checks passed: scan shift (16 chains, 7,409 flops, 0
mismatches), four-state on the netlist and the RTL, read span 7.56 um,
SLVT 1.27% of 63,754 cells, floorplan, clock insertion (axil_clk +9.9 ps
from clk at SS, +5.5 ps at FF), clock spread 24.6 ps against 29.9 ps, and
latency.

3 ECO route and the check in the repair's session
-------------------------------------------------

The ECO's placement gave E1.2's lists: 193 cells added, 21 removed, 0
moved, 449 nets to reroute (the same eco_nets_reroute.txt). The rounds went
through E1.2's marker counts: 1,456, 88, 58, 55, 47, 38, 38; 1,480, 43, 29,
27, 27, 4, 4; 1,461, 49, 16, 16, 0. The checker after the splice found 156
new markers, all naming listed nets, as in E1.2. The repair freed the same
216 nets and went 1,581, 107, 62, 0 against E1.2's 1,582, 107, 61, 0; it
moved the same 74 other nets, among them clk, clk_regs, clknet_0_clk,
clknet_0_clk_regs and clknet_0_axil_clk. Five nets' repaired shapes differ
from E1.2's (_02105_ and _02140_ of combining lane 0, net5297,
table_read_data[14], u_tap_store/_0257_), none of them named by a marker.

The route check was taken for the first time in the repair's own session,
after detailed_route and before the database was written, on 20 windows
around the 659 checked nets (the route's 471, the 216 freed and the 74
moved), with nothing else on the machine: 1,043 markers, 5.3 minutes, the
session's peak 24.1 GB. Against the checker on the placed database it gives
15 new markers and 19 that name checked nets, the same 19, at the same
places and with the same boxes, as the checker on E1.2's and on R1.1's
repaired database read back (eco_repair_markers.log and
eco_repair_markers_reloaded.log). So reading the database back does not make
these markers, and the route verdict is ``FAIL: round 3 spliced and
repaired, markers: 1174 before the splice, 1043 after, 15 new, 19 naming a
listed net``.

The 19 were placed on E1.2's repaired database (record ECO route around
held wiring, section 7): each lies within 30 nm of one of the checker's
tile lines, the metal of the nets that it names is whole there in the DEF,
and every window of 8 um or more finds it while none of 4 um or less that
holds its place does. Their nets' shapes in R1.1 equal E1.2's. They are
therefore the checker's, not the layout's, but the route check still counts
them, so it fails and stays in signoff/pending (eco_route_check), with the
places, shapes and rules. Nothing in the repair was changed for them.

4 ECO sign-off and own checks
-----------------------------

``SIGNOFF PASS lauter-eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. E1.2's sign-off gave 29 passed, its record check then
being N/A before its row was written.

.. table:: Sign-off figures of run R1.1 against ECO run E1.2

   ================================  =====================  =====================
   Figure                            R1.1                   E1.2
   ================================  =====================  =====================
   setup, SS / TT / FF               +16.194 / +105.8 /     +16.194 / +105.8 /
                                     +142.6 ps              +142.6 ps
   hold, FF / SS                     +5.707 / +7.503 ps     +5.7 / +7.5 ps
   power at TT                       64.986 mW              64.99 mW
   static IR drop                    1.413%                 1.41%
   placed cells                      63,926                 63,926
   wire length, vias                 401,354 um, 713,554    401,354 um, 713,558
   clock skew, port skew             53.8 ps, 20.2 ps       53.8 ps, 20.2 ps
   cells added, removed, moved       193, 21, 0             193, 21, 0
   nets rerouted                     662                    662
   mutants, control mutants          30 of 30, 18 of 20     30 of 30, 18 of 20
   line and branch coverage          99.07%, 98.35%         99.07%, 98.35%
   routing, DRC (52 windows)         0, 0                   0, 0
   ================================  =====================  =====================

The own checks on the ECO's final layout: scan shift (16 chains, 7,423
flops, 0 mismatches), four-state on the netlist and the RTL, read span,
SLVT 1.27% of 63,926 cells, floorplan, clock insertion (axil_clk +9.3 ps
from clk at SS, +5.0 ps at FF), clock spread 25.0 ps against 29.9 ps and
latency all passed. The route verdict failed (section 3), so ``make
signoff`` ended with exit status 2 after both sign-offs had passed.

On the damaged copy, the in-session verdict's marker list with one marker
added on a checked net, the check failed as it must (``make
eco_repair_damaged``: 16 new, 20 naming a checked net).

The setup figures equal E1.2's, and the endpoint losses of E1.2
(runs/release_1_1_margin.txt: 2,930 endpoints over 2 ps, each keeping 30.2
ps or more, 1,581 of them up to 5.7 ps from the clock trunks that the repair
moved) were not listed again for R1.1, whose repair moved the same 74 nets.

.. figure:: release_run_1_1_layout.png

   Release 1.1's final layout from run R1.1, by unit, drawn by ``make
   eco_picture``.

``signoff run signoff/lauter_eco.toml --record`` from run R1.1's checkout
and build (its own --out, beside the views) ended ``SIGNOFF PASS
lauter-eco: 29 passed`` with the record check N/A: it wrote the 19
lauter-eco figures to runs/signoff.csv, and they equal E1.2's row, so the
file did not change.

``make eco_views`` then built the hand-off views from R1.1's final layout,
one OpenROAD run per corner, and ``make eco_views_check`` read them back:
files (10 views, both SDCs equal to the committed ones), abstract (outline
and 510 pins equal to final.odb), gds (526 pin shapes and 510 labels),
liberty (954 port slacks within 8 ps of the flat block at SS, TT and FF)
and netlist (63,931 instances, SPEF on every loaded driver) all passed.

