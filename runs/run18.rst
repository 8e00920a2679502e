Run 18: layout of the second symbol 13 repair
=============================================

Run 18 lays the design out anew from its RTL, whose sequencer now keeps a
beat that names symbol 13 during the load of the new slot's symbol 0 in the
slot period of that symbol 13 (plan, section 6.2). Its first start, 18a, was
``make signoff THREADS=8`` in a clean checkout of commit da5cadc with an
empty build folder. It failed sign-off on two slew limits. Run 18 continues
from 18a's detailed route with a changed routed ECO, in the working tree,
and did not pass sign-off either.

1 Why the layout changed
------------------------

After an abandon of a slot period's symbol 13, the clean-up starts the load
of the new slot's symbol 0 at once, and the next beat may follow 12 cycles
later. The sequencer formed the position of a beat that came during a load
of a symbol other than 13 as if no symbol 13 had moved the loader, so a beat
naming 13 inside that load moved the loader across a second slot boundary,
and the new slot was handed to the writer and emptied. That position now
keeps the mark of the symbol-13 period until the load ends. The bench run
``abandons`` has two new sections for the two inputs (symbol 13 opened,
restarted and named a third time, and symbol 13 named during its own load
and again during the next). On the previous sequencer they read STATE
0x00000209 and 0x00000000, where 0x0000030b and 0x0000030a are due, and
fail. On this one all 12 bench runs pass.

2 First start
-------------

The stages of 18a are summarized below.

.. table:: Run 18a by stage (setup at SS, hold at FF and SS, 5% OCV)

   =====================  ==========  ==========  ==========  ========
   Stage                  Setup WNS   Setup TNS   Hold WNS    SS hold
   =====================  ==========  ==========  ==========  ========
   tree repaired          -6.6 ps     -19.1 ps    +5.8 ps     +13.2 ps
   global route repaired  -9.3 ps     -128.7 ps   +11.3 ps    +29.1 ps
   routed, extracted      -30.2 ps    -1,066.3    +7.8 ps     +18.8 ps
   after the routed ECO   +13.0 ps    0           +7.7 ps     +18.8 ps
   sign-off               +21.8 ps    0           +7.7 ps     +18.8 ps
   =====================  ==========  ==========  ==========  ========

The clock tree spread was 24.4 ps at SS (limit 29.9 ps). Global route ended
with 4 gcells over capacity on M6, which the detailed route absorbed: 0
markers in 8 iterations (23,554, 5,239, 3,834, 279, 54, 29, 29, 0) and 38.6
minutes. The routed ECO made 467 cells faster and routed every signal net
again to 0 markers in 44.8 minutes. Every own check passed, and sign-off
failed two checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/FF: 50 pins over; worst g_lane[1].u_tap_file/store[6].step[6]$_DFF_P_/SE 0.3705 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 62.854 ps (at most 60), g_lane[1].u_recursion_lane/operand_value[9]$_DFF_P_/CLK; 15 of 7444 pins over
   SIGNOFF FAIL lauter (not signed off): 27 passed; failed: clocks, electrical

3 Causes
--------

Scan enable. The routed ECO read 61 SE pins over the 320 ps limit, all on one
net of the scan enable tree in the tap file of recursion lane 1: a BUFx24
with 71 SE loads in a box of 14.5 by 23.8 um, whose route came out at 5.5
kOhm in 197 resistors. The global route had judged it clean. The stage's
repair_design, which judges slew on wire load models once the incremental
route has started, gave it one buffer, and the pins still read 370 ps.

Clock pins. The pins over 60 ps at TT sit behind three drivers, each 6 to 17
um from the loads that it drives. The placement regions of the tap and
weight files are full, and the legalizer keeps a region for its members, so
the tree's buffers, which belong to no region, were pushed out of them.
Their edges are set by the wire, not by the driver, as the figures of the
worst leaf on the routed database show.

.. table:: Worst clock leaf of run 18a, routed (12 registers and one dummy load)

   ====================================  ========  ========
   Figure                                TT        SS
   ====================================  ========  ========
   edge at the leaf's output             19.9 ps
   edge at the worst register            62.6 ps   66.7 ps
   same, placement estimate              30.4 ps
   same, leaf one step faster            61.3 ps
   same, leaf a BUFx16f                  60.2 ps
   ====================================  ========  ========

The stage's own rule, which makes a leaf one threshold step faster where a
pin reads over 80 ps at SS, did not see these pins, because a wire-bound edge
grows little from TT to SS.

4 Routed ECO changes
--------------------

The ECO now splits a scan enable net that has an SE pin over the limit on
the extracted routes. Its SE loads, sorted along the longer side of their
box, go in groups of at most 24, each behind a BUFx12 at the group's centre.
repair_design runs only for violations on other nets.

A new stage, ``5_3_clock_slew``, reads the clock pins of the routed database
at TT in a session of its own and lists each driver with a pin over 57 ps.
The ECO moves each listed driver to the centre of its loads. There it trades
places with a run of logic cells in one row, at least as wide as itself,
whose outputs have at least 60 ps of setup and 20 ps of hold to spare. The
driver joins their placement region, and they leave it and are legalized at
the driver's old place. The driver's clock nets are then routed again with
the signal nets.

5 Second start
--------------

Run 18b continued from 18a's detailed route with that ECO. It split the one
scan enable net (61 SE pins over the limit, 3 buffers), moved all three
listed drivers and routed every signal net and the drivers' clock nets to 0
markers in 8 iterations (42.8 minutes). The final report read +12.7 ps of
setup and -6.0 ps of hold at FF, and no pin over the slew limit. The hold
misses were SRAM inputs of the tap store and a scan path in combining lane
0, all clocked by the one driver that had moved only 2.4 um, the leaf of
combining lane 0, which also clocks two SRAMs. Its net had lain mostly on M6
and M7 (35.9 of 51.7 um), and the ECO's route put it on M2 and M3 alone
(40.8 um), where it gave 108 ps at a register and 155 ps at the SRAM clock
pins at TT. A driver that lies within 5 um of the centre of its loads is now
left in place.

An earlier start of the ECO, with the scan enable split alone, routed to 0
markers as well, but it failed in its last lines because eco.tcl was edited
while the stage ran, and make deleted its database. It is not counted.

6 Third start
-------------

Run 18 continued from 18a's detailed route with that rule. It split the scan
enable net (3 buffers), moved the drivers of recursion lane 1 and the tap
file group and left the leaf of combining lane 0 in place. The ECO routed to
0 markers in 8 iterations (24,815, 3,474, 2,211, 241, 37, 16, 16, 0) and
43.7 minutes, and the final report read +12.5 ps of setup and +7.6 ps of
hold at FF. ``make routed_picture``, ``make final_checks`` and ``signoff run
signoff/lauter.toml --record`` followed. The figures that the record step
wrote to runs/signoff.csv were not kept, since half of the checks could not
read the netlist, and runs/signoff.csv still holds run 17's.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 2 of 64152 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_split9783, scan_enable_split9784
   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 6 pins over; worst load_slew4818/A 0.3211 ns (at most 0.32), g_combine[0].u_combining_lane/weight[32]$_DFF_P_/SE 0.3209 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.943 ps (at most 60), g_combine[0].u_combining_lane/acc_re[41]$_DFF_P_/CLK; 3 of 7444 pins over
   SIGNOFF FAIL lauter (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, clocks, electrical

The split gave each new buffer and its output net the same name, and
insert_buffer numbers both from one count, so buffer scan_enable_split9783
and net scan_enable_split9783 stand in one netlist. Yosys and Icarus refuse
the netlist, which took down every check that reads it (gatesim, equiv,
rtl, structure, crossings, power and ir, and the scan shift and four-state
simulations of ``make final_checks``), and the parasitics lost the two nets.
The ECO now names the buffers scan_enable_buffer. The checks that read the
layout alone give the figures below.

.. table:: Sign-off figures, run 18 against runs 18a and 17

   ==========================  =====================  =====================  ===============
   Figure                      Run 18                 Run 18a                Run 17
   ==========================  =====================  =====================  ===============
   setup, SS                   +24.9 ps               +21.8 ps               +11.4 ps
   setup, TT and FF            +108.8, +142.9 ps      +110.6, +143.1 ps      +101.3, +140.9
   hold, FF                    +7.6 ps                +7.7 ps                +5.2 ps
   shift setup, SS             +5,007.1 ps            +4,946.3 ps            +4,804.6 ps
   port register skew, SS      37.0 ps (limit 44.4)   37.4 ps                18.5 ps
   clock slew, TT              61.9 ps, 3 pins        62.9 ps, 15 pins       58.8 ps
   SE and scan tree slew, FF   321.1 ps, 6 pins       370.5 ps, 50 pins      under 320 ps
   placed cells                64,045                 64,045                 64,272
   wire length                 403,332 um             402,881 um             403,167 um
   ==========================  =====================  =====================  ===============

The three clock pins over the limit are registers of combining lane 0 on the
leaf that was left in place, and the six slew misses at FF are pins of the
scan enable tree whose nets the ECO routed again. Both are listed in
signoff/pending.

7 Own checks
------------

On run 18 the own checks that read the layout alone passed: read spans
(worst 6.43 um), SLVT 1.51% of 64,045 cells, clock insertion +5.9 ps at SS
and +4.0 ps at FF, clock spread 24.4 ps at SS (the tree stage is 18a's),
latency and the four-state simulation of the RTL. The scan shift simulation
and the four-state simulation of the final netlist failed on the netlist's
duplicate names. 18a, whose netlist holds no split buffers, passed every own
check, the scan shift simulation with 7,440 flops and 0 mismatches among
them.

8 Not run
---------

No layout of this RTL is signed off. The hand-off views were not built from
run 18, and no release run was made. A fourth start, the ECO with the buffers
and nets named apart on 18a's detailed route, was killed by the kernel for
lack of memory 26 minutes in (23.4 GB, with a CI run of its own beside it),
and was not repeated. The leaf of combining lane 0 was not
moved or resized, because its reroute broke the clock edge at two SRAMs in
18b, and no other repair of its edge was tried.
