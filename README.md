# Lauter-ULC

Lauter-ULC is the uplink weight expander and combiner of a 32-antenna massive-MIMO radio unit,
built as an ASAP7 hard macro (`lauter`) for 1.125 GHz. It turns sparse delay-domain channel taps
into per-subcarrier combining weights with two recursion lanes, and applies them to one group of
four antenna ports in two combining lanes, giving the partial sums of four layers. One subcarrier
is accepted and one sum beat produced every 12 cycles. The routed block holds 63,661 cells and five
256x64 SRAMs (four for tap records, one for the rotation table).

![Routed layout, signal metals M2 to M7](runs/routed_layout.png)

The design is **not signed off**. The release run of the frozen RTL (run 7, built by the Makefile
from synthesis at 8 threads) is routed, filled and streamed, and the whole sign-off has reported on
it in both modes. It ends SIGNOFF OPEN: the checks that still fail are listed in
[signoff/pending](signoff/pending) with their figures, and under Open items below. The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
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
| Read span, file bit to operand | at most 35 um | 6.43 um on the final layout | run 7, `make span_final` |
| Size | about 50,000 cells | 59,538 synthesized, 63,661 placed on the final layout | run 7 |
| Coverage | 90% of lines and branches | 99.05% of lines, 98.31% of branches | run 7, sign-off |
| Mutants | sign-off bars | 30 of 30, control 18 of 20 caught | run 7, sign-off |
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

- Not signed off. The whole sign-off of run 7 passes every check except hold and electrical, which
  are listed in signoff/pending with their figures. Both need cells added after routing, and the
  ECO stage cannot yet route new cells: its incremental detailed route of 460 hold buffers rose
  past 745,000 markers in the first iteration and was stopped (record Run 7: release run). The ECO
  stage therefore only swaps threshold flavours, which keep every wire. A trial with 9 hold buffers
  ended its first router iteration with 832 markers after 14.5 minutes; the later iterations were
  not run.
- Timing repair removed the input buffers of five ports (s_axis_smp_tdata[10], [43], [46],
  s_axis_smp_tvalid, s_axis_tap_tvalid). The repairs should keep port buffers.
- The clk tree's register arrivals spread over about 64 ps at SS, so the worst setup path had
  70 ps of skew against it at global route. A trial with tighter leaf clusters did not narrow the
  spread.
- The five SRAMs are fakeram_256x64 abstracts with a typical-only timing view and an empty layout,
  so every SRAM timing, power and IR figure is an estimate, and the chip must supply real SRAMs.
- Two drawn mutants survive and are argued to change no port: register file, table part register
  loaded on every edge; tap loader, an extra bit in the first record select. Both rest on reasoning
  only.
- The read span report finds 2,672 read paths on the final layout and 3,112 on the placed one, and
  the difference has not been traced.
- Run 7 was made with `make gds` and then the sign-off and `make final_checks` side by side, which
  is what `make signoff` runs one after the other. The hand-off views (`make views`) were written
  from run 7's final layout after the sign-off, and nothing has read them back yet.
