ECO route around held wiring
============================

An ECO on the routed block used to reroute the whole die: the router read
back a saved database with markers of its own, ripped up neighbours, the
scan enable and the clock trunks among them, and a route of three delay
buffers stalled at 20 markers after 62.1 minutes and 21.4 GB (record Run 14,
section 4). ``make eco_route`` routes only the ECO's nets. Every other net
is held as special wiring in a scratch session read from DEF, as the sign-off
tool's notes on closing advise (section ECOs), and the new wires are then
spliced into the ECO database. This record gives the method, its checks and
a trial on release 1.0's routed database.

1 Method
--------

The target takes a placed ECO database (``ECO_DB``) and the list of nets
whose wires were removed (``ECO_NETS``), and works in ``ECO_WORK``
(build/eco_route by default). It runs the steps below, each OpenROAD step
in a session of its own under ``scripts/stage_run``, which records its time
and peak memory.

.. table:: Steps of make eco_route

   ==================  ===========================================================
   Target              Work
   ==================  ===========================================================
   eco_route_hold      DEF of the ECO database, the held DEF from it, and the
                       shapes of both compared
   eco_route_run       scratch session from the held DEF: global and detailed
                       route of the listed nets, routed DEF
   eco_route_splice    their wiring written into the ECO database by the wire
                       encoder (6_2_eco_route.odb), held shapes compared again,
                       connectivity, unrouted nets and antenna check
   eco_route_check     the router's checker in windows around the listed nets,
                       before and after the splice
   eco_route_damaged   each check once more on a damaged copy, where it must fail
   ==================  ===========================================================

In the held DEF every net that keeps its wires moves to SPECIALNETS as FIXED
special wiring of the same geometry, and the listed nets stay in NETS
without wiring. A regular segment ends half its width beyond its points
unless the DEF gives an extension, and a special segment ends at its points,
so each segment is written with its extensions added to its ends. Widths
come from the technology LEF, or from the net's non-default rule where it
has one (``TAPER`` returns to the default). A RECT patch becomes one special
path whose width is its even side, since an odd width has no centre line on
the 1 nm grid. Vias keep their names and points, and the power nets stay as
they were. The router cannot move special wiring, so the held nets are
exactly what they were, and the routes are the listed nets' alone.

The held-wire check reads both geometries back through OpenDB: the regular
wires of the ECO database (segments and vias from the wire path iterator,
RECT patches from the wire's opcodes, which the iterator skips) and the
special wiring of the held DEF, one line a shape. Every net off the list
must have the same shapes, as a multiset, on both sides. The same
comparison runs between the ECO database and the spliced one.

``read_def -incremental`` was tried for the splice first. It read a DEF
with the wiring of three nets without an error and left the three nets
without wires, so the splice decodes the routed DEF into encoder steps
(path, point with its extension, via, RECT) and writes them with
``odb::dbWireEncoder``. Re-encoding the wiring of all 63,867 routed nets
of the ECO database this way gave exactly their original shapes.

The connectivity check joins the pin shapes, segments, patches and via
boxes of each listed net that touch on a layer, and fails when a terminal
or a wire shape lies outside the group of the first terminal. The
checker's windows are the terminal boxes of the listed nets grown by
``ECO_CHECK_MARGIN`` (10 um), merged where they overlap and cut to at most
48 um. The checker reports markers on any database read back into a new
session, so a marker counts against the route only when the ECO database
lacks it or it names a listed net.

The route step waits for 25 GB of available memory (``ECO_START_GB``) and
is stopped when availability falls under 4 GB (``ECO_FLOOR_GB``), since the
machine is shared with full routes.

2 Trial
-------

``make eco_route_trial`` puts an HB1xp67 delay buffer ahead of the D pin of
the flop nearest the centre of each of six windows, three columns by two
rows over the die, locks every other cell for the legalization (largest
move 0.4 um) and removes the wires of the 12 nets of the new buffers. It was
run on a copy of release 1.0's routed database at 4 threads. The steps
took:

.. table:: Trial ECO route, 6 buffers, 12 nets, 4 threads

   ==============================  ==========  =========  ===========================
   Step                            Time (min)  Peak (GB)  Result
   ==============================  ==========  =========  ===========================
   buffers placed                  0.4         0.7        12 nets to route
   DEF and shapes of the ECO       0.5         0.3        1,450,280 shapes
   held DEF (Python)               0.5                    64,038 nets held
   held DEF read back              0.4         0.9        shapes identical
   route                           2.2         3.1        0 markers after 2 iterations
   splice                          1.3         0.3        shapes identical, 0 open
   checker before, 6 windows       2.1         4.0        156 markers
   checker after, 6 windows        2.0         4.0        156 markers, 0 new
   ==============================  ==========  =========  ===========================

The global route of the 12 nets took under a second. The detailed route
took 2.0 minutes, most of it pin access and the two passes over the die:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer          M2
   Short                2
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 79 um.

A repeat of the whole target from a clean trial folder gave the same
markers by iteration, 2.1 minutes and 3.0 GB for the route, and the same
results below. The new wiring is 79 um with 78 vias, 44 um of it on M6, and no net went
above M6. After the splice the held nets kept all 1,450,280 shapes, the
12 nets added 147, no net of the block was left without wires, every
listed net was connected, and ``check_antennas`` found no violation.

The 156 markers in the windows are the same before and after the splice,
marker for marker, and none names a listed net. They lie in the database
as read back (mostly ``Lef58EolKeepOut`` and metal spacing on M2 and M3),
as on run 14's reloaded database.

Against the earlier trial on a reloaded database:

.. table:: ECO route on the routed database

   ===========================  ======================  ======================
   Figure                       Route of the whole die  Held wiring
   ===========================  ======================  ======================
   buffers, nets routed         3, 6                    6, 12
   router iterations            10, stopped             2
   markers by iteration         63, 74, 43, 20 x 7      2, 0
   route time                   62.1 min at 6 threads   2.2 min at 4 threads
   peak memory                  21.4 GB                 3.1 GB
   other nets rerouted          scan enable and more    none
   ===========================  ======================  ======================

3 Checks on damaged copies
--------------------------

``make eco_route_damaged`` runs each check once on a copy that must fail
it, and fails when one passes:

.. table:: Damaged copies

   ====================================  =======================================
   Copy                                  Check result
   ====================================  =======================================
   held DEF, one M3 wire 1 nm longer     1 held net changed, fail
   spliced database, one held wire off   1 held net lost 7 shapes, fail
   listed nets, one segment left out     10 of 12 nets open, fail
   marker list, one marker added         1 new marker on a listed net, fail
   ====================================  =======================================

4 Markers of the checker on a reloaded database
-----------------------------------------------

The router's checker (``drt::check_drc``) found 1,089 markers on run 14's
routed database read into a new session (record Run 14, section 4), where
the router had saved it at 0. They are not in the layout:

- 987 of the 1,089 name a single net, and they lie on lines 3.99 um apart,
  seven global-route cells of 0.57 um, in x and y (y = 3.96, 23.93, 31.93,
  39.87, 67.84, 75.78 um and so on). These are the edges of the checker's
  tiles.
- The DEF of the same database shows whole shapes at the marked places. The
  Min Width marker of net g_combine[1].u_combining_lane/_04030_ at (26.100,
  23.927) to (26.118, 23.936) um on M3 is the router's patch ``RECT ( -9 14
  9 23 )`` at the VIA23 at (26109, 23913), which abuts the via's M3
  enclosure and merges with it into a rectangle 18 nm wide. The marker of
  net _02925_ at x 5.135 to 5.143 um on M2 lies inside that net's own M2
  wire from 5.121 to 5.157 um.
- The checker, run with ``-box`` on windows of the same database, finds the
  Min Width marker in a window of 12 x 8 um (20 to 32, 20 to 28 um) and not
  in windows of 4 x 4 um or 1.5 x 2 um around the same place, and likewise
  for _02925_. Windows shifted by 1 and 2 um give the same markers, so the
  tiles are fixed to the global-route grid and the markers follow them.
- The sign-off's DRC passes the same layout, and the router, which checks
  with a halo around each of its workers, saved it at 0.

So the markers come from the standalone checker cutting shapes at its tile
edges, and nothing in the route stage needs fixing. The router's settings
in the two sessions were not compared item by item. The M4 tracks that
detail_route.tcl remakes are saved in the database and read back with it,
the end-of-line and minimum-area rules come from the technology in the same
database, and every script sets the routing layers again. The ECO route therefore compares the
checker's markers before and after the splice, in windows, and counts only
new markers and markers on the ECO's nets (section 1).

The check in the route session itself, right after the first route, was
begun (``make eco_trial_inprocess`` with the checker on four windows after
the route, on the release run's global-route database) and stopped after
63 minutes, in the second iteration of the first route, when the machine's
free memory ran out beside the release run's sign-off. It has not been run
again.

5 Release 1.1 route
-------------------

The release 1.1 ECO (record Release 1.1 ECO run) was the first real change
routed this way. Its first route, of the 317 nets whose pins changed or
moved, and two more rounds with the held nets named in the last markers
added, ended at 0 router markers after 7 iterations. The checker after the
splice then failed it: 82 new markers and 103 on listed nets, 11 of them
shorts on M2 such as this one.

.. code-block:: text

   Short | M2 | (92.7310, 82.1160) - (92.9030, 82.1340) | net:net4807 net:u_tap_store/_0230_

Net net4807 is the buffered scan enable, and the marker is the M2 shape of
the SE pin of a new scan flop (u_sequencer/clear_seen[7]), 1.018 um long,
which ASAP7's SDFH cells draw on M2. The release wire of _0230_ ran across
the site where the legalizer put the flop. In the scratch session that wire
is fixed special wiring and the pin is fixed too, and the router neither
reports nor repairs a violation between two fixed shapes. Every short was
of this kind. The placement stage now also lists each release net whose
M1 or M2 wiring comes within 40 nm of a pin or obstruction of a new cell,
and those nets are routed again with the ECO. On release 1.1 that added 66
nets to the 317. With them, the checker found no short after the splice.

The remaining checker markers after the splice were Corner Spacing on M2
and M3 (115 of 129 in the third round) and end-of-line keep-outs, each
between a listed net and a held one. The router's own check exempts a
corner whose width lies wholly in fixed metal, and the held wires are
fixed in the scratch session, so it passes corners that the checker, with
both nets as regular wiring again, marks. The route's rounds therefore
take their held nets from the checker's markers after the splice as well
as from the router's last markers.

The router's stock schedule reroutes every net of a tile in its first
three iterations without a cost on markers, and only from the fourth on
are markers costed. With the held wiring fixed, most of the ECO's markers
are against wires that cannot move, so a trial ran every pass through
``detailed_route -single_step_dr`` with the costs of the stock repair
iterations (marker cost 32, fixed-shape cost 16), on the held DEFs of the
rounds:

.. table:: Router markers by iteration, one route each

   ==============================  =========================================  ==========
   Nets, schedule                  Markers by iteration                       Minutes
   ==============================  =========================================  ==========
   342, stock                      1,370, 284, 140, 30, 5, 5, 0               18.8
   342, costed from the first      1,205, 26, 26, 1, 1, 0                     25.5
   383, costed from the first      1,272, 92, 50, 50, 18, 18, 18              41.6
   397, costed from the first      1,283, 43, 23, 19, 19, 4, 4                23.5
   398, costed from the first      1,288, 35, 16, 16, 1, 1, 0                 19.3
   398, stock                      1,570, 277, 138, 29, 13, 13, 0             17.3
   503, costed from the first      1,720, 57, 36, 32, 32, stopped             17.0
   503, stock                      2,027, 294, 154, 36, 32, 31, 30, 25, 10,   about 30
                                   10, 10, stopped
   ==============================  =========================================  ==========

The costed passes leave fewer markers after the second iteration, but they
stall, since their costs never rise. Neither schedule reached 0 within
three iterations on any list. The rounds of ``make eco_routed`` use the
costed passes, which gave the best routed database (398 nets, record
Release 1.1 ECO run), and a fourth round on the 503 nets that the checker's
markers named stalled with either schedule, so the rounds stop at three.
The 383-net route shared the machine with a full detailed route, which
lengthened its minutes.

6 Repair of the spliced database
--------------------------------

Three routes were tried against the corners that the router passes, each
on ECO run E1.1's layout in a folder of its own. The nets to free were the
185 that the sign-off's routing check named on E1.1's final database (47
of the route's list, 138 held), since that run's checker lists had been
deleted. The final database carries E1.1's spliced wiring unchanged, with
three cells swapped to a faster Vt.

.. table:: Trials against the corner markers

   ==============================  ==========================================  =======  =====  ==========================
   Trial                           Markers by iteration                        Minutes  GB     Result
   ==============================  ==========================================  =======  =====  ==========================
   repair, incremental global      1,187, 135, 65, 4, 4, 0                     46.9     22.3   21 new nets without
   route, 8 threads                                                                            guides, left unrouted
   repair, whole global route      1,574, 156, 67, 4, 3, 3, 0                  46.0     22.5   0 markers, every net
   after freeing, 8 threads                                                                    routed, 51 others moved
   spacing of 0.02 um on M2 and    6,184 at 80% of the first iteration         26       10.1   stopped
   M3 for the 449 listed nets of                                                               
   E1.2's first round, 6 threads
   ==============================  ==========================================  =======  =====  ==========================

The repair reads the spliced database into one session in which every net
is regular wiring, clock nets with their non-default rules, takes the wires
off the named nets and routes the die with the stock schedule, which leaves
every other net's wires as they are unless a marker lies on them. The
incremental global route takes up only nets whose pins change, so the new
nets, which have no guides in the spliced database, were left without
wires in the first trial. The second frees the nets first and then runs the
global route whole, which routes only nets without wires, and routed all
185. The router moved 51 other nets at its markers, 12 of them clock nets
(among them the trunks clk, clk_regs, clknet_0_clk and clknet_0_axil_clk),
as the tool notes warn. ``signoff run signoff/lauter_eco.toml --only
routing`` on that database passed every item (671 s): the only failing item
was the pending row of the corner markers, which then had nothing to cover.
Its DRC was not run.

The non-default spacing of 0.02 um, the corner-to-corner rule of M2 and M3,
is checked against fixed metal, but it also keeps every listed net off the
track next to any other wire, since M2 and M3 lines stand 0.018 um apart.
Its first iteration reached 6,184 markers at 80%, against 1,456 for the
whole first iteration of the same list and held DEF without the rule, and
was stopped. Placing the new cells on sites clear of held M1 and M2 wiring
was not tried, since the repair met the goal.

``make eco_routed`` now ends with the repair (``eco_route_repair``) once a
round's route ends without router markers, or after the last round. Its
list is every net that the checker's markers after the splice name
(``eco/repair_list.py --held``), it runs at 12 threads, and the nets that
the router moved besides are listed (``eco/held_nets.py compare --moved``).
The checker then runs again in windows around the route's list, the freed
nets and the moved ones, on the placed and on the repaired database, and
the route passes when it finds no new marker and none on those nets.

7 Markers after the repair, placed
----------------------------------

After ECO run E1.2's repair the checker, on the repaired database read back,
found 19 markers that count against the route: 2 Corner Spacing between two
regular nets and 17 end-of-line, end-of-line keep-out and metal spacing
markers that each name one net (record Release 1.1 ECO run E1.2, section
3). The sign-off's DRC samples 52 of 260 windows, so it does not settle
them. ``make eco_marker_place`` places each one, and its steps were run one
by one on E1.2's route folder (3 threads, beside release run R1.1's
synthesis to detailed route, 121 minutes for 208 windows):

- its distance from the checker's tile lines, the multiples of 3.99 um
  (seven global-route cells of 0.57 um) from the die's origin;
- the shapes of the nets that it names within 0.2 um, from the DEF of the
  repaired database, and whether the marker's box lies in the net's own
  merged metal;
- the checker (``drt::check_drc -box``) on 26 windows around each of the 8
  places: centred squares of 1.5, 4, 8, 12, 24 and 48 um, the 3.99 um tile
  that holds the place and the 3 x 3 tiles around it, and windows of 4, 12
  and 48 um shifted by 1 um each way and by 2 um diagonally. A window holds
  the place when it covers the marker's box with 0.2 um around it.

The excerpt is runs/release_1_1_markers.txt. In the table, the tile line is
the nearest one to the place, with the least distance of its markers from it.

.. table:: The 19 markers by place

   ==========================================  ==========  ===================  ===========================================
   Place, layer, markers                       Tile line   Shapes in the DEF    Windows that hold the place (23 of 26)
   ==========================================  ==========  ===================  ===========================================
   (107.02, 67.83) M2, Corner Spacing,         y, 0 nm     whole: _0589_'s M2   found in all 17 of 8 um and more, in none
   _0589_ and net9947                                      wire runs on past    of the 6 of 4 um or less
                                                           the marked corner
   (55.86, 59.54) M3, Corner Spacing,          x, 0 nm     whole: _2489_'s      the same
   _2489_ and net4011                                      patch (55.872,
                                                           59.530) overlaps
                                                           net4011's end by
                                                           1 nm, 18 nm apart
   (60.21, 39.88) M2, 3 end-of-line keep-out,  y, 12 nm    whole: one M2 bar    the same
   net3075                                                 60.169 to 60.251 um
   (171.55, 72.69) M3, 3 keep-out, 1           x, 12 nm    whole: one M3 bar    the same
   end-of-line, 1 metal spacing, net3340                   72.571 to 72.725 um
   (31.94, 58.16) M3, 3 keep-out, net2997      x, 12 nm    whole: one M3 bar    the same
                                                           58.117 to 58.205 um
   (55.88, 49.86) M3, 4 keep-out, 1            x, 12 nm    whole: one M3 bar    the same
   end-of-line, 1 metal spacing, _00314_                   49.819 to 49.883 um
   ==========================================  ==========  ===================  ===========================================

Every marker lies within 30 nm of a tile line, and at each the metal is
whole: the single-net markers mark line ends and gaps between two via pads
of one net that its wire between them fills, and the two corners are not
convex corners of the merged metal. The marker of M2 at (107.02, 67.83) has
the tile line y = 67.83 um in the 18 nm space between the two nets' wires,
which run side by side for 0.8 um at the minimum spacing of 0.018 um; the
corner that it marks, 8 by 18 nm, is the end of _0589_'s via pad, which
that net's wire continues. The marker of M3 at (55.86, 59.54) has the tile
line x = 55.86 um between the two nets, and its box ends at _2489_'s via pad
(y 59.539), not at the 9 nm patch below it, which the router added so that
the two ends overlap and the parallel spacing rule, met at 18 nm, applies
instead of the corner rule.

For each of the 19 markers, none of the 6 windows of 4 um or less that hold
its place finds it, and all 17 windows of 8 um or more do, whatever their
offset. Of the three windows that cut the place, a 4 um window whose edge
crosses the marker finds 18 of the 19. So the markers move with the window, and with their shapes whole they are the checker's, as on run 14's
database (section 4). No positive control, a real violation drawn into a
copy and found in a 4 um window, was run. The markers were placed on E1.2's
repaired database only; the repair of release run R1.1 is checked in its
own session (record Release 1.1 release run R1.1).

8 Open items
------------

- The held clock nets lose their non-default rule in the scratch session,
  where special wiring carries none, so the router keeps only the default
  spacing to them. The checker after the splice reads the rules from the
  database again, and the repair, in which the clock nets keep their
  rules, routes again every net that its markers name. A break of a rule
  that the checker does not mark would stay, and none was looked for
  separately.
- Timing of the spliced database, its fill, GDS and sign-off DRC and LVS
  were not run. The connectivity check covers only the listed nets.
- No schedule or list has brought the ECO of release 1.1 to 0 router
  markers within three iterations (section 5). E1.2's third round needed
  5, and its repair 4.
- After the splice the checker marks corners and line ends between new and
  held wires that the router, to which the held wires are fixed, passes
  (156 in ECO run E1.2). The repair of section 6 routes their nets again,
  and E1.2's layout then passes the sign-off's routing check and DRC. The
  checker still finds 2 corner spacing markers between regular nets and 17
  end-of-line markers on single nets after the repair, so the route check
  fails (record Release 1.1 ECO run E1.2, section 3). Section 7 places all
  19 as the checker's; the check in the repair's own session (release run
  R1.1) finds the same 19, and the check still counts them.
- The repair's router moves neighbours at its markers, the clk and clk_regs
  trunks among them (74 nets in E1.2, 51 in the trial).
