Runs
====

Each placed row is one run of ``make report``, not routed, with setup at SS
and hold at FF before the clock tree (ideal clocks, 5% OCV). Synthesis rows
give the cell count and area of the synthesized netlist, SRAMs included.
Rows after the clock tree have propagated clocks, and the global route rows
are timed on the global routes.

=====  ==============  =======  ========  ==========  ========  ========  =========  ==========  =========
Run    Vt mapping      Stage    WNS (ps)  TNS (ps)    Hold ps   Overflow  DRC count  Area (um2)  Span (um)
=====  ==============  =======  ========  ==========  ========  ========  =========  ==========  =========
S2     LVT RVT SLVT    synth    not run   not run     not run   none      none       11,199      not run
S3     LVT RVT SLVT    synth    not run   not run     not run   none      none       13,274      not run
1      LVT RVT SLVT    placed   -24.6     -1,048      -54.1     none      none       8,124       not run
2      LVT RVT         placed   -54.1     -4,944      -49.9     none      none       8,141       37.96
3      LVT RVT         placed   -88.8     -83,447     -49.7     none      none       8,144       37.48
4      LVT RVT         placed   +57.0     0           -49.8     none      none       8,045       4.48
5      LVT RVT         cts      +13.4     0           -0.9      none      none       8,802       not run
5      LVT RVT         groute   -42.9     -342.7      -6.7      0         not run    8,823       not run
6      LVT RVT         groute   -10.1     -25.4       +1.1      0         not run    8,823       not run
6      LVT RVT         routed   stopped   stopped     stopped   0         5          not run     not run
7      LVT RVT         placed   +13.5     0           not run   none      none       not run     6.43
7      LVT RVT         cts      +2.8      0           +2.7      none      none       not run     not run
7      LVT RVT         groute   -55.3     -1,263.3    -10.4     0         not run    not run     not run
7      LVT RVT         routed   -41.2     -750.2      -14.5     0         0          not run     not run
7      LVT RVT         eco      +8.6      0           -14.5     0         0          8,787       6.43
8      LVT RVT         placed   -14.7     -47.4       not run   none      none       not run     not run
8      LVT RVT         cts      -4.9      -9.3        +5.5      none      none       not run     not run
8      LVT RVT         groute   -69.2     -1,453.3    +5.1      0         not run    not run     not run
9      LVT RVT         cts      -6.1      -10.6       +1.2      none      none       not run     not run
9      LVT RVT         groute   -15.9     -117.3      +4.7      9         not run    not run     not run
10     LVT RVT         placed   -34.5     -410.7      not run   none      none       not run     not run
10     LVT RVT         cts      -1.5      -2.0        +8.1      none      none       not run     not run
10     LVT RVT         groute   -9.4      -45.4       +10.2     1         not run    not run     not run
11     LVT RVT         placed   -34.5     -410.7      not run   none      none       not run     not run
11     LVT RVT         cts      -1.5      -2.0        +8.1      none      none       not run     not run
11     LVT RVT         groute   -6.6      -40.6       +11.1     1         not run    not run     not run
11     LVT RVT         routed   -20.9     -224.8      -6.7      1         37         not run     not run
11     LVT RVT         eco      +5.8      0           -6.7      1         stopped    not run     not run
12     LVT RVT         cts      -1.5      -2.0        +8.1      none      none       not run     not run
12     LVT RVT         groute   -3.5      -19.0       +9.6      0         not run    not run     not run
12     LVT RVT         routed   -2.5      -2.5        +2.3      0         0          not run     not run
12     LVT RVT         eco      +6.0      0           +6.0      0         0          not run     7.56
13     LVT RVT         groute   -3.5      -16.4       +4.0      0         not run    not run     not run
13     LVT RVT         routed   -5.4      -5.4        +0.5      0         0          not run     not run
13     LVT RVT         eco      +15.2     0           +0.5      0         0          8,897       7.56
13     LVT RVT         signoff  +3.9      0           +0.5      0         0          8,897       7.56
14     LVT RVT         cts      -1.5      -2.0        +8.1      none      none       not run     not run
14     LVT RVT         groute   -3.5      -16.4       +4.0      0         not run    not run     not run
14     LVT RVT         routed   -5.4      -5.4        +0.5      0         0          not run     not run
14     LVT RVT         eco      +15.2     0           +0.5      0         0          8,897       7.56
14     LVT RVT         signoff  +3.9      0           +0.5      0         0          8,897       7.56
15     LVT RVT         cts      -5.6      -19.9       +6.5      none      none       not run     not run
15     LVT RVT         groute   -11.0     -25.8       +1.2      0         not run    not run     not run
15     LVT RVT         routed   -41.5     -1,082.9    +4.5      0         0          not run     not run
15     LVT RVT         eco      +15.1     0           +4.5      0         0          8,884       7.56
15     LVT RVT         signoff  +16.3     0           +4.5      0         0          8,884       7.56
R1.0   LVT RVT         groute   -11.0     -25.8       +1.2      0         not run    not run     not run
R1.0   LVT RVT         routed   -41.5     -1,082.9    +4.5      0         0          not run     not run
R1.0   LVT RVT         eco      +15.1     0           +4.5      0         0          8,884       7.56
R1.0   LVT RVT         signoff  +16.3     0           +4.5      0         0          8,884       7.56
E1.1   LVT RVT         routed   -3.5      -6.8        +4.9      0         0          not run     not run
E1.1   LVT RVT         eco      +11.7     0           +4.9      0         0          not run     not run
E1.1   LVT RVT         signoff  +11.7     0           +4.9      0         35         8,899       7.56
E1.2   LVT RVT         routed   +16.2     0           +5.7      0         0          not run     not run
E1.2   LVT RVT         signoff  +16.2     0           +5.7      0         0          8,903       7.56
R1.1   LVT RVT         signoff  +16.3     0           +4.5      0         0          8,884       7.56
R1.1   LVT RVT         signoff  +16.2     0           +5.7      0         0          8,903       7.56
16     LVT RVT         cts      -5.7      -9.6        +7.9      none      none       not run     not run
16     LVT RVT         groute   -19.9     -60.9       +0.2      0         not run    not run     not run
16     LVT RVT         routed   -26.5     -130.0      -3.6      0         0          not run     not run
16     LVT RVT         eco      +15.3     0           +5.2      0         0          not run     5.99
16     LVT RVT         signoff  +16.1     0           +2.1      0         0          8,937       5.99
R1.2   LVT RVT         signoff  +16.1     0           +2.1      0         0          8,937       5.99
17a    LVT RVT         cts      -17.5     -51.5       +8.1      none      none       not run     not run
17a    LVT RVT         groute   -15.1     -29.6       -12.6     0         not run    not run     not run
17a    LVT RVT         routed   stopped   stopped     stopped   0         0          not run     not run
17     LVT RVT         cts      -7.0      -11.1       +6.8      none      none       not run     not run
17     LVT RVT         groute   -31.3     -198.7      -18.6     0         not run    not run     not run
17     LVT RVT         routed   -53.8     -588.2      -13.7     0         0          not run     not run
17     LVT RVT         eco      +11.4     0           +1.3      0         0          not run     5.67
17     LVT RVT         signoff  +11.4     0           +5.2      0         0          8,964       5.67
18a    LVT RVT         cts      -6.6      -19.1       +5.8      none      none       not run     not run
18a    LVT RVT         groute   -9.3      -128.7      +11.3     4         not run    not run     not run
18a    LVT RVT         routed   -30.2     -1,066.3    +7.8      4         0          not run     not run
18a    LVT RVT         eco      +13.0     0           +7.7      4         0          not run     6.43
18a    LVT RVT         signoff  +21.8     0           +7.7      4         0          8,930       6.43
18b    LVT RVT         eco      +12.7     0           -6.0      4         0          not run     not run
18     LVT RVT         eco      +12.5     0           +7.6      4         0          not run     not run
18     LVT RVT         signoff  +24.9     0           +7.6      4         0          8,930       6.43
19     LVT RVT         cts      -6.6      -19.1       +5.8      none      none       not run     not run
19     LVT RVT         groute   -9.3      -128.7      +11.3     4         not run    not run     not run
19     LVT RVT         routed   -30.2     -1,066.3    +7.8      4         0          not run     not run
19     LVT RVT         eco      +8.6      0           +7.2      4         0          not run     6.43
19     LVT RVT         signoff  +26.1     0           +7.2      4         0          8,931       6.43
R1.4   LVT RVT         signoff  +19.7     0           +6.3      4         0          8,931       not run
=====  ==============  =======  ========  ==========  ========  ========  =========  ==========  =========

Runs S2 and S3 are the first syntheses with two and three recursion lanes
(record First synthesis: lane count). Run 3 used smaller placement regions
and was reverted. Runs 1 and 2 are described in the record Placement runs:
threshold voltage mix, and run 4 in Placement run 4: scan enable and read
spans. Runs 5 and 6 are described in the record Runs 5 and 6: scan chains,
clock trees and global route, and the routing of run 6 in Run 6: detailed
routing, which was stopped with 5 markers left. Run 7 is the release run of
the frozen RTL, with the whole sign-off (record Run 7: release run). Its
routed and eco rows are timed on extracted parasitics, and its area is the
sign-off's cell area without fill and taps. Runs 8 to 11 are described in
the record Runs 8 to 11: closure of hold, slew, port buffers and setup.
Runs 8 and 9 were trials judged at global route, run 10 was stopped at the
start of its detailed route, and run 11 is the closure run from a clean
checkout. Rows from the tree on give hold at FF. Run 12, the first with the
routing fixes of the record Run 12: routing to 0 markers and the route
shift, is described there with its sign-off. Run 14 is the clean run of the
same flow, and run 15 that flow with the clock tree corrections, continued from
run 14's stitched database and the basis of release 1.0, both in the record
Run 14: clean repeat of the closure flow.

Run R1.0 is the release run of release 1.0, a clean checkout of commit
45d9af2 continued from its own global route database (record Release 1.0
run). Every stage database from the tree on gave run 15's layout exactly,
and its sign-off figures equal run 15's.

On one machine the flow repeats exactly at the pinned thread counts (8, and
12 for the detailed route), the detailed route included: run 15 and run R1.0
routed through the same marker counts to the same extracted parasitics. A
run of the same commit reported from another machine of the same kind parted
from them by the detailed route at the latest, with a routed setup of -34.0
ps against -41.5 ps and a sign-off of +15.4 ps setup and +4.2 ps hold against
+16.3 ps and +4.5 ps.

Run E1.1 is the release 1.1 ECO on run R1.0's final database, routed
around the held release wiring and finished stage by stage (record Release
1.1 ECO run). Its routed row counts router markers, its eco row follows the
threshold swaps of three new cells, and its sign-off row counts the DRC
markers of the sign-off's sampled windows, all corner-to-corner spacing.

Run E1.2 is the same ECO with tap buffers on the release nets that the
clip detects read and a repair of the spliced route in which every net is
regular wiring (record Release 1.1 ECO run E1.2). Its routed row is the
repaired database on extracted routes, where no swap was needed, and its
sign-off row counts the DRC markers of the sampled windows.

Run R1.1 is the release run of release 1.1, one ``make signoff`` from a
clean checkout of commit 88c9cc9 with an empty build folder (record Release
1.1 release run R1.1). Its first row is its release 1.0 sign-off, whose
figures equal run R1.0's, and the second its ECO, whose figures equal ECO
run E1.2's.

Run 16 is the layout of release 1.2, whose RTL holds release 1.1's flags and
the repaired slot handling and whose shift mode times the scan enable tree
(record Run 16). It is ``make signoff`` with the flow inputs of commit
c681d57, which commit 9dd3b01 keeps, signed off with ``--record``. Its rows
from the tree on give hold at FF in either mode, and its area is the
sign-off's cell area without fill and taps. Run R1.2 is the release run of
release 1.2, one ``make signoff`` from a clean checkout of commit 7f715be,
whose databases equal run 16's (record Run 16, section 5).

Run 17 is the layout of release 1.3, whose sequencer makes each slot
period's symbol 13 move the loader once (record Run 17: layout of the symbol
13 repair). Its first start, 17a, failed the clock tree spread at the tree
stage (55.2 ps) and was stopped in its routed ECO. The rows of 17 continue
from 17a's stitched database with the tree stage's gated-group balance, and
its routed ECO routes every signal net again after an incremental reroute
stalled twice.

Run 18 is the first layout of the RTL of release 1.4, whose sequencer keeps
a beat that names symbol 13 during the load of the new slot's symbol 0 in
that symbol's slot period (record Run 18: layout of the second symbol 13
repair). Its
first start, 18a, was ``make signoff`` in a clean checkout of commit da5cadc
and failed the scan enable slew and the clock pin slew. Its global route
left 4 gcells of M6 over capacity, which the detailed route cleared. Run 18b
continued from 18a's detailed route with a routed ECO that split the scan
enable net and moved three clock drivers, and was stopped after its final
report (hold at FF -6.0 ps). Run 18
continued from the same database with that ECO, leaving a driver near the
centre of its loads in place. Its sign-off failed the clock pin slew on 3
pins (61.9 ps at TT) and the slew of 6 scan enable tree pins (321.1 ps at
FF), and every check that reads its netlist, whose split buffers and nets
shared their names.

Run 19 is the layout of release 1.4 (record Run 19: signed-off layout of
the second symbol 13 repair). Its stages up to the detailed route ran in a
clean checkout of commit 4e9c9a3 and repeat 18a's figures. Its routed ECO
gives the SRAM clock pins of a listed leaf a copy of that leaf, routed on M5
to M7, and splits every scan enable net with an SE pin over 90% of the slew
limit. Its sign-off passed once the two rows of run 18 had left
signoff/pending, and runs/signoff.csv holds its figures.
Run R1.4 is its release run, one ``make signoff`` from a clean checkout of
commit 4473999, which passed sign-off with a detailed route that differs
from run 19's (record Run 19, section 6).

Releases
========

Each release is one commit of main, signed off by the run given here.

=======  =======  ================================  ===============================  ==========
Release  Commit   Runs                              Verdict                          Date
=======  =======  ================================  ===============================  ==========
1.0      45d9af2  run 15, release run R1.0          SIGNOFF PASS lauter, 29 passed   2026-12-24
1.1      88c9cc9  release run R1.1; ECO runs E1.1   SIGNOFF PASS lauter, 29 passed,  2026-12-25
                  (failed) and E1.2                 and lauter-eco, 30 passed;
                                                    route check in signoff/pending
1.2      7f715be  run 16, release run R1.2          SIGNOFF PASS lauter, 29 passed   2026-12-25
                                                    (R1.2: 28, lock not applicable)
1.3      c058819  run 17                            SIGNOFF PASS lauter, 29 passed   2026-12-26
                                                    (28 with --record)
1.4      ab06d65  run 19, release run R1.4          SIGNOFF PASS lauter, 28 passed   2026-12-26
                                                    (with --record; R1.4: 29)
=======  =======  ================================  ===============================  ==========
