# Lauter-ULC

Lauter-ULC is the uplink weight expander and combiner of a 32-antenna massive-MIMO radio unit,
built as an ASAP7 hard macro (`lauter`) for 1.125 GHz. It turns sparse delay-domain channel taps
into per-subcarrier combining weights with two recursion lanes, and applies them to one group of
four antenna ports in two combining lanes, giving the partial sums of four layers. One subcarrier
is accepted and one sum beat produced every 12 cycles. The routed block holds 63,787 cells and five
256x64 SRAMs (four for tap records, one for the rotation table).

![Final layout of run 15 by unit, with the SRAMs and the signal routes by layer group](runs/routed_layout.png)

This is release 1.0, commit 45d9af2 (tagged v1.0 where tags are kept). The design is **signed off**:
its release run, `make signoff THREADS=8` from a clean checkout of that commit with an empty build
folder, ends `SIGNOFF PASS lauter` (29 checks passed) with an empty
[signoff/pending](signoff/pending), every own check passes on its final layout, and the hand-off
views built from it are read back by `make views_check` (record Release 1.0 run). The release run
was stopped after its global route and continued from that saved stage. It gave the layout of
run 15, from which the release was made, database for database, and every sign-off figure below
is the same in both runs; runs/signoff.csv holds them. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

Release 1.1 adds two sticky STATUS flags, OUTPUT_CLIP and WEIGHT_CLIP, and ID version 2 as an ECO
on release 1.0's layout (section Release 1.1 below). Its specification is in the interface document,
and its RTL, model and test changes are the patches in eco/patches, which `make eco_source` applies
to a copy. Release 1.1 is commit 88c9cc9, signed off by its release run R1.1: one `make signoff
THREADS=8` from a clean checkout of that commit with an empty build folder, which rebuilt release
1.0 (its DEF, netlist and parasitics equal to release run R1.0's) and ended `SIGNOFF PASS lauter`
(29 passed), then made the ECO on it and ended `SIGNOFF PASS lauter-eco` (30 passed), with the
figures of ECO run E1.2 (record Release 1.1 release run R1.1). Every own check passes on both final
layouts except the ECO's route check, and `make eco_views_check` reads back the views built from
R1.1's final layout. The route check stays in [signoff/pending](signoff/pending): the
router's checker marks 19 places that were placed as its own tile-edge artifacts, and the route
needs more iterations than its target (Open items).

## Targets

The table gives each target of the specification against its measured figure and the run that
gave it. Sign-off times both modes at SS, TT and FF with extracted parasitics, 5% OCV and the
specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.8 ps) | +16.3 ps WNS at SS (recursion lane 1, operand to multiplier row); +106.3 ps at TT, +143.2 ps at FF | release run, sign-off |
| Hold, both modes | 0 ps at every corner | +4.5 ps at FF, +7.4 ps at TT, +6.1 ps at SS | release run, sign-off |
| AXI4-Lite clock | 562.5 MHz, synchronous | within the setup figure above | release run, sign-off |
| Scan shift | 100 MHz | setup +6,287.3 ps at SS, hold as above | release run, sign-off |
| Port budgets | plan, section 10 | in the SDC; port register skew 18.1 ps | release run, sign-off |
| Slew, capacitance, fanout | Liberty | met; clock pin slew 55.0 ps at TT (limit 60) | release run, sign-off |
| SLVT share | at most 32% of cells | 1.27% of 63,754 cells | release run, `make vt_final` |
| Outline | 3:2, 52% at RTL freeze | 191.16 x 127.44 um (24,361.4 um2), 54.3% of the core after layout | release run, sign-off |
| Signal layers | M1 to M7 | routed on M2 to M7, M8 and M9 power only | release run, sign-off |
| Static IR drop | 2% per rail | 1.41% (9.89 mV) | release run, sign-off |
| Power | none | 64.9 mW at TT over one sustained symbol (30.8 mW of it the SRAMs, 5.5 mW clock, 0.70 mW leakage) | release run, sign-off |
| Routing, DRC, LVS | no marker | pass: 0 router markers, 0 DRC markers beyond the stock classes, LVS traced clean | release run, sign-off |
| Recursion loop | at most 12 cycles | 5 cycles for every entry | `make latency` |
| Sample-to-output latency | constant, at most 24 cycles | 16, constant | bench workload run |
| Subcarrier rate | 12 cycles | 12.000 | bench workload run |
| Symbol time | 40,178 cycles | 39,380 | bench workload run |
| Read span, file bit to operand | at most 35 um | 7.56 um, all 3,112 read paths found | release run, `make span_final` |
| Size | about 50,000 cells | 59,538 synthesized, 63,754 placed on the final layout | release run |
| Coverage | 90% of lines and branches | 99.05% of lines, 98.31% of branches | release run, sign-off |
| Mutants | sign-off bars | 29 of 30, control 18 of 20 caught; the three survivors proved equal to the design from reset | release run, sign-off; `make proofs` |
| Clock insertion delay | trees within 30 ps | axil_clk +9.9 ps from clk at SS, +5.5 ps at FF | release run, `make clock_insertion` |
| Clock tree spread | clk registers within 29.9 ps of their mean at SS, tree stage (plan, section 2.1) | 24.6 ps (280.4 to 318.5 ps, mean 293.8 ps); 254.2 to 309.5 ps on the extracted routes | release run, `make clock_spread` |
| Scan chains | sixteen, shifting | 7,409 flops in 16 chains, 0 mismatches | release run, `make scan_shift` |

## Release 1.1

Release 1.1 is made by `make eco_place eco_routed eco_final eco_gds eco_signoff` on release 1.0's
final database (plan, section 13), and `make signoff` runs both. The table gives the sign-off
figures of release run R1.1 next to release 1.0's (record Release 1.1 release run R1.1); ECO run
E1.2, made stage by stage on release run R1.0's database, gave the same figures (record Release 1.1
ECO run E1.2). The figures that both releases share with the same value are left out.

| Figure | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Setup at SS | 0 ps | +16.2 ps (recursion lane 1, as in release 1.0) | +16.3 ps |
| Hold at FF | 0 ps | +5.7 ps | +4.5 ps |
| Power at TT | none | 64.99 mW | 64.93 mW |
| Static IR drop | 2% per rail | 1.41% | 1.41% |
| Placed cells | about 50,000 | 63,926 | 63,754 |
| Wire length | none | 401,354 um | 398,833 um |
| Clock skew, port skew | sign-off bars | 53.8 ps, 20.2 ps | 55.3 ps, 18.1 ps |
| Scan chains | shifting | 7,423 flops in 16 chains, 0 mismatches | 7,409 |
| Mutants | sign-off bars | 30 of 30, control 18 of 20 | 29 of 30, 18 of 20 |
| Cells added, removed, moved | 200, 40, 0 (plan, section 13) | 193, 21, 0 | |
| Nets rerouted | 700 (plan, section 13) | 662 | |
| Routing and DRC | no marker | 0 and 0 | 0 and 0 |
| ECO route | 0 router markers within 3 iterations | 0 after 5 iterations, then the repair after 4, missed | |

The clip detects read nets on the release's slowest paths, so a release net with new logic loads
and under 100 ps of slack drives them through a tap buffer, and the route around held wiring is
repaired in a session where every net is regular wiring, since the router passes corners against
held wires. The own checks on the layout pass apart from the route check after the repair, whose
checker marks 2 corners and 17 line ends that the sign-off's routing check and DRC do not. 2,930
release endpoints lost more than 2 ps at SS, each keeping 30.2 ps or more, and
runs/release_1_1_margin.txt lists them with their causes.

## RTL freeze

The RTL is frozen at commit c6e9c72 (Combining lane: pack the weight shift register). From there on
an RTL change needs a reason from a report, a review or a failing test. At the freeze the
synthesized netlist holds 59,543 cells, five of them SRAMs, in 11,148.7 um2, of which the SRAMs take
3,439.9 um2 in synthesis. With scan flops swapped in the cells take 8,249.0 um2 and the SRAM
outlines 3,511.2 um2. At 52% utilization and a 2.16 um margin, with the die height rounded up to a
multiple of 2.16 um, the 3:2 outline is 191.16 by 127.44 um (24,361.4 um2), and the core
186.84 by 123.12 um is 51.1% full (record Run 7: release run).

## Tests

The test command, which CI runs, is:

    make ci

It runs the model tests, the unit benches, the mutant proofs, the four-state simulation of the RTL,
the latency checks and `signoff run signoff/lauter.toml --only lock,design,bench,coverage,mutants`.
It then runs synthesis and the flow through detailed placement, the early sign-off check of
constraints and taps on the placed database, the floorplan check, the span report and its run on a
damaged layout, the threshold mix count, the four-state simulation of the synthesized netlist and
the router watch on a stalled and a converging marker log (`make router_watch`).
`make test` runs the verification part alone. CI starts from `.ci/run`.

The project's own checks cover what the sign-off command does not measure. Each was seen to fail
on a bad input.

| Check | Command | Target |
|---|---|---|
| scan shift simulation | `make scan_shift` | every chain shifts a random pattern with its length and inversion |
| four-state simulation | `make fourstate`, `make fourstate_netlist`, `make fourstate_final` | no control output unknown after reset |
| latencies | `make latency` | recursion loop at most 12 cycles, sample to output constant and at most 24 |
| read spans | `make span`, `make span_final`, `make span_damaged` | every read path from every file bit found, each within 35 um of its operand register |
| threshold mix | `make vt_share`, `make vt_final` | SLVT at most 32% of cells |
| floorplan | `make check`, `make outline_final` | outline, utilization, pin sides, port buffers, cell orientation, SRAM placement, layers, scan flops |
| router watch | `make router_watch` | the route stage stops when its marker count stalls for 6 iterations |
| route shift | `make route_shift` | worst endpoints on the global routes against the extracted ones |
| clock insertion | `make clock_insertion` | mean insertion delays of both trees within 30 ps, at SS and at FF |
| clock tree spread | `make clock_spread` | clk registers within 29.9 ps of their mean at SS on the tree database |
| mutant proofs | `make proofs` | surviving sign-off mutants proved equal to the design, three output-changing ones refuted |
| hand-off views | `make views_check`, `make views_check_damaged` | views agree with the final layout and the sign-off's port figures |

The block is flat, with one level, so flat timing across a hierarchy does not apply to it.

`make signoff` builds everything from a clean checkout to the GDS, runs the own checks on the final
layout (`make final_checks`) and then `signoff run signoff/lauter.toml`. The release run's stages
took 2 h 19 min and its sign-off 30 minutes on a 15-core machine (8 threads, 12 for the detailed
route; `ROUTE_THREADS`), 83 minutes of it in the detailed route (peak 23.1 GB) on a machine shared
with other jobs, and each stage's minutes and peak memory go to build/flow/stage_times.csv. It runs outside CI. After a change that moves the
recorded figures, `signoff run signoff/lauter.toml --record` renews runs/signoff.csv.

## Tools

The project needs the installed `signoff` command, which is its sign-off, with OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus, KLayout and the ASAP7 platform of
the flow. Python 3 with pytest runs the model tests.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| tests/unit/ | unit benches |
| tests/cases/ | stimulus and expected results generated by `model/make_cases.py`, mutant patches |
| tests/models/ | clock gate model for local simulation |
| tests/scan/, tests/fourstate/, tests/latency/ | benches of the own checks |
| tests/proofs/ | harnesses of the mutant proofs |
| tests/span/ | damage script for the span report's failing run |
| model/ | bit-exact reference model and its tests |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | synthesis settings and the Tcl stages of the flow |
| eco/ | release 1.1 ECO on release 1.0's layout: source patches, cone copy, placement, route around held wiring, final database |
| scripts/ | own checks: scan shift, four-state, latency, span, threshold mix, floorplan, clock insertion, mutant proofs, view read-back |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and run records |
| doc/ | specification, interface, design review |

## Build

| Target | Result under build/flow |
|---|---|
| `make synth` | synthesized netlist (OpenROAD-flow-scripts) |
| `make scan` | scan flops swapped in |
| `make floorplan` | die, pins, SRAMs, taps |
| `make pdn` | power grid |
| `make place` | regions, global placement, port buffers, repair, detailed placement |
| `make report` | timing reports and the placed layout picture |
| `make stitch` | sixteen scan chains stitched by location |
| `make cts` | clock trees, setup repair, hold repair in both modes |
| `make groute` | global route and repair on the routes |
| `make route` | detailed route |
| `make eco` | threshold swaps for setup, hold and slew cells routed where a violation remains |
| `make final` | fill, final database, netlist and routed timing |
| `make gds` | GDS through KLayout |
| `make routed_picture` | picture of the final layout by unit, SRAM and routing layer |
| `make views` | hand-off views under build/flow/views (doc/integration.rst, section 1) |
| `make span` | read spans from file bits to operand registers |
| `make check` | floorplan and scan targets |
| `make groute_trace` | the global route stage with its slack after each step, under build/groute_trace |
| `make eco_trial_check`, `make eco_trial_reload`, `make eco_trial_inprocess` | a few delay buffers routed on a copy of the routed database, under build/eco_trial |
| `make eco_route ECO_DB=... ECO_NETS=...` | the listed nets of a placed ECO database routed with every other net held, under build/eco_route (record ECO route around held wiring) |
| `make eco_route_trial`, `make eco_route_damaged` | six delay buffers on a copy of the routed database routed that way, and each of its checks on a damaged copy |

`THREADS` (8 by default) pins the thread count, so runs repeat exactly. Each stage reruns only when
the content of its inputs changes.

Release 1.1 is made as an ECO on release 1.0's final layout. build/flow must hold that layout's
final.odb, 1_synth.v and chain tables, and the results go to build/eco/flow.

| Target | Result under build/eco/flow |
|---|---|
| `make eco_synth` | netlist of the patched RTL (eco/patches), with the release's synthesis settings |
| `make eco_netlist` | 6_0_eco_netlist.odb: new and changed register cones copied into the release database, dead logic removed, new flops stitched and clocked, chain tables |
| `make eco_place` | 6_1_eco_place.odb and 6_1_eco_place.v: new cells placed with every release cell locked, tap buffers on release nets that new logic reads, new cells sized for setup; lists of added, removed and moved cells and of nets to reroute under report/ |
| `make eco_check` | placement check and estimated timing of the ECO and of the release, report/eco_timing.txt and report/release_timing.txt |
| `make eco_scan_shift` | scan shift simulation of the ECO netlist with its chain tables |
| `make eco_equiv` | sign-off equivalence of the ECO's final layout with the patched RTL's netlist (signoff/lauter_eco.toml) |
| `make eco_routed` | route/6_2_eco_route.odb: the nets of report/eco_nets_reroute.txt routed with every other net held, the held nets that router markers name added in up to three rounds, then the nets that the checker's markers name routed again with every net regular wiring; report/eco_route_verdict.txt |
| `make eco_final`, `make eco_gds` | final.odb, final.def, final.v, final.spef, chain tables and routed timing, with new cells on paths under 10 ps made one threshold step faster; final.gds |
| `make eco_margin` | report/eco_margin.txt: release endpoints that lost more than 2 ps of setup at SS, with the changed nets, added cells and clock shifts on each path |
| `make eco_picture` | report/routed_layout.png of the ECO's final layout |
| `make eco_views`, `make eco_views_check` | hand-off views of the ECO's layout under views/, read back against it and its sign-off |
| `make eco_final_checks` | the own checks on the ECO's final layout with the patched copy's scripts |
| `make eco_signoff` | those checks and `signoff run signoff/lauter_eco.toml`; `make signoff` runs it after the release |
| `make eco_marker_place` | the route check's markers placed: distance from the checker's tile lines, the named nets' shapes there from the DEF, and the checker on windows of several sizes and offsets around each (`make eco_marker_place_damaged` must fail on damaged inputs) |
| `make eco_repair_damaged` | the repair's verdict must fail on its marker list with one marker added |
| `make eco_test` | function checks of the patched copy, in CI (model, cases, unit benches, four-state, latencies, bench sign-off) |

The comparison in eco/cones.py treats a register as changed only where its next state differs in
function. Structure is compared first, then random simulation, and what is left is proved by ABC.
New logic joins release nets that are proved to compute the same, so only the logic that is really
new is copied.

## Open items

- Hold at FF passes by 4.5 ps and setup at SS by 16.3 ps. Global route loses most of its 35 ps setup
  margin to hold cells on the sample input ports, whose window between the 283.8 ps setup budget
  and the hold requirement is narrow (record Run 14, section 2). Routing then takes another 24 ps
  from those ports, because the global-route estimate puts 15 to 40% too much capacitance on the
  clock nets, so the sample registers' clock arrives 29.9 ps earlier once extracted and the port
  reference behind a clock gate only 5.6 ps (record Release 1.0 run, section 4). The estimate is not
  yet corrected at that cause.
- On one machine runs repeat exactly at the pinned thread counts. A run of the release commit
  reported from another machine of the same kind differed from the detailed route on, by 7.5 ps of
  routed setup and 0.9 ps of signed-off setup (record Release 1.0 run, section 3).
- Threshold swaps of the flow's own at global route stop the next repair with EST-0104, so they are
  used on the routed database only.
- The router's own checker reads markers on any routed database read into a new session (1,089 on
  run 14's), at the edges of its 7-cell tiles, which the layout and the sign-off's DRC do not have
  (record ECO route around held wiring, section 4). An ECO is therefore routed with every other net
  held (`make eco_routed`), which routed six trial buffers to 0 markers in 2 iterations. The check
  in the session of the first route was stopped for memory and not run again, and the ECO in that
  session was not tried.
- Release 1.1's route check fails: the router's checker, in the repair's own session and on the
  repaired database read back, finds 2 corner spacing markers between regular nets and 17
  end-of-line markers on single nets (release run R1.1 and ECO run E1.2). Each lies within 30 nm
  of the checker's tile lines, the metal is whole there in the DEF, and every window of 8 um or
  more finds it while none of 4 um or less does, so they are placed as the checker's (record ECO
  route around held wiring, section 7), but the check counts them and stays in signoff/pending.
  The route needs 5 iterations and the repair 4 against a target of 3 (signoff/pending). The
  repair moved 74 release nets besides those it freed, the clk and clk_regs trunks among them,
  which cost 1,581 endpoints up to 5.7 ps (record Release 1.1 ECO run E1.2).
- Release run R1.1 ended with exit status 2, since the ECO's route check failed; both sign-offs
  and every other own check passed. It ran in 6 h 13 min on 15 cores, with the marker placement
  and a CI run beside its first three hours. Its release 1.0 databases match release run R1.0's up
  to the global route; from there 677 bytes of the database files differ, with DEF, netlist and
  SPEF equal (record Release 1.1 release run R1.1, section 2).
- The five SRAMs are fakeram_256x64 abstracts with a typical-only timing view and an empty layout,
  so every SRAM timing, power and IR figure is an estimate, and the chip must supply real SRAMs.
- The sign-off counts three proved mutants as survivors (26 of the main draw, 93 and 106 of the
  control draw), since it reads no outside proof. `make proofs` proves each equal to the design
  from reset, and both bars are met.
