========================
Lauter-ULC Design Review
========================

-------------
1 Findings
-------------

The plan was reviewed twice before design work, each time by reviewers who had only the requirements
and the plan, and who worked concrete cases through it. The table below keeps each fault that held,
with its severity, the fix now in the specification, and the test or run that covers it. Run names
are those of the top-level testbench (``+test=NAME``).

.. table:: Review findings

   ====  =====================================================  ========  ======================================================  ==========================
   Ref   Failing case                                           Severity  Fix                                                     Covered by
   ====  =====================================================  ========  ======================================================  ==========================
   R1    Two beats taken one cycle apart after a symbol gap     serious   TREADY needs 12 cycles since the last accepted beat     @R1@
         overwrite the combining lanes' weights.
   R2    Padding records formed a pair (0, 0) and overwrote a   serious   A record with valid 0 belongs to no pair. A buffer is   @R2@
         weight. A layer absent from a new slot kept old        cleared when the combining lanes copy it.
         weights.
   R3    A slot stride of 504 put both slots in SRAM 1, so      serious   Slot stride of 512: slot 0 in SRAMs 0 and 1, slot 1    @R3@
         writer and loader met on one single-port SRAM.                   in SRAMs 2 and 3.
   R4    Three pairs of 8 taps could not be packed into two     serious   A run may cross from lane L into lane L+1. The part in  @R4@
         lanes.                                                           lane L+1 is added exactly before rounding.
   R5    Two lanes wrote one weight file in the same cycle      minor     One write port for each lane in each weight file.      @R5@
         through one port.
   R6    A shift copied at the next symbol's start reached a    minor     Shift, first and last flags are held with each         @R6@
         subcarrier of the previous symbol still in flight.               buffer and travel with the subcarrier.
   R7    A reset during a handshake still completed it.         serious   READY and VALID drop from flops one edge before the    @R7@
                                                                          synchronous reset acts.
   R8    A core reset in mid-symbol left the block out of step  serious   TUSER marks the first subcarrier. Beats outside an     @R8@
         with the other instances for good.                               open symbol get zero sums at the fixed latency.
   R9    Coefficients above magnitude one saturated the         serious   Running value starts at c/2, the pair sum is doubled   @R9@
         running value.                                                   before rounding.
   R10   The offset between the clk and axil_clk pins had no    serious   Closed with axil_clk 0 to 60 ps after clk, tree built  timing at both window ends
         budget.                                                          to the clk insertion delay, window in the notes.       (sign-off, both modes)
   R11   The size table did not add up.                         minor     Per-unit figures with both totals. LANES set from the  first synthesis run record
                                                                          first synthesis.
   S1    A lost beat made every later symbol use the previous   serious   TUSER bits 4:1 carry the symbol number. A mismatch      @S1@
         symbol's taps. A core reset rejoined at a wrong                  skips that symbol and loads the following one.
         symbol.
   S2    Asynchronous reset assertion reached READY, VALID and  serious   Assertion is synchronized too. READY and VALID drop    @S2@
         running logic untimed.                                           one edge before the logic resets (8-cycle minimum).
   S3    A reload copied a new N while the previous symbol was  serious   The last flag is held with each buffer. Loads happen   @S3@
         still open, so it never closed.                                  only after a symbol closes or is abandoned.
   S4    TREADY depended on each instance's tap slots, so       serious   TREADY depends only on the accepted beats (12 cycles,  @S4@
         instances sharing a sample bus lost alignment.                   80 after TLAST). Without taps the beats get zero sums.
   S5    Zero-sum beats used up buffers, and an early close     serious   Beats outside a symbol leave the buffers alone. An      @S5@
         left old weights for the next symbol.                            early close abandons the symbol and clears both
                                                                          buffers.
   S6    A core reset in mid tap slot displaced later slots.    serious   A slot is full only with TLAST on its last record.     @S6@
                                                                          Otherwise TAP_FRAMING, discard to TLAST, restart.
   ====  =====================================================  ========  ======================================================  ==========================
