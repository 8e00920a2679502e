========================
Lauter-ULC Design Review
========================

-------------
1 Findings
-------------

The plan was reviewed twice before design work, each time by reviewers who had only the requirements
and the plan, and who worked concrete cases through it. The table below keeps each fault that held,
with its severity, the fix now in the specification, and the test or run that covers it. Run names
are those of the top-level testbench (``+test=NAME``). Rows R1 to R11 come from the first review and
S1 to S6 from the second. Rows V1 to V5 are faults that verification against the specification found
later in the slot handling. V1 to V4 changed the plan, sections 5, 6.2 and 6.3, and V5 was a fault of
the sequencer alone.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 9 34 17

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two beats taken one cycle apart after a symbol gap overwrote the combining lanes' weights.
     - serious
     - TREADY needs 12 cycles since the last accepted beat.
     - pacing
   * - R2
     - Padding records formed a pair (0, 0) and overwrote a weight. A layer absent from a new slot kept old weights.
     - serious
     - A record with valid 0 belongs to no pair. A buffer is cleared when the combining lanes copy it.
     - pairs
   * - R3
     - A slot stride of 504 put both slots in SRAM 1, so the writer and the loader met on one single-port SRAM.
     - serious
     - A slot stride of 512 puts slot 0 in SRAMs 0 and 1 and slot 1 in SRAMs 2 and 3.
     - workload
   * - R4
     - Three pairs of 8 taps could not be packed into two lanes.
     - serious
     - A run may cross from lane L into lane L+1. The part in lane L+1 is added exactly before rounding.
     - pairs, model tests
   * - R5
     - Two lanes wrote one weight file in the same cycle through one port.
     - minor
     - Each weight file has one write port for each lane.
     - pairs
   * - R6
     - A shift copied at the next symbol's start reached a subcarrier of the previous symbol still in flight.
     - minor
     - The shift is held with each buffer and travels with its subcarrier.
     - config
   * - R7
     - A reset during a handshake still completed it.
     - serious
     - READY and VALID drop from flops one edge before the synchronous reset acts.
     - reset_core, reset_axil, reset_both
   * - R8
     - A core reset in mid-symbol left the block out of step with the other instances for good.
     - serious
     - TUSER marks the first subcarrier. Beats outside an open symbol get zero sums at the fixed latency.
     - reset_core
   * - R9
     - Coefficients above magnitude one saturated the running value.
     - serious
     - The running value starts at c/2 and the pair sum is doubled before rounding.
     - corners, model tests
   * - R10
     - The offset between the clk and axil_clk pins had no budget.
     - serious
     - Closed with axil_clk 0 to 60 ps after clk, the axil_clk tree built to the clk insertion delay, and the window stated for the chip.
     - sign-off timing of both modes at SS, TT and FF with the window as early and late source latency, and the clock insertion check (release run)
   * - R11
     - The size table did not add up.
     - minor
     - Per-unit figures with both totals. LANES set from the first synthesis.
     - first synthesis run record
   * - S1
     - A lost beat made every later symbol use the previous symbol's taps, and a core reset rejoined at a wrong symbol.
     - serious
     - TUSER bits 4:1 carry the symbol number. A mismatch skips that symbol and loads the following one.
     - framing
   * - S2
     - Asynchronous reset assertion reached READY, VALID and the running logic untimed.
     - serious
     - Assertion is synchronized too. READY and VALID drop one edge before the logic resets, and each reset lasts at least 8 cycles.
     - reset_core, reset_axil, reset_both
   * - S3
     - A load copied a new N while the previous symbol was still open, so that symbol never closed.
     - serious
     - The last flag is held with each buffer, and a load follows only a close or an abandon.
     - config
   * - S4
     - TREADY depended on each instance's tap slots, so instances sharing a sample bus lost alignment.
     - serious
     - TREADY depends only on the accepted beats (12 cycles, 80 after TLAST). Without taps the beats get zero sums.
     - pacing
   * - S5
     - Zero-sum beats used up weight buffers, and an early close left old weights for the next symbol.
     - serious
     - Beats outside a symbol leave the buffers alone. An early close abandons the symbol and clears both buffers.
     - framing
   * - S6
     - A core reset in mid tap slot displaced the records of later slots.
     - serious
     - A slot is full only with TLAST on its last record. Otherwise TAP_FRAMING is set, records are discarded up to TLAST and the slot restarts.
     - framing, reset_core
   * - V1
     - A start of symbol 13 during the load of symbol 13 moved the loader across a second slot boundary and emptied the next slot.
     - serious
     - An abandon's position is formed at its beat from the position that the running load leaves. One symbol 13 crosses one boundary.
     - abandons, framing
   * - V2
     - A second abandon replaced a pending abandon of symbol 13, so its slot move was lost.
     - serious
     - Pending abandons take effect in order, each slot move once.
     - abandons, sequencer unit bench
   * - V3
     - A slot not full when its period's symbol 13 was abandoned was filled late and used a period later.
     - serious
     - The writer drops one completed slot for each period that the loader left without its slot, and the host sends every slot in order.
     - abandons, tap writer unit bench
   * - V4
     - A second beat naming symbol 13 in one slot period, after the opening of symbol 13 or behind another pending abandon, moved the loader across a second slot boundary.
     - serious
     - Beats that name 13 or more belong to the period of the symbol 13 that moved the loader, until a symbol of the new slot loads or a beat names a symbol below 13.
     - abandons, sequencer unit bench
   * - V5
     - After an abandon of a period's symbol 13, a beat naming 13 during the load of the new slot's symbol 0 moved the loader across a second slot boundary and emptied the new slot.
     - serious
     - The period's mark holds while that load runs, so such a beat leaves the loader at symbol 0 of the new slot.
     - abandons
