Release 1.1 ECO run E1.2
========================

ECO run E1.2 makes release 1.1 again on release run R1.0's final database,
with the two changes that ECO run E1.1 (record Release 1.1 ECO run) showed
to be needed: the clip detects read the release's critical nets through tap
buffers, and the spliced route is repaired in a session in which every net
is regular wiring. It was made stage by stage in one build folder with
``make eco_place``, ``make eco_routed``, ``make eco_final``, ``make
eco_gds`` and ``make eco_signoff``.

1 Setup margin of the change
----------------------------

In E1.1 the worst setup path at SS ended at combining lane 0's
sum_data[51] with +11.7 ps, against +44.1 ps for that endpoint and +16.3 ps
for the block in release 1.0. The two layouts were timed with the sign-off's
order of reading (parasitics, then constraints) and the path's stages lined
up. Of the 56.5 ps that the ECO's path lost against the same pins in the
release, 37.7 ps came from net _02437_ (driver _09624_, AO21x1), which
gained the inputs of two new gates of the clip detect (eco_cell_16/A1,
eco_cell_18/B) and with them 3.6 fF of pin and wire load, its route being
drawn 10 um towards them (287 to 1,174 ohm). The slower edge cost the next
gate 11.5 ps more. Net _02473_ gave 11.4 ps the same way, the shift
register's output net1452 4.0 ps, a rerouted release net 2.8 ps and the
clock 0.6 ps. No new wire coupled more than 0.16 fF onto the path, and no
cell of the path was changed.

Across the block 1,851 endpoints lost more than 2 ps, in 87 groups of
cause: the lane taps (140 endpoints, up to 43 ps), the weight rounding taps
of the recursion lanes (about 60), five new gates on core_rst_n (603
endpoints, up to 55 ps, all with 47 ps or more left), new flops on two
leaf buffers and coupling onto the clock root (674 endpoints, 2 to 4 ps).

The placement stage now gives each release net with new logic loads and
less than 100 ps of setup slack at SS on the placement estimate a BUFx2
(eco_tap_N) by the release pin nearest to its new loads, which take their
input from it. The new cells are then sized for setup with every release
cell held (``repair_timing -setup`` with a 30 ps margin; release cells
dont_touch), before the hold repair of the new nets.

2 Placement
-----------

``make eco_place`` took 4.6 minutes (2.3 GB). Of the 140 release nets with
new logic loads, 53 had less than 100 ps on the estimate and got a tap
buffer. The setup sizing resized 5 new cells (1 up, 4 to a faster Vt), and
the repairs added 8 slew buffers and 6 hold buffers.

.. table:: ECO placement, E1.1 against E1.2

   ================================  =========  =========
   Figure                            E1.1       E1.2
   ================================  =========  =========
   cells added, removed, moved       140, 21, 0 193, 21, 0
   tap buffers                       none       53
   nets to reroute                   383        449
   of them over a new cell's metal   66         79
   ================================  =========  =========

``eco/check.tcl`` timed the release and the placed ECO on placement
estimates (``make eco_check``'s two sessions): setup WNS at SS 21.0 ps for
the release and 18.3 ps for the ECO, and the new endpoints at 34.1 ps or
more. Without the setup sizing the tap buffers had left the clip flops at
-11.8 ps on the estimate (an OR4x1 of the clip detect driving 16.7 fF).

3 Route
-------

``make eco_routed`` routed the 449 listed nets in three rounds around the
held release wiring, 8 threads, with passes costed from the first. Every
held shape was unchanged after each splice (1,435,044 shapes).

.. table:: ECO route of E1.2 by stage

   ======================  =====  ================================  =======  =====
   Stage                   Nets   Markers by iteration              Minutes  GB
   ======================  =====  ================================  =======  =====
   round 1                 449    1,456, 88, 58, 55, 47, 38, 38     27.7     20.5
   round 2                 470    1,480, 43, 29, 27, 27, 4, 4       30.6     19.2
   round 3                 471    1,461, 49, 16, 16, 0              28.0     19.2
   repair, 12 threads      216    1,582, 107, 61, 0                 33.2     22.5
   ======================  =====  ================================  =======  =====

The round-2 and round-3 lists added the 21 and 1 held nets that the last
markers named. After the third round's splice the router's checker found
156 new markers in 12 windows, all naming a listed net: 133 corner spacing
on M2 and M3, 15 end-of-line keep-outs, 3 end-of-line spacings, 4 minimum
widths and 1 metal spacing. The repair freed the 216 nets that they name
(``eco/repair_list.py --held``) and ended at 0 router markers after 4
iterations. Its router moved 74 other nets besides, clock nets among them
(clknet_1_1_0_clk_regs, clknet_4_6_0_axil_clk, clknet_leaf_238_clk_regs and
others). The checker, in 20 windows around the 659 nets of the list, the
freed and the moved nets, then found 1,174 markers on the placed database
and 1,043 on the repaired one, 15 of them new and 19 naming a checked net:

.. code-block:: text

   Corner Spacing | M3 | net:g_combine\[0\].u_weight_file/_2489_ net:g_combine\[0\].u_weight_file/net4011
   Corner Spacing | M2 | net:g_lane\[0\].u_tap_file/_0589_ net:net9947
   Lef58EolKeepOut | M3 | net:g_combine\[1\].u_combining_lane/_00314_     (4 on one line end)
   Lef58EolKeepOut | M3 | net:net3340                                    (3, with a metal spacing
                                                                          and an end-of-line spacing)
   Lef58EolKeepOut | M3 | net:g_combine\[0\].u_combining_lane/net2997     (3)
   Lef58EolKeepOut | M2 | net:g_lane\[1\].u_recursion_lane/net3075       (3)

The route's verdict is therefore FAIL. Two markers are corners between two
regular nets that the repair's router passed, and the rest name one net
alone at a line end, as the checker's markers on a database read back do
(record ECO route around held wiring, section 4).

4 Final database and timing
---------------------------

``make eco_final`` extracted the repaired routes and looked for new cells on
paths under 10 ps. There were none, so no cell was swapped. Its timing on
the extracted routes (constraints read before the parasitics) and the
sign-off's are given below with E1.1's and the release's.

.. table:: Setup and hold of E1.2 against E1.1 and release 1.0 (ps)

   ===========================  =======  =======  ===========
   Figure                       E1.1     E1.2     Release 1.0
   ===========================  =======  =======  ===========
   setup WNS at SS, routed      -3.5     +16.2    
   hold WNS at FF, routed       +4.9     +5.7     
   setup WNS at SS, sign-off    +11.7    +16.2    +16.3
   setup WNS at TT, sign-off             +105.8   +106.3
   setup WNS at FF, sign-off             +142.6   +143.2
   hold WNS at FF, sign-off     +4.9     +5.7     +4.5
   hold WNS at SS, sign-off              +7.5     +6.1
   ===========================  =======  =======  ===========

The worst setup path at SS is release 1.0's, recursion lane 1's operand to
multiplier row middle_rows[0][106] (+16.19 ps against +16.28 ps), and
combining lane 0's sum_data[51] has +30.2 ps (+44.1 ps in the release,
+11.7 ps in E1.1). The worst new endpoint is recursion lane 0's weight_clip
flop at +16.9 ps.

The final layout, drawn by ``make eco_picture``, is release 1.0's to the
eye, since the change is 193 cells among 63,926:

.. image:: eco_routed_layout.png

5 Sign-off
----------

``signoff run signoff/lauter_eco.toml --record`` on E1.2's final layout
(27 minutes, 8 cores) ended ``SIGNOFF PASS lauter-eco: 29 passed``, with
antenna, rebuilt, levels and faults not applicable and record writing the
run's 19 figures to runs/signoff.csv. The own checks of ``make
eco_final_checks`` passed (scan shift of 7,423 flops in 16 chains with 0
mismatches, four-state simulation of netlist and RTL, span 7.56 um on 3,112
read paths, SLVT 1.27% of 63,926 cells, floorplan, axil_clk +9.3 ps from clk
at SS and +5.0 ps at FF, clk registers within 25.0 ps of their mean,
latencies), apart from the route check of section 3.

.. table:: Sign-off of E1.2

   ===============================  ================================  ==========
   Figure                           E1.2                              E1.1
   ===============================  ================================  ==========
   routing                          0 violations, 0 shorts, 0 opens   114 corner
                                                                      markers
   DRC (52 of 260 windows)          0                                 35
   cells added, removed, moved      193, 21, 0 (bounds 200, 40, 0)    140, 21, 0
   nets rerouted                    662 (bound 700)                   416
   frozen                           7 of 7                            7 of 7
   power at TT                      64.99 mW                          64.98 mW
   static IR drop                   1.41%                             1.41%
   wire length                      401,354 um, 713,558 vias          401,373 um
   clock skew, port skew            53.8 ps, 20.2 ps                  54.7, 18.8
   mutants, control                 30 of 30, 18 of 20                the same
   coverage, lines and branches     99.07%, 98.35%                    the same
   ===============================  ================================  ==========

``make eco_views`` then built the hand-off views from E1.2's final layout,
one session a corner, and ``make eco_views_check`` read them back: files,
abstract (510 pins), GDS (526 pin shapes), Liberty (954 port slacks within
8 ps of the flat block at SS, TT and FF) and netlist (63,931 instances,
SPEF on every loaded driver) all passed.

6 Endpoints that lost setup margin
----------------------------------

``make eco_margin`` timed every endpoint at SS on both final layouts in the
sign-off's order of reading (its slacks equal the sign-off's within 0.001
ps), read the worst path of each endpoint that lost more than 2 ps in both,
and named on the ECO's path the changed nets, added cells and clock shifts.
The full list, 2,930 endpoints with their release and ECO slacks and
causes, is runs/release_1_1_margin.txt, generated by eco/margin.py. By
cause:

.. table:: Release endpoints that lost more than 2 ps at SS in E1.2

   ======================================  =====  =========  ==============
   Cause on the ECO's path                 Count  Most lost  Least ECO slack
   ======================================  =====  =========  ==============
   clock trunks moved by the repair        1,581  5.7 ps     33.5 ps
   (clk, clk_regs, clknet_0_clk_regs,
   clknet_1_*_clk_regs)
   core reset, new gates on core_rst_n     567    47.3 ps    55.1 ps
   and core_in_reset
   combining lane 1 taps                   219    10.4 ps    51.6 ps
   scan inputs behind new flops            144    116.4 ps   252.8 ps
   combining lane 0 taps                   140    37.7 ps    30.2 ps
   no changed net or cell on the path      89     5.7 ps     54.3 ps
   rotation table read, host acknowledge   68     37.4 ps    236.9 ps
   recursion lane weight taps              67     19.2 ps    38.8 ps
   register file                           25     14.1 ps    228.3 ps
   other rerouted release nets             30     11.3 ps    258.7 ps
   ======================================  =====  =========  ==============

Every endpoint that lost more than 2 ps kept 30.2 ps or more, so none of
them is the block's worst, and the ECO's setup WNS is 0.09 ps below the
release's. The clock losses come from the repair, whose router moved the
trunk wires of clk and clk_regs at its markers. The 89 endpoints without a
named cause lie beside rerouted nets, and their coupling was not read.

7 What failed on the way, and what is open
------------------------------------------

- The tap buffers alone left the clip flops at -11.8 ps on the placement
  estimate, and the first setup sizing, with release cells free, resized 34
  release cells that the placement then set back. Both were put right
  before the route (section 2).
- The first repair trial left 21 new nets unrouted, and the spacing rule
  of 0.02 um was stopped (record ECO route around held wiring, section 6).
- The route's own check after the repair fails: the router's checker finds
  2 corner spacing markers between two regular nets and 17 end-of-line
  markers on single nets (section 3), where the sign-off's routing check
  and DRC find none. All 19 were since placed as the checker's tile-edge
  artifacts (record ECO route around held wiring, section 7), and release
  run R1.1, whose repair takes the check in its own session, found the same
  19 there. It stays in signoff/pending as eco_route_check.
- The route rounds need 5 iterations at best, and the repair 4, against a
  target of 3 (eco_route_iterations in signoff/pending).
- The repair moved 74 release nets besides those it freed, clock trunks
  among them, which the frozen check allows since it holds the clock
  tree's cells and connections, not its wires.
- No clean ``make signoff`` of both releases had run when E1.2 was made.
  One was started from a clean checkout at the start of this run's session
  and stopped in release 1.0's detailed route to free the machine for the
  ECO's routes. Release run R1.1 later made it, with E1.2's figures (record
  Release 1.1 release run R1.1).
