# Lauter-ULC

Lauter-ULC is the uplink weight expander and combiner of a 32-antenna massive-MIMO radio unit,
built as an ASAP7 hard macro (`lauter`) for 1.125 GHz. It turns sparse delay-domain channel taps
into per-subcarrier combining weights with two recursion lanes, and applies them to one group of
four antenna ports in two combining lanes, giving the partial sums of four layers. One subcarrier
is accepted and one sum beat produced every 12 cycles. The routed block holds 64,052 cells and five
256x64 SRAMs (four for tap records, one for the rotation table).

![Final layout of run 19 by unit, with the SRAMs and the signal routes by layer group](runs/run19_layout.png)

The RTL on main holds the STATUS flags OUTPUT_CLIP and WEIGHT_CLIP of release 1.1, the slot
handling of the plan, sections 5, 6.2 and 6.3, and the rule of section 6.2 that the slot move of a
slot period's symbol 13 is made once, however many beats name that symbol, including beats that
come while the load of the new slot's symbol 0 runs. It is release 1.4 (commit ab06d65), laid out
by run 19 and signed off: `signoff run signoff/lauter.toml --record` on its final layout ends
`SIGNOFF PASS lauter`, with signoff/pending empty (record Run 19). The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

The releases are listed below (runs/runs.rst, section Releases). Release 1.1 was an ECO on
release 1.0's final layout. Its scripts, patches and sign-off configuration stay in eco/ and run at
commit 88c9cc9, outside this tree's build and CI, and the rows named lauter-eco in runs/signoff.csv
are its figures.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.0 | 45d9af2 | run 15, release run R1.0 | SIGNOFF PASS lauter, 29 passed |
| 1.1 | 88c9cc9 | ECO on release 1.0 (ECO run E1.2, release run R1.1) | SIGNOFF PASS lauter-eco, 30 passed; its route check stayed open |
| 1.2 | 7f715be | run 16, release run R1.2 | SIGNOFF PASS lauter, 29 passed |
| 1.3 | c058819 | run 17 | SIGNOFF PASS lauter, 29 passed |
| 1.4 | ab06d65 | run 19, release run R1.4 | SIGNOFF PASS lauter, 28 passed (with --record); R1.4: 29 passed |

## Targets

The table gives each target of the specification against its figure on run 19. Sign-off times both modes at SS, TT and FF
with extracted parasitics, 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.8 ps) | +26.1 ps WNS at SS; +109.7 ps at TT, +142.9 ps at FF | sign-off |
| Hold, both modes | 0 ps at every corner | +7.2 ps at FF; +14.4 ps at TT, +18.4 ps at SS | sign-off |
| AXI4-Lite clock | 562.5 MHz, synchronous | within the setup figure above | sign-off |
| Scan shift | 100 MHz | setup +4,930.2 ps at SS on the scan enable tree; hold as above | sign-off |
| Port budgets | plan, section 10 | in the SDC; port register skew 19.8 ps at SS (limit 44.4) | sign-off |
| Slew, capacitance, fanout | Liberty; clock pins 60 ps at TT | 0 pins over, worst slew 277.8 ps at FF (limit 320); register clock pins 53.0 ps at TT | sign-off |
| SLVT share | at most 32% of cells | 1.51% of 64,052 cells | `make vt_final` |
| Outline | 3:2, 52% at RTL freeze | 191.16 x 127.44 um (24,361.4 um2) | sign-off |
| Signal layers | M1 to M7 | routed on M2 to M7, M8 and M9 power only | sign-off |
| Static IR drop | 2% per rail | 1.44% on VDD (10.1 mV), 1.40% on VSS (9.82 mV) | sign-off |
| Power | none | 65.2 mW at TT over one sustained symbol (30.8 mW of it the SRAMs, 0.71 mW leakage) | sign-off |
| Routing, DRC, LVS | no marker | pass: 0 router markers, 0 DRC markers beyond the stock classes, LVS traced clean | sign-off |
| Recursion loop | at most 12 cycles | 5 cycles for every entry | `make latency` |
| Sample-to-output latency | constant, at most 24 cycles | 16, constant | bench workload run |
| Subcarrier rate | 12 cycles | 12.000 | bench workload run |
| Symbol time | 40,178 cycles | 39,380 | bench workload run |
| Read span, file bit to operand | at most 35 um | 6.43 um, all 3,112 read paths found | `make span_final` |
| Size | about 50,000 cells | 59,856 synthesized, 64,052 placed on the final layout | sign-off |
| Coverage | 90% of lines and branches | 98.90% of lines, 98.14% of branches | sign-off |
| Mutants | sign-off bars | 29 of 30, control 18 of 20 caught; the three survivors proved equal to the design from reset | sign-off; `make proofs` |
| Clock insertion delay | trees within 30 ps | axil_clk +5.8 ps from clk at SS, +3.9 ps at FF | `make clock_insertion` |
| Clock tree spread | clk registers within 29.9 ps of their mean at SS, tree stage (plan, section 2.1) | 24.4 ps | `make clock_spread` |
| Scan chains | sixteen, shifting | 7,440 flops in 16 chains, 0 mismatches | `make scan_shift` |

## RTL freeze

The RTL is frozen at commit c6e9c72 (Combining lane: pack the weight shift register). From there on
an RTL change needs a reason from a report, a review or a failing test. At the freeze the
synthesized netlist holds 59,543 cells, five of them SRAMs, in 11,148.7 um2, of which the SRAMs take
3,439.9 um2 in synthesis. With scan flops swapped in the cells take 8,249.0 um2 and the SRAM
outlines 3,511.2 um2. At 52% utilization and a 2.16 um margin, with the die height rounded up to a
multiple of 2.16 um, the 3:2 outline is 191.16 by 127.44 um (24,361.4 um2), and the core
186.84 by 123.12 um is 51.1% full (record Run 7: release run). Later changes to the RTL were
release 1.1's clipping flags, asked for as a feature, and the repairs of the slot handling in
releases 1.2, 1.3 and 1.4, each with a bench run that failed before it
(records Run 16, Run 17 and Run 18, section 1). The netlist of main holds 59,856 cells, and the
outline stayed as set at the freeze.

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
| mutant proofs | `make proofs` | surviving sign-off mutants proved equal to the design, five output-changing controls refuted |
| hand-off views | `make views_check`, `make views_check_damaged` | views agree with the final layout and the sign-off's port figures |

The block is flat, with one level, so flat timing across a hierarchy does not apply to it.

`make signoff` builds everything from a clean checkout to the GDS, runs the own checks on the final
layout (`make final_checks`) and then `signoff run signoff/lauter.toml`. On run 19 the stages
that made the final layout took 111 minutes and the sign-off 14 minutes on a 15-core machine (8
threads, 12 for the detailed route and the routed ECO; `ROUTE_THREADS`), 35 minutes of it in the
detailed route and 41 in the routed ECO, which routes every signal net again (peak 24.8 GB), and
each stage's minutes and peak memory go to build/flow/stage_times.csv. It runs outside CI. After a
change that moves the recorded figures, `signoff run signoff/lauter.toml --record` renews
runs/signoff.csv.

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
| eco/ | release 1.1's ECO on release 1.0's layout (source patches, cone copy, placement, route around held wiring, final database, sign-off configuration), run at commit 88c9cc9 and not by this tree's Makefile or CI |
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
| `make eco` | clock pin slew at TT, threshold swaps, SRAM clock driver copies, scan enable splits and clock driver moves, cells routed where a violation remains |
| `make final` | fill, final database, netlist and routed timing |
| `make gds` | GDS through KLayout |
| `make routed_picture` | picture of the final layout by unit, SRAM and routing layer |
| `make views` | hand-off views under build/flow/views (doc/integration.rst, section 1) |
| `make span` | read spans from file bits to operand registers |
| `make check` | floorplan and scan targets |
| `make groute_trace` | the global route stage with its slack after each step, under build/groute_trace |

`THREADS` (8 by default) pins the thread count, so runs repeat exactly. Each stage reruns only when
the content of its inputs changes.

## Open items

- The routed ECO judges slew on the extracted routes of the detailed route and then routes every
  signal net again, because an incremental reroute around three hold buffers stalled at 685
  markers (record Run 17, section 4). Slews that the new routes make worse are not seen before the
  final report, so scan enable nets are split from 90% of the limit. The reroute takes 41 to 45
  minutes.
- The incremental route gives every net the signal layers. The ECO routes the nets of an SRAM
  clock driver's copy in a session of their own on M5 to M7, but the nets of a moved clock driver
  are routed with the signal nets on M2 to M7.
- The sign-off's clock pin slew item counts the register clock pins and not the SRAM clock pins.
  Those of tap store SRAMs 0 and 1 read 69.9 and 70.6 ps at TT on run 19, within their Liberty
  limit and over the 60 ps of the register pins.
- The scan enable tree is a chain of BUFx24 buffers from repair_design, whose latest SE pin lies
  about 1,900 ps behind the port at SS on run 19. No balanced tree was built for it.
- `make unit` builds the unit benches with the kit's SRAM model, whose write ORs the new word into
  the old one. The top-level bench and the own checks use a copy with a plain write.
- On one machine runs repeat exactly at the pinned thread counts: release run R1.2 gave run 16's
  databases byte for byte. A run of release 1.0's commit reported from another machine of the same
  kind differed from the detailed route on, by 7.5 ps of routed setup and 0.9 ps of signed-off setup
  (record Release 1.0 run, section 3). Release 1.3 has no release run. Release run R1.4, one
  `make signoff` of commit 4473999 from an empty folder, passed sign-off (29 checks, setup
  +19.7 ps, hold +6.3 ps), but its detailed route did not repeat run 19's on the same machine.
- The ID register still reads version 2, as in release 1.1, so software cannot tell releases 1.2
  to 1.4 from release 1.1 by the ID.
- A host must send every slot period's slot in order, late ones too, and never fall more than 255
  slot periods behind (plan, section 5). The drop at that limit and the judgement of a full slot
  at the clean-up are checked by the unit benches and the model, not by the top-level bench.
- Threshold swaps of the flow's own at global route stop the next repair with EST-0104, so they are
  used on the routed database only.
- The five SRAMs are fakeram_256x64 abstracts with a typical-only timing view and an empty layout,
  so every SRAM timing, power and IR figure is an estimate, and the chip must supply real SRAMs.
- The sign-off counts three proved mutants as survivors (30 of the main draw, 94 and 107 of the
  control draw), since it reads no outside proof. `make proofs` proves each equal to the design
  from reset, and both bars are met.
