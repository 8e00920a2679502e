==============================
Lauter-ULC Integration Notes
==============================

The lauter block is placed as a hard macro, once for each group of four antenna ports and four
layers. These notes give what the chip must provide and what it can rely on. Ports, streams and
registers are given in the interface specification, and budgets and clocking in the plan.

-------------
1 Views
-------------

``make views`` writes the hand-off views of the final layout into build/flow/views. They are
listed below.

.. table:: Hand-off views

   ======================  ==================================================================
   File                    Contents
   ======================  ==================================================================
   lauter.lef              abstract: outline, pins, obstructions on M1 to M9
   lauter_ss.lib           timing model at SS, 0.63 V, 100 C
   lauter_tt.lib           timing model at TT
   lauter_ff.lib           timing model at FF
   lauter.v                netlist of the final layout
   lauter.spef             parasitics extracted from the final layout
   lauter.gds              layout, SRAMs as empty cells
   lauter_func.sdc         constraints of the functional mode
   lauter_shift.sdc        constraints of the scan shift mode
   ======================  ==================================================================

Each timing model is written in a session with its own corner alone, with zero input transition and
zero clock source latency, so that the chip's drivers and clock arrivals are not counted twice.

-------------
2 Outline
-------------

The block is 191.16 by 127.44 um. Pins are on M4 (west and east edges) and M5 (north and south
edges). Signals use M1 to M7. M8 and M9 carry only the block's power mesh, and a chip route must
not cross the block on them except to join that mesh.

The five SRAMs of the block are fakeram_256x64 abstracts. Their GDS cells are empty, so the chip's
own SRAM layout must replace them before tape-out.

-------------
3 Power
-------------

VDD and VSS are pins on the M9 straps of the block (1.6 um wide, 21.6 um pitch, from 4.0 um). The
chip's M9 or bump layer joins every strap. The static IR drop limit of 2% per rail is shared
between the block and the chip, because the drops add. Fed over its M9 pins, the block's own drop
at 66.2 mW (TT, one sustained symbol) is 1.26% on VSS and 1.18% on VDD in the release run, which
leaves the chip 0.74% on each rail.

-------------
4 Clocks
-------------

The axil_clk input must be clk divided by two, with its rising edges on rising edges of clk. At the
block's pins, axil_clk must arrive between 0 and 60 ps after clk, at every corner. The block was
closed with that window as the source latency of axil_clk. The two trees of the block have equal
insertion delays within 30 ps, so the relation at the pins holds at the registers.

Port budgets count from the mean clock arrival at the block's registers, which the timing models
state as the clock pin's latency.

-------------
5 Resets
-------------

Each reset input is asynchronous and must stay low for at least 8 cycles of its clock. Either
reset can be asserted alone. The plan gives the edges at which transfers stop and restart.

-------------
6 Scan
-------------

Sixteen scan chains run from scan_in to scan_out, with scan_en high to shift. Fifteen chains are on
clk and one is on axil_clk. Each chain inverts when its number of flops is odd, because ASAP7 scan
flops have only an inverted output. scan_en must be low in functional mode. Shift was closed at
100 MHz on both clocks.
