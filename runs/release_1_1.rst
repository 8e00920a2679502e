Release 1.1 ECO run
===================

This record gives ECO run E1.1, whose layout failed its sign-off. ECO run
E1.2 replaced it (record Release 1.1 ECO run E1.2).

Release 1.1 adds the STATUS flags OUTPUT_CLIP and WEIGHT_CLIP and ID version
2 (interface specification, section 5) as an ECO on release 1.0's final
layout (plan, section 13, as at commit 88c9cc9). This record gives the ECO run on the release
run's final database, made stage by stage with the make targets of the ECO
(``make eco_place``, then the route, the final database and the sign-off).

1 Change
--------

The patches in eco/patches change the RTL (10_rtl.patch), the model, cases
and testbench (20_bench.patch) and the own checks (30_checks.patch). On the
patched copy ``make eco_test`` passes: 41 model tests, the regenerated cases
equal to the patch's, the six unit benches, the four-state simulation, the
latencies and the bench sign-off (15 of 15 runs, new tests ``clip`` and
``clip_edges``). Against the release RTL the new tests fail, as they must.
``signoff run signoff/lauter_eco.toml --only coverage,mutants`` passes with
99.07% of lines, 98.35% of branches, 30 of 30 mutants and 18 of 20 control
mutants (the release's proved survivors 93 and 106). The default draw puts
no mutant in the new lines. Five more draws (seeds 2 to 6) put 9 there and
caught 8. The survivor, a lost reset of the OUTPUT_CLIP relay, is proved
equal to the design from reset by ``make proofs`` on the patched copy, with
a refuted companion (9 of 9 proofs).

2 Netlist and placement
-----------------------

The patched RTL was synthesized with the release's settings. Comparing its
register cones with the release netlist's, by structure, random simulation
and an ABC proof, gave 14 new registers and 4 changed ones
(s_axil_rdata[9:6]), with no register renamed or lost. Only logic that the
release does not already compute was copied: 112 cells, joined to 116
existing nets. The four changed registers' old cones (17 gates and 4 hold
buffers) were removed.

.. table:: ECO size against the plan's bounds, figures of the sign-off

   ==============  ======  =====
   Figure          ECO     Bound
   ==============  ======  =====
   cells added     140     200
   cells removed   21      40
   cells moved     0       0
   nets rerouted   416     400
   ==============  ======  =====

The 140 cells are the 14 scan flops, the 112 copied cells, 8 buffers that
repair_design put on the long wires from the lanes (every release net held
dont_touch) and 6 hold buffers. The changed s_axil_rdata bits lost their
release hold buffers with their old cones and read -2.9 to -0.4 ps of hold
on the placement estimate, so hold is repaired on the new nets with a 20 ps
margin. The new flops stand in chains 5, 6, 7, 8, 10 and 14, whose
lengths grew by 1 to 5, and their clock pins join the nearest leaves of
their trees (eight leaves of clk_regs, one of axil_clk). The sign-off's
equivalence check passed on the placed ECO database against the patched
netlist (6 of 6 items), and failed, as a control, on the release's database
on exactly the 4 changed and 14 new registers.

The nets rerouted exceed the plan's bound, whose derivation did not count
the release nets that run over the new cells' pins (section 3). The miss
stands in signoff/pending.

3 Route
-------

The placement stage lists the nets to route: the 317 whose pins changed or
moved, and now also the 66 release nets whose M1 or M2 wires come within
40 nm of a pin or obstruction of a new cell (record ECO route around held
wiring, section 5). A first route of the 317 alone had left 11 shorts on M2
between such wires and the M2 pins of new scan flops, which the router,
with both sides fixed, did not report. ``make eco_routed`` routed the 383
nets with every other net held, in rounds that add the held nets named by
the last markers. Each pass of the router carried the marker costs of its
repair iterations.

.. table:: ECO route by round, 8 threads

   =========  =====  ======================================  =======  =======
   Round      Nets   Router markers by iteration             Minutes  Peak GB
   =========  =====  ======================================  =======  =======
   1          383    1,272, 92, 50, 50, 18, 18, 18           42.0     19.3
   2          397    1,283, 43, 23, 19, 19, 4, 4             23.8     19.2
   3          398    1,288, 35, 16, 16, 1, 1, 0              19.5     19.2
   =========  =====  ======================================  =======  =======

Round 1 shared the machine with a full detailed route. The third round
ended at 0 router markers after 7 iterations, not within the 3 that the
target asks. Its wires were spliced into the ECO database with every shape
of the 63,596 held nets unchanged (1,435,822 shapes compared), no net
without wires, every listed net connected and no antenna violation.

The router's checker on windows around the listed nets then found 129
markers after the splice that it had not found before, each on a listed
net: 115 Corner Spacing on M2 and M3, 10 end-of-line keep-outs and
spacings, 2 metal spacings and 1 minimum width. No short was among them.
They lie between a new wire and a held one, where the router's own check,
to which the held wire was fixed metal, passed them. A fourth round with
the 105 held nets that they name (503 nets) stalled at 32 markers with the
costed passes and at 10 after 11 iterations with the stock schedule, and
was stopped both times. The third round's database is therefore the best
routed one, and the ECO goes on from it with the route check's verdict
FAIL, which ``make eco_final_checks`` reports.

4 Final database and routed timing
----------------------------------

On the extracted routes of the third round, two new flag registers of
combining lane 0 missed setup at SS:

.. code-block:: text

   g_combine[0].u_combining_lane/first_layer_clip$_DFFE_PP_/D  1106.18  1109.68  -3.50 (VIOLATED)
   g_combine[0].u_combining_lane/sum_clip$_SDFF_PN0_/D         1106.84  1110.17  -3.33 (VIOLATED)

``make eco_final`` extracts the routes in one session and makes each new
cell on a setup path under 10 ps one threshold step faster, which moves no
cell and no wire. Three new cells went from LVT to SLVT (two OA21x2 and one
OR4x1). A second session applies the swaps to the routed database as it
was saved, since extraction reorders the wire of every net and the
sign-off's frozen check then counts every net as rerouted (43,976 in a
first try). Release cells keep their masters.

.. table:: Flow timing on extracted routes (SS setup, FF hold)

   ==========================  =========  =========  ===========
   Figure                      Release    ECO route  ECO final
   ==========================  =========  =========  ===========
   setup WNS, SS               +16.1 ps   -3.5 ps    +11.7 ps
   setup TNS, SS               0          -6.8 ps    0
   hold WNS, FF                +4.5 ps    +4.9 ps    +4.9 ps
   hold WNS, SS                +6.1 ps    +6.7 ps    +6.7 ps
   ==========================  =========  =========  ===========

The worst setup path of the final ECO is a release path,
g_combine[0].u_combining_lane/sum_data[51], at +11.7 ps. In the release
its slack was more than +18.8 ps (not among the ten worst), so the ECO's
new loads and the rerouted nets of combining lane 0 cost it at least 7 ps.
The change therefore does cost margin on a path that closes today, though
it still closes.

The final layout, drawn by the release's picture script from final.odb, was
release 1.0's to the eye, since the change is 140 cells among 63,873. The
picture in runs/ is now ECO run E1.2's (record Release 1.1 ECO run E1.2).

5 Sign-off of the best route
----------------------------

``make eco_signoff`` on the final database of section 4 ran the own checks
on the ECO's layout and ``signoff run signoff/lauter_eco.toml`` (8 threads,
27 minutes). Its [frozen] table keeps ports, pins, pin order, outline,
placement and clock tree of release 1.0's final database, except for the 21
removed cells and the 14 new flops. The verdict was SIGNOFF FAIL with 26
checks passed:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1611 s
           fail rule/M2.S.6: 10 of 'Min. corner-to-corner spacing between two M2 : 20nm' ... stock blocks have none
           fail rule/M3.S.6: 25 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
   FAIL  routing      4 of 6 items passed, 1626 s
           fail rules/Corner_Spacing/M2: 31 ...
           fail rules/Corner_Spacing/M3: 83 ...
   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 416 (at most 400)
           error run: runs/signoff.csv has no row for lauter-eco: run once with --record, and commit it

The corner markers are those of the router's checker after the splice
(section 3), so the checker was right and the router, with the held wires
fixed, was wrong. Every other check passed, among them frozen (7 of 7),
equiv, rtl, gatesim, bench (15 of 15), coverage (99.07% of lines, 98.35% of
branches), mutants (30 of 30, control 18 of 20), slack (36 of 36), clocks,
electrical, power, ir, lvs and placement.

.. table:: Sign-off figures, release 1.0 and the ECO

   ==========================  ==================  ==================
   Figure                      Release 1.0         ECO
   ==========================  ==================  ==================
   setup WNS, func, SS         +16.3 ps            +11.7 ps
   setup WNS, func, TT / FF    +106.3 / +143.2 ps  +105.4 / +142.5 ps
   hold WNS, func, FF / SS     +4.5 / +6.1 ps      +4.9 / +6.7 ps
   power at TT                 64.93 mW            64.98 mW
   static IR drop              1.41%               1.41%
   placed cells                63,754              63,873
   wire length                 398,833 um          401,373 um
   clock skew, port skew       55.3, 18.1 ps       54.7, 18.8 ps
   ==========================  ==================  ==================

The own checks on the ECO's layout (``make eco_final_checks``) passed, but
for the route check's verdict: scan shift through the 16 chains of 7,423
flops with 0 mismatches, the four-state simulations of the final netlist
and the RTL, 3,112 read paths within 7.56 um, SLVT 1.27% of 63,873 cells,
the floorplan check, axil_clk +9.4 ps from clk at SS and +5.2 ps at FF,
clk registers within 25.0 ps of their mean on the placement's tree
estimate, and the latency checks.

6 Repair route at the markers
-----------------------------

One more route tried to clear the corner markers without freeing more held
nets. ``eco/repair_list.py`` takes from the checker's markers after the
splice the 83 listed nets that they name and the 129 marker boxes, and
``make eco_route`` routed those nets again on the spliced database, every
other net held, ECO wires included, with a routing obstruction on the
marker's layer over each box grown by 36 nm (``ECO_KEEPOUT``):

.. code-block:: text

   make eco_route ECO_DB=build/eco/flow/route/6_2_eco_route.odb \
       ECO_NETS=build/eco/flow/report/eco_nets_repair.txt \
       ECO_WORK=build/eco/flow/route_repair ECO_THREADS=8 \
       ECO_KEEPOUT=build/eco/flow/report/eco_keepouts.txt

It went 701, 65, 32, 32, 29 and 29 markers in six passes (28.5 minutes,
19 GB) and was stopped in its seventh. Of the 29 after the sixth pass, 16
were shorts against the obstructions themselves, where a marker lies on a
pin or its only access, so the keep-outs cannot serve there.

7 Not run and open
------------------

- Release 1.1 is not signed off: routing and DRC fail on corner spacing
  between new and held wires, and the nets rerouted exceed the plan's bound
  (signoff/pending). ``signoff run --record`` was not run for it.
- The ECO route did not reach 0 router markers within three iterations in
  any of the trials, which used two schedules and four lists (record ECO
  route around held wiring, section 5).
- The views of the ECO's layout were built by ``make eco_views`` and read
  back by scripts/check_views with the arguments of ``make
  eco_views_check``, run directly: files, abstract, GDS, Liberty (954 port
  slacks within 8 ps of the flat block at SS, TT and FF) and netlist all
  passed. They are not handed off, since the layout fails its sign-off.
- The route rounds' databases are gone: ``make eco_views_check``, started
  after the route script had gained its keep-out option, found the route's
  stamp changed and began the route again, which empties its folders, and
  was stopped at its export. The final database, GDS, parasitics, views and
  the sign-off's reports remain, and the figures of sections 3 and 6 come
  from the logs read before.
- A clean ``make signoff`` of both releases was started and stopped during
  release 1.0's detailed route, to free the machine for the ECO's routes.
- The ECO run's stages were run one by one in one build folder, and rounds
  1 to 3 of the route were made before the route step's keep-out option and
  the two-session final stage were added. Neither changes what those stages
  produce when no keep-out is given.
