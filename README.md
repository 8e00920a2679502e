# Lauter-ULC

Lauter-ULC is the uplink weight expander and combiner of a 32-antenna massive-MIMO radio unit,
built as an ASAP7 hard macro (`lauter`) for 1.125 GHz. It turns sparse delay-domain channel taps
into per-subcarrier combining weights with two recursion lanes, and applies them to one group of
four antenna ports in two combining lanes, giving the partial sums of four layers. One subcarrier
is accepted and one sum beat produced every 12 cycles. The routed block holds 63,661 cells and five
256x64 SRAMs (four for tap records, one for the rotation table).

![Final layout of run 7 by unit, with the SRAMs and the signal routes by layer group](runs/routed_layout.png)

The design is **not signed off**. The last whole sign-off is that of run 7, the release run of the
frozen RTL (commit 6b56853 and its records), which ends SIGNOFF OPEN with hold and electrical in
[signoff/pending](signoff/pending). The closure run (run 11, `make signoff THREADS=8` from a clean
checkout of commit 708ee4d) keeps every port buffer, reaches global route at -6.6 ps setup and
+11.1 ps hold at FF with no slew violation, and was still in its ECO route when these records were
written (record Runs 8 to 11: closure of hold, slew, port buffers and setup). The figures below are
run 7's unless a row says otherwise. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets

The table gives each target of the specification against its measured figure and the run that
gave it. Sign-off times both modes at SS, TT and FF with extracted parasitics, 5% OCV and the
specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.125 GHz (888.8 ps) | +8.6 ps WNS at SS after the ECO (-41.2 ps routed); +97.6 ps at TT, +138.8 ps at FF | run 7, sign-off |
| Hold, both modes | 0 ps at every corner | **missed**: -16.6 ps at FF, -12.7 ps at SS (scan_in[5] to an SI pin), 10 endpoints at FF | run 7, sign-off |
| AXI4-Lite clock | 562.5 MHz, synchronous | within the setup figure above | run 7, sign-off |
| Scan shift | 100 MHz | setup met, hold as above | run 7, sign-off |
| Port budgets | plan, section 10 | in the SDC; setup met; port register skew 36.0 ps (limit 44.4) | run 7, sign-off |
| Slew, capacitance, fanout | Liberty | **missed**: 67 pins over the 320 ps slew limit at SS (worst 404.5 ps), 78 at FF; 5 input ports without a buffer; capacitance and fanout met | run 7, sign-off |
| SLVT share | at most 32% of cells | 1.00% of 63,661 cells | run 7, `make vt_final` |
| Outline | 3:2, 52% at RTL freeze | 191.16 x 127.44 um (24,361.4 um2), 51.1% at the floorplan | run 7 |
| Signal layers | M1 to M7 | routed on M2 to M7, M8 and M9 power only | run 7, sign-off |
| Static IR drop | 2% per rail | 1.26% (8.81 mV) on VSS, 1.18% on VDD, fed over the M9 pins | run 7, sign-off |
| Power | none | 66.2 mW at TT over one sustained symbol (30.8 mW of it the SRAMs, 7.0 mW clock, 0.70 mW leakage) | run 7, sign-off |
| Routing, DRC, LVS | no marker | pass: 0 router markers, 0 DRC markers beyond the stock classes (52 of 260 windows), LVS traced clean | run 7, sign-off |
| Recursion loop | at most 12 cycles | 5 cycles for every entry | `make latency` |
| Sample-to-output latency | constant, at most 24 cycles | 16, constant | bench workload run |
| Subcarrier rate | 12 cycles | 12.000 | bench workload run |
| Symbol time | 40,178 cycles | 39,380 | bench workload run |
| Read span, file bit to operand | at most 35 um | 6.43 um, all 3,112 read paths found | run 7, `make span_final` |
| Size | about 50,000 cells | 59,538 synthesized, 63,661 placed on the final layout | run 7 |
| Coverage | 90% of lines and branches | 99.05% of lines, 98.31% of branches | run 7, sign-off |
| Mutants | sign-off bars | 30 of 30, control 18 of 20 caught; the two survivors proved equal to the design | run 7, sign-off; `make proofs` |
| Clock insertion delay | trees within 30 ps | clk 283.1 ps, axil_clk 284.9 ps at SS; 165.2 and 163.6 ps at FF | run 7, `make clock_insertion` |
| Scan chains | sixteen, shifting | 7,409 flops in 16 chains, 0 mismatches | run 7, `make scan_shift` |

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
damaged layout, the threshold mix count and the four-state simulation of the synthesized netlist.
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
| floorplan | `make check`, `make outline_final` | outline, utilization, pin sides, port buffers, SRAM placement, layers, scan flops |
| clock insertion | `make clock_insertion` | mean insertion delays of both trees within 30 ps, at SS and at FF |
| mutant proofs | `make proofs` | surviving sign-off mutants proved equal to the design, two output-changing ones refuted |
| hand-off views | `make views_check`, `make views_check_damaged` | views agree with the final layout and the sign-off's port figures |

The block is flat, with one level, so flat timing across a hierarchy does not apply to it.

`make signoff` builds everything from a clean checkout to the GDS, runs the own checks on the final
layout (`make final_checks`) and then `signoff run signoff/lauter.toml`. It takes about three hours
at 8 threads and runs outside CI.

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

`THREADS` (8 by default) pins the thread count, so runs repeat exactly. Each stage reruns only when
the content of its inputs changes.

## Open items

- Not signed off. Run 7's whole sign-off fails hold (-16.6 ps at FF) and electrical (67 slew pins, 5
  ports without a buffer), listed in signoff/pending. The closure flow fixes the slew and the port
  buffers before routing (run 11: no slew violation at global route, 473 port buffers kept, the
  floorplan check fails on a port that meets logic), but no sign-off has run on its layout yet.
- Run 11's detailed route ended with 37 markers after 12 iterations (run 7: 0), and its extracted
  routes lost 14 ps of setup and 17.8 ps of hold at FF against global route (-20.9 ps and -6.7 ps).
  The threshold swaps of the ECO stage met setup (+5.8 ps), and two hold buffers sent it into an
  ECO route of the whole die, which was in its tenth iteration with 18 markers when this was
  written. The cause of the larger routed shift has not been read from the paths.
- Any new cell after routing costs a detailed route of the whole die: the router has no mode that
  routes a list of nets, and an ECO route trial on run 7 (114 cells) left 823 markers after three
  iterations of 10 to 20 minutes. The flow therefore has to reach the router with hold met with
  margin.
- The clk tree's register arrivals spread from 256 to 323 ps at SS. The spread lies between the
  leaves' inputs, not inside the leaves (at most 8.6 ps) and not between gated and free registers
  as a whole.
- The five SRAMs are fakeram_256x64 abstracts with a typical-only timing view and an empty layout,
  so every SRAM timing, power and IR figure is an estimate, and the chip must supply real SRAMs.
- The sign-off still counts the two proved mutants (93, 106) as survivors, since it reads no
  outside proof; the control bar (14 of 20) is met.
- The hand-off views and their read-back were built and checked on run 7's final layout only, and
  no release 1.0 has been tagged, since no run has signed off.
