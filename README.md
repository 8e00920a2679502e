# Lauter-ULC

Lauter-ULC is the uplink weight expander and combiner of a 32-antenna massive-MIMO radio unit,
built as an ASAP7 hard macro (`lauter`) for 1.125 GHz. It turns sparse delay-domain channel taps
into per-subcarrier combining weights with two recursion lanes, and applies them to one group of
four antenna ports in two combining lanes, giving the partial sums of four layers. One subcarrier
is accepted and one sum beat produced every 12 cycles. The block holds about 57,000 cells and five
256x64 SRAMs (four for tap records, one for the rotation table).

![Placed layout](runs/placed_layout.png)

The design is **not signed off**. It is placed, its scan chains are stitched, both clock trees are
built and it is routed globally. Detailed routing, the GDS and a whole sign-off run have not yet
landed. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets

The table gives each target of the specification against its latest measured figure and the run
that gave it. Timing is at SS (setup) and FF (hold) with 5% OCV and the specification's
uncertainty. Placed figures have ideal clocks; global route figures have the built trees and are
timed on the global routes, not on extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.8 ps) | -10.1 ps WNS, -25.4 ps TNS after global route (+57.0 ps placed) | run 6 (placement run 4) |
| Hold at FF | 8 ps uncertainty | +1.1 ps after global route | run 6 |
| AXI4-Lite clock | 562.5 MHz, synchronous | +405 ps worst axil_clk path, placed | placement run 4 |
| Scan shift | 100 MHz | +6,475 ps setup, +5.0 ps hold after the tree | run 5 |
| Sample input, west | 578 ps in, 578 ps TREADY out | in the SDC; within the +57.0 ps WNS | placement run 4 |
| Partial-sum output, east | 356 ps out | in the SDC; within the +57.0 ps WNS | placement run 4 |
| Tap stream and AXI4-Lite, north | 400 ps and 889 ps | in the SDC; within the WNS | placement run 4 |
| SLVT share | at most 32% of cells | 0.0% | placement run 4 |
| Outline | 3:2, 52% at RTL freeze | 190.35 x 126.90 um, 51.7% at the floorplan (not frozen) | placement run 4 |
| Signal layers | M1 to M7 | global routes on M2 to M7, no overflow | run 6 |
| Static IR drop | 2% per rail | not run | none |
| Recursion loop | at most 12 cycles | 5 cycles for every entry | `make latency` |
| Sample-to-output latency | constant, at most 24 cycles | 16, constant | bench workload run |
| Subcarrier rate | 12 cycles | 12.000 | bench workload run |
| Symbol time | 40,178 cycles | 39,380 | bench workload run |
| Read span, file bit to operand | at most 35 um | 4.48 um, placed | placement run 4 |
| Size | about 50,000 cells | 60,019 synthesized, 56,955 placed | first synthesis, placement run 4 |
| Coverage and mutants | sign-off bars | pass | `make test` |
| Clock insertion delay | axil_clk tree at the clk tree's | clk 306.5 ps, axil_clk 294.7 ps at SS | run 6 |

## Tests

The test command, which CI runs, is:

    make ci

It runs the model tests, the unit benches, the four-state simulation of the RTL, the latency
checks and `signoff run signoff/lauter.toml --only lock,design,bench,coverage,mutants`. It then
runs synthesis and the flow through detailed placement, the early sign-off check of constraints and
taps on the placed database, the floorplan check, the span report, the threshold mix count and the
four-state simulation of the synthesized netlist. `make test` runs the verification part alone. CI
starts from `.ci/run`.

The project's own checks cover what the sign-off command does not measure. Each was seen to fail
on a bad input.

| Check | Command | Target |
|---|---|---|
| scan shift simulation | `make scan_shift` | every chain shifts a random pattern with its length and inversion |
| four-state simulation | `make fourstate`, `make fourstate_netlist`, `make fourstate_final` | no control output unknown after reset |
| latencies | `make latency` | recursion loop at most 12 cycles, sample to output constant and at most 24 |
| read spans | `make span`, `make span_final` | every file bit within 35 um of its operand register |
| threshold mix | `make vt_share`, `make vt_final` | SLVT at most 32% of cells |
| floorplan | `make check`, `make outline_final` | outline, utilization, pin sides, SRAM placement, layers, scan flops |
| clock insertion | `make clock_insertion` | mean insertion delays of both trees within 30 ps, at SS and at FF |

The block is flat, with one level, so flat timing across a hierarchy does not apply to it.

`make signoff` builds everything from a clean checkout to the GDS, runs the own checks on the final
layout (`make final_checks`) and then `signoff run signoff/lauter.toml`. It takes hours and runs
outside CI.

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
| tests/cases/ | stimulus and expected results generated by `model/make_cases.py` |
| tests/models/ | clock gate model for local simulation |
| tests/scan/, tests/fourstate/, tests/latency/ | benches of the own checks |
| model/ | bit-exact reference model and its tests |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | own checks: scan shift, four-state, latency, span, threshold mix, floorplan, clock insertion |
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
| `make place` | regions, global placement, repair, detailed placement |
| `make report` | timing reports and the layout picture |
| `make stitch` | sixteen scan chains stitched by location |
| `make cts` | clock trees, setup repair, hold repair in both modes |
| `make groute` | global route and repair |
| `make route` | detailed route |
| `make eco` | setup and hold repair on the routed database, incremental routing |
| `make final` | fill, final database, netlist and routed timing |
| `make gds` | GDS through KLayout |
| `make span` | read spans from file bits to operand registers |
| `make check` | floorplan and scan targets |

`THREADS` (8 by default) pins the thread count, so runs repeat exactly. Each stage reruns only when
the content of its inputs changes.

## Open items

- Detailed routing, fill, the GDS and the whole sign-off run have not landed, so no check of the
  timing, layout or decks groups has a sign-off figure yet. Setup after global route misses by
  10.1 ps at SS.
- The SRAM pins lie 12 nm off the M4 tracks because the die height is not a multiple of 2.16 um.
  The routing stage moves the M4 tracks as a workaround; the floorplan should fix the height
  instead (record Run 6: detailed routing).
- The scan shift simulation through every chain has not been written yet.
- The RTL is not frozen, so the outline is not frozen either.
- Three drawn mutants survive and are argued to change no port. One (tap loader, record register
  loaded every cycle) was shown equal to the design by a k-induction proof made outside the
  repository. The other two (tap loader, an extra bit in the first record select; register file,
  table part register loaded on every edge) rest on reasoning only.
- SRAM timing rests on a typical-only view, so every SRAM figure is an estimate.
