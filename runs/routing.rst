Run 6: detailed routing
=======================

The detailed router ran on the global routes of run 6 (no overflow, -10.1 ps
setup WNS at SS and +1.1 ps hold at FF on the global routes), with signals
on M2 to M7 and clocks on M4 to M7:

.. code-block:: text

   openroad -exit -no_init -threads 8 flow/scripts/detail_route.tcl

Cause
-----

The first attempt stopped in the first iteration, 5 minutes in:

.. code-block:: text

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_rotation_table/u_sram/u_ram/addr_in[5]
   [ERROR DRT-0255] Maze Route cannot find path of net u_rotation_table/sram_address\[5\] in worker of
                    routeBox ( 143640 119700 ) ( 147630 123690 ).

Every signal pin of all five SRAMs (139 each) had the warning. The
fakeram_256x64 pins are 24 nm squares on M4 whose centres lie 12 nm above a
multiple of 48 nm in the macro, so the macro's origin must be a multiple of
48 nm for them to meet the platform's M4 tracks (offset 12 nm, pitch 48 nm).
The SRAMs stand flush with the core's north edge at y = 82.740 um, which is
not, and every pin centre lies 12 nm off its nearest track.

Fix
---

Before detailed routing the M4 track pattern is set to an offset of 48 nm,
through the SRAM pin centres, and the 298 M4 ports on the west and east
edges are moved by 12 nm onto the new tracks. Nothing else in the layout has
shapes on M4. The lasting fix is in the floorplan: a die height that is a
multiple of 2.16 um (four row pairs) puts the flush SRAMs on the platform's
tracks, and then the M4 tracks and ports can stay as they are.

With the new tracks the warning is gone and the router passed the point of
the first failure. The router converged as below, at 8 threads and a peak of
23.9 GB.

.. table:: Violations by iteration

   =========  ==========  ============
   Iteration  Violations  Time (min)
   =========  ==========  ============
   0          23,980      17.6
   1          4,656       26.0
   2          3,539       30.5
   3          202         15.8
   4          9           5.0
   5          5           3.7
   =========  ==========  ============

Second attempt
--------------

The same database was routed again with the same command and 8 threads. It
repeated the first attempt exactly, 23,980 markers after iteration 0, 4,656
after iteration 1, 3,539 after iteration 2, 9 after iteration 4 and 5 after
iteration 5. The five markers did not move:

.. code-block:: text

   violation type: Short             M3  g_lane[0] multiplier net _1081_ against net2756
   violation type: Short             M2  g_lane[0] net2772 against multiplier net _1150_
   violation type: Short             M5  clknet_0 of two gated tap file clocks
   violation type: Metal Spacing     M6  clknet_0 of a gated tap file clock
   violation type: Lef58CutSpacingTable  V5  the same clock net

At about 4 minutes an iteration and 64 iterations allowed, the router would
have run for hours more on them. The run was stopped in iteration 6, so it
left no routed database. Two changes followed: the router stops after
iteration 12, and the ECO stage reroutes every net that still has a marker.
The routing of the frozen RTL is in the record Run 7: release run.
