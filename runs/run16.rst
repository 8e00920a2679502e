Run 16: layout of the repaired slot handling and the timed scan enable
======================================================================

Run 16 lays the design out anew from its RTL, which now holds release 1.1's
two clipping flags (before only a patch set on release 1.0's layout) and the
repaired slot handling of the sequencer and tap writer (plan, sections 5,
6.2 and 6.3). Its shift-mode SDC leaves ``scan_en`` free with its input
delay, so the scan enable tree is timed for setup and hold at every corner.
It is ``make signoff THREADS=8`` (12 threads for the detailed route and the
routed ECO) in the working tree whose RTL, constraints and flow scripts are
those of commit c681d57, with an empty build folder. A first start, with a
sequencer that kept one bit for each slot left, was stopped in global
placement when that was found to lose a count with a three-lane load. The
run was started again from synthesis at 14:38 and finished its flow at
16:16. The sign-off step of ``make signoff`` was stopped at its start and
replaced by ``signoff run signoff/lauter.toml --record``, since the recorded
figures of release 1.0 no longer apply. A plain ``signoff run`` followed.

1 Why the layout changed
------------------------

The sequencer took an abandon's new position at its clean-up from the
loader's position then. A load of symbol 13 that the abandon waited for had
already moved the loader, so a start of symbol 13 during that load crossed a
second slot boundary and emptied the next slot. A second abandon overwrote
a pending abandon of symbol 13 and lost its slot move, and a slot that was
not full when its period's symbol 13 was abandoned was filled later and
used a period late. Each left the block on another period's taps until a
core reset. The position is now formed at each abandon's beat, pending
abandons act in order, and the tap writer drops one completed slot for each
slot period that the loader left without its slot. The bench run
``abandons`` and the corrected framing sweep fail on the old RTL and pass on
the new one.

The shift SDC held ``scan_en`` at 1 by case analysis and the functional SDC
at 0, so no path from ``scan_en`` was timed in either mode. The flow's
combined hold session now times its hold and leaves out only its setup,
which belongs to the 10 ns shift period, and the routed ECO stage decides on
hold and slew cells with ``scan_en`` free.

2 Stages
--------

.. table:: Run 16 by stage (setup at SS, hold at FF and SS, 5% OCV)

   =====================  ==========  ==========  ==========  ========
   Stage                  Setup WNS   Setup TNS   Hold WNS    SS hold
   =====================  ==========  ==========  ==========  ========
   placed, repaired       +10.1 ps    0           not run     not run
   tree repaired          -5.7 ps     -9.6 ps     +7.9 ps     +16.3 ps
   global route repaired  -19.9 ps    -60.9 ps    +0.2 ps     +6.7 ps
   routed, extracted      -26.5 ps    -130.0 ps   -3.6 ps     -2.5 ps
   after the routed ECO   +15.3 ps    0           +5.2 ps     +10.3 ps
   sign-off               +16.1 ps    0           +2.1 ps     +7.1 ps
   =====================  ==========  ==========  ==========  ========

The shift hold repair after the tree added 38 buffers. Its worst path
before the repair (-76.7 ps) was ``axil_rst_n`` into the first stage of its
reset synchronizer, which only the shift mode times. The worst scan enable
pin had +6.0 ps there. Global route had no overflow. The detailed route
reached 0 markers in 6 iterations (24,054, 4,736, 3,387, 293, 19, 0) in
38.0 minutes, against 9 iterations and 63.8 minutes for release 1.0 in
release run R1.1. The routed ECO stage made 490 cells faster for setup and 3
slower for hold, then added 5 hold buffers on scan inputs of the weight and
tap files (worst -3.6 ps at FF) and rerouted 682 nets to 0 markers in 6
iterations.

.. table:: Stage times (scripts/stage_run: wall minutes, peak GB)

   ======================  =======  ==============
   Stage                   Threads  Minutes, GB
   ======================  =======  ==============
   1_synth                 8        2.6, 0.4
   1_scan to 3_1_regions   8        2.1, 1.2
   3_2_global_place        8        9.5, 0.9
   3_3_repair to 4_1       8        2.6, 0.9
   4_2_cts to 4_4          8        7.1, 1.5
   5_1_global_route        8        12.1, 2.2
   5_2_detail_route        12       38.0, 22.7
   5_3_extract, 5_3_eco    8, 12    20.1, 24.5
   5_4_fill, 5_5 report    8        4.0, 2.4
   8_signoff (--record)    8        20.6, 9.5
   ======================  =======  ==============

The flow took 98 minutes. A CI run of commit 9dd3b01 (nice 19) shared the
machine with the detailed route, and the views with the sign-off.

3 Sign-off
----------

The sign-off with ``--record`` ended as follows, and wrote its figures to
runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 348 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1221 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lauter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The plain ``signoff run signoff/lauter.toml`` that followed compared the
figures with that row:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lauter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The thinnest margins are listed below with release 1.0's (release run R1.0)
for comparison.

.. table:: Sign-off figures, run 16 against release 1.0

   ==========================  ===============================  ===============
   Figure                      Run 16                           Release 1.0
   ==========================  ===============================  ===============
   setup, SS                   +16.1 ps, recursion lane 0       +16.3 ps
   setup, TT and FF            +103.0 ps, +137.6 ps             +106.3, +143.2
   hold, FF                    +2.1 ps in shift, rst_n to its   +4.5 ps
                               synchronizer; +3.8 ps in func
   shift setup, SS             +5,111.9 ps, scan_en to SE       +6,287.3 ps
   port register skew, SS      20.8 ps (limit 44.4)             18.1 ps
   clock slew, TT              50.9 ps (limit 60)               55.0 ps
   power, TT                   65.17 mW                         64.93 mW
   static IR drop              1.45% VDD, 1.33% VSS             1.41%
   placed cells                64,038                           63,754
   wire length                 395,419 um, 706,524 vias         398,833 um
   timed endpoints             38,631                           30,968
   ==========================  ===============================  ===============

The shift mode now times the scan enable tree and every D path at 10 ns, so
the timed endpoints rose by 7,663 and the worst shift setup path is the scan
enable tree itself, which reaches its latest SE pin 1,744 ps after the port
at SS. The thinnest hold is a reset input that the shift mode times as an
input of clk. Its +2.1 ps holds with the 8 ps hold uncertainty included, but
it is the thinnest margin of the layout.

The mutant check caught 29 of 30 mutants and 18 of 20 control mutants. Its
survivor 30 (``rtl/tap_writer.sv:94``, bit 3 of the lost-period sum when a
full slot is left) is proved equal to the design from reset by
``make proofs`` (harness slot_late), and the control survivors 94 and 107
are the proved table_part_every_edge and first_select_bit18.

4 Own checks
------------

The own checks of ``make final_checks`` passed on the final layout:

.. code-block:: text

   scan_shift_sim: PASS (16 chains, 7439 flops shifted, 1038 clk and 519 axil_clk cycles, 8463 bits compared, 0 mismatches)
   four_state_sim: PASS (netlist: no control output unknown after reset)
   3112 read paths of 3112 expected, worst span 5.99 um, 0 over 35.0 um
   vt_share: PASS (SLVT 1.35% of 64038 cells, limit 32%)
   floorplan checks passed
   clock_insertion: PASS (SS: axil_clk +8.3 ps from clk, limit 30 ps)
   clock_insertion: PASS (FF: axil_clk +5.6 ps from clk, limit 30 ps)
   clock_spread: PASS (clk registers within 28.9 ps of the mean at SS, limit 29.9 ps)
   latency_check: PASS
   four_state_sim: PASS (rtl: no control output unknown after reset)

The clock tree spread passes by 1.0 ps, against 5.3 ps on release 1.0.

``make views`` built the hand-off views from the final layout, and
``make views_check`` read them back: files, abstract, GDS, the timing
models at SS, TT and FF (954 port slacks each within 8 ps of the flat
block) and the timing netlist with its parasitics all passed, and
``make views_check_damaged`` caught all 5 damaged views.

5 Release run R1.2
------------------

Release run R1.2 is ``make signoff THREADS=8`` from a clean checkout of
commit 7f715be with an empty build folder, begun at 17:29 and not
continued (1 h 57 min). Every stage database from the scan stage to final.odb is
MD5-equal to run 16's, and so are final.def and final.v. The SPEF files
differ only in their date line. Its CI run (commit 7f715be, a clean clone,
an empty HOME) shared the machine with its first stages and passed in
1,715 s. ``make final_checks`` passed as on run 16, and its ``make signoff``
ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lauter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock comparison had no locked files to compare in the clone's folder,
so it counts as not applicable there. It passed on run 16. Before it, ``make final gds`` in run 16's tree found every stage stamp
unchanged and rebuilt nothing. The first start of run 16 left its stage
times in stage_times.csv above the second's.

6 Not run
---------

No run tried to widen the shift-mode hold margin of the reset input or the
clock tree spread. The views were built and read back on run 16's build
folder only.
