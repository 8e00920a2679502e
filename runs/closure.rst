Runs 8 to 11: closure of hold, slew, port buffers and setup
===========================================================

Run 7 ended with two sign-off checks open, hold and electrical, and its
setup was met only by 410 threshold swaps after routing. Runs 8 and 9 were
trials from a new placement, judged at global route. Runs 10 and 11 are
``make signoff THREADS=8`` from a clean checkout with an empty build folder.
Run 10 was stopped when its detailed route began, for the slew that its
global route left (section Slew), and run 11 is the same with that fixed.
Each class below gives the tool's lines from run 7, the cause, the fix and
the figures before and after.

Hold
----

Run 7 repaired hold at global route with a 5 ps margin and then routed the
whole design globally once more:

.. code-block:: text

   final |  0 | 463 |  0 | +0.3% |  5.009 |  0.000 | g_lane[1].u_tap_file/store[2].value[15]$_DFF_P_/SI
   global route repaired  setup WNS -55.3  TNS -1263.3  hold WNS -10.4  TNS -28.6

The repair had met its margin on routes that the second global route then
threw away. The same happened to setup, which the repair had taken to
+10.3 ps. The extracted routes then read -14.5 ps, and the sign-off -16.6 ps
at FF and -12.7 ps at SS, worst from scan_in[5] to the SI pin of a product
tree register. The functional SDC times scan_in with a zero minimum input
delay, so that port path is checked in both modes.

The route stage now repairs inside ``global_route -start_incremental`` and
``-end_incremental``, so that only the touched nets are routed again, and
the legalization after it places only the new and resized cells. The hold
margin is 15 ps at global route, from the 4.1 ps that hold lost from there
to the extracted routes and the 2.1 ps that the sign-off read below that,
and 10 ps after the tree.

.. table:: Hold at FF (and SS) by stage, ps

   =====================  ==========  ==========  ==============
   Stage                  Run 7       Run 9       Run 10
   =====================  ==========  ==========  ==============
   tree repaired          +2.7        +1.2        +8.1 (+14.9)
   global route           -13.1       +0.5        +1.4 (+9.6)
   global route repaired  -10.4       +4.7        +10.2 (+12.7)
   =====================  ==========  ==========  ==============

At global route in run 9 the hold repair stopped 5.5 ps short of its margin
(RSZ-0064) on sample input registers, whose input paths have little setup
to give.

Routed ECO with new cells
-------------------------

The ECO stage now adds hold and slew cells when the extracted routes show a
violation, with every other cell locked, takes the wires off each net on a
new or resized cell, routes those nets globally in incremental mode and
runs the detailed router. It was tried on a copy of run 7's routed database:

.. code-block:: text

   round 1: 59 paths under 5 ps, 399 threshold swaps, setup WNS -3.7 ps
   round 2: 1 paths under 5 ps, 11 threshold swaps, setup WNS 8.6 ps
   before cells: hold WNS -14.5 ps, 78 slew and 0 capacitance violations
   eco cells: 114 new or resized, 226 nets rerouted

.. table:: Detailed route of the ECO trial on run 7, 6 threads

   =========  ==========  =======
   Iteration  Time (min)  Markers
   =========  ==========  =======
   0          20.1        1,558
   1          19.7        834
   2          9.9         823
   =========  ==========  =======

The trial was stopped in iteration 3. Its first iteration took as long as
the first iteration of run 7's whole route (13.9 min at 8 threads without
other load). The detailed router has no mode that routes a list of nets: it
walks every tile of the die in its first iteration and routes each tile's
nets again from its guides, so one buffer costs as much as the whole route
and leaves markers wherever the new routes meet old ones. The 9-buffer
trial on run 7 showed the same, 14.5 min and 832 markers after iteration 0.
The ECO stage therefore adds cells only for a violation, and the closure
aims to reach the router with hold and slew met.

Slew
----

Run 7's 67 slew pins at SS (78 at FF) lie on three nets:

.. table:: Nets over the slew limit in run 7

   ========================================  ======  =======  ==============  =======================
   Net                                       Fanout  Driver   Box (um)        Kind
   ========================================  ======  =======  ==============  =======================
   combining lane 0, ``combine_copy`` tree   95      BUFx10   39.6 x 34.0     weight copy enable
   weight file 0, ``weight_clear[1]`` tree   89      BUFx10   38.9 x 16.4     weight clear enable
   recursion lane 1, ``operand_value[3]``    34      BUFx10   109.2 x 15.1    operand fanout
   ========================================  ======  =======  ==============  =======================

Each was the last stage of a buffer tree that repair_design had built for
placement estimates, and routing made it longer. Placement repair now gives
every net over a fanout of 32 a tree, and global route runs repair_design
with a 20% slew margin on the routes. In run 9 that repair found 12 slew
violations and inserted 22 buffers in 12 nets, and in run 10 53 violations
and 101 buffers in 51 nets. The timing repairs that followed in run 10 left
62 pins over the limit, up to 344 ps: 51 behind one BUFx2 in weight file 1
that drove 51 loads, and 10 in a product tree of lane 1. The route stage now
repairs the design rules once more after the timing repairs.

Port buffers
------------

Timing repair in run 7 removed the input buffers of s_axis_smp_tdata[10],
[43], [46], s_axis_smp_tvalid and s_axis_tap_tvalid. Placement now buffers
every port but the clocks, and the net between each port and its buffer is
marked don't-touch, so that no repair can remove the buffer or add logic on
the port. Marking the buffers themselves don't-touch stopped repair_design
in the scan stage (RSZ-3006, on a net that also fed an output buffer). The
floorplan check now fails on any port that meets logic. On run 7's final
layout it failed with 19 ports: the five above, and 14 scan flops that
scan_en reached without a buffer.

.. code-block:: text

   FAIL 19 ports meet logic without a buffer: {s_axis_smp_tdata[10] (AND3x1_ASAP7_75t_R)} ...

Run 8's stitched layout passed it with 473 port buffers.

Setup
-----

Run 8 was the first trial, from a new placement with the port buffers,
sizable scan flops and the incremental route repair. Its global route was
far worse than run 7's:

.. code-block:: text

   after repair           setup WNS    -4.9  TNS      -9.3  hold WNS     5.5
   global route           setup WNS  -129.0  TNS  -16143.9  hold WNS   -24.6
   global route repaired  setup WNS   -69.2  TNS   -1453.3  hold WNS     5.1

Three causes were read from its logs and paths:

- Hold repair after the tree inserted 5,642 buffers at the pins they serve,
  and the full legalization that followed moved cells by 43,339 um in all
  and grew the wire length by 21%. The platform's ban on ``*xp*`` cells also
  bars the HB delay cells.
- At global route the full legalization after repair moved cells by
  12,706 um, and the incremental route then routed 24,791 nets again, so
  that the repair's +10.0 ps became -69.2 ps.
- M2 and M3 carried 75% of the routed demand, at twice the resistance per
  um of M4 and M5. The worst path ran from an x1 operand register through
  19 fF and an x1 inverter driving 9 loads, with 245 ps of slew.

The clock tree was also read. In run 7's tree the gated registers' mean
arrival was 298.2 ps at SS against 295.1 ps for the free ones, so the gated
branches are not late as a whole. In run 9's tree no leaf spreads its
registers by more than 8.6 ps. The spread of 256 to 323 ps comes from the
inputs of the leaves (220.8 to 271.9 ps), with the gated step registers of
tap file 0 the latest and single-register leaves the earliest. The worst
path of run 7 was launched from a leaf that drove nine operand registers
over 20 um.

Run 9 took the stitched layout of run 8 with these fixes: HB delay cells
free for hold repair, legalization of the new and resized cells only after
the tree and at global route, resistance-aware global routing, and leaf
clusters of at most 15 um and 16 sinks.

.. code-block:: text

   after repair           setup WNS    -6.1  TNS     -10.6  hold WNS     1.2  TNS   0.0  SS hold   16.7
   global route           setup WNS   -20.9  TNS   -1024.1  hold WNS     0.5  TNS   0.0  SS hold    9.6
   global route repaired  setup WNS   -15.9  TNS    -117.3  hold WNS     4.7  TNS   0.0  SS hold    22.5

The hold repair after the tree used 3,906 HB cells in place of run 8's
5,642 buffers. The incremental route after repair routed 5,479 nets again
and left 9 gcells of M2 over capacity, with 100 congestion iterations and
without. They are now reported and left to the detailed router. Run 9 was
not routed in detail, since run 10 started from the same scripts.

Read spans
----------

The span report found 3,112 read paths on run 7's placed layout and 2,672
on its final one. Its tracer marked every cell that it reached as seen,
flops included, so a flop counted only through the first of its pins that
the search met. Stitching orders each chain by location, and 443 chain links
run from a file bit straight into the SI pin of its own operand register,
which the search met before the D pin. After stitching the report found
2,669 paths, and 2,672 on the final layout, where buffers on three links
put the SI pin behind the D pin. Hold, clock and repair buffers and renamed
cells lost none.

.. table:: Read paths found by the old tracer on run 7

   =====================  =====
   Database               Paths
   =====================  =====
   detailed placement     3,112
   stitched               2,669
   after the tree         2,669
   tree repaired          2,674
   global route, final    2,672
   =====================  =====

The tracer now never marks a flop as seen and ends a path only at a D pin
of the lane. The report derives the count it must find from the RTL: each
file flop holds one bit of one word, and the read port passes one word to
the lane, so each flop feeds exactly one operand register (87 x 12 = 1,044
paths for each tap file and 256 x 2 = 512 for each weight file, 3,112 in
all). It fails on fewer paths, on a flop that reaches no operand register
or more than one, and on a flop count that differs from the RTL's. It finds
3,112 paths on every stage of run 7, with the same worst span of 6.43 um.
``make span_damaged`` renames the operand registers of one lane and one tap
bit and puts a flop in front of a weight register, on a copy of the placed
layout, and passes only when the report fails with a path count below the
file bits:

.. code-block:: text

   3025 read paths of 3112 expected, worst span 3.56 um, 0 over 35.0 um
   FAIL g_lane\[0\].u_tap_file has 960 read paths, fewer than its 1044 bits
   FAIL 3025 read paths, fewer than the 3112 file bits

Surviving mutants
-----------------

Two control mutants of the sign-off's draw survive every bench run:
number 93, the table part register of the register file loaded on every
edge, and number 106, an extra bit (18) in the tap loader's first record
select. A third, number 107 (the record register loaded every cycle), is set
aside by the sign-off and had earlier rested on a proof made outside the
repository. No legal input changes an output of any of them, so each is
now proved equal to the design by ``make proofs``, which ``make test`` and
CI run:

.. code-block:: text

   table_part_every_edge: PASS equivalent (pdr: proved, 1001 flops; 1 s)
   first_select_bit18: PASS equivalent (pdr: proved, 669 flops; induction: proved, induction length 1; 63 s)
   record_every_cycle: PASS equivalent (pdr: proved, 669 flops; induction: proved, induction length 1; 57 s)
   table_part_inverted: PASS differs, as it must (pdr: failed, counterexample in step 43; 1 s)
   first_select_bit0: PASS differs, as it must (pdr: failed, counterexample in step 35; 2 s)

Each proof applies the mutant as a patch from tests/cases/mutants to a copy
of the RTL and compares the two in one miter. Mutant 93 is equal only
when both resets last at least their specified 8 cycles: without that
bound the proof finds a table write cut by a shorter core reset (step 35).
Mutants 106 and 107 are proved in two stages. The first proves by PDR that
the loaders' outputs agree and that no tap file entry is read while it may
differ, and the second proves by induction that the tap files then read the
same. Two mutants that do change an output are refuted in every run, so a
harness that cannot fail would be seen. The sign-off still counts 93 and
106 as survivors, since it reads no outside proof (control mutants 18 of
20, against a bar of 14).

Run 11: detailed route and ECO
------------------------------

Run 11 is ``make signoff THREADS=8`` from a clean checkout of commit
708ee4d with an empty build folder. Up to global route it repeated run 10
exactly, which shows that the flow repeats at a fixed thread count.

.. table:: Run 11 by stage (setup at SS, hold at FF, 5% OCV)

   =====================  ==========  ==========  ==========  ========
   Stage                  Setup WNS   Setup TNS   Hold WNS    SS hold
   =====================  ==========  ==========  ==========  ========
   tree repaired          -1.5 ps     -2.0 ps     +8.1 ps     +14.9 ps
   global route           -32.6 ps    -1,833.6    +1.4 ps     +9.6 ps
   global route repaired  -6.6 ps     -40.6 ps    +11.1 ps    +14.0 ps
   routed, extracted      -20.9 ps    -224.8 ps   -6.7 ps     -1.4 ps
   after 346 swaps        +5.8 ps     0           -6.7 ps     not read
   =====================  ==========  ==========  ==========  ========

The detailed route took 12 iterations and 106 minutes at 8 threads (peak
23.3 GB), and ended with 37 markers, against 0 in run 7:

.. code-block:: text

   iteration  0  16,878    3  480    6  104    9  72
   iteration  1   5,047    4  215    7  103   10  62
   iteration  2   3,676    5  128    8   87   11  37

Setup lost 14 ps from global route to the extracted routes, where run 7
gained 14 ps, and hold lost 17.8 ps at FF, four times the 4.1 ps of run 7.
The cause has not been read from the paths yet. The ECO stage met setup by
threshold swaps and found hold at -6.7 ps on two endpoints, so it added two
hold buffers, took the wires off four nets and ran the detailed router:

.. code-block:: text

   before cells: hold WNS -6.7 ps, 0 slew and 0 capacitance violations
   eco cells: 2 new or resized, 4 nets rerouted
   iteration  0 758   2 758   4 80   6 41   8 25
   iteration  1 758   3 117   5 50   7 25   9 18 at 70%

The 37 markers of the first route were still there when the ECO route began
and were counted with its own. At the time of this record the ECO route was
in its tenth iteration, so run 11 has no final layout, no GDS and no
sign-off report yet. Its own checks on the final layout have not run.
