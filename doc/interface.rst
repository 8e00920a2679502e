==================================
Lauter-ULC Interface Specification
==================================

-----------
1 Ports
-----------

All ports are listed below. Inputs on a clock are sampled at its rising edge. Budgets and edges are
given in the plan, section 10.

.. table:: Ports

   ======================  ====  =====  ==========  ======  ==============================================
   Port                    Dir   Width  Clock       Edge    Function
   ======================  ====  =====  ==========  ======  ==============================================
   clk                     in    1                  south   core clock, 1.125 GHz
   rst_n                   in    1      async       south   core reset, active low
   axil_clk                in    1                  north   register clock, clk divided by two
   axil_rst_n              in    1      async       north   register reset, active low
   s_axis_smp_tdata        in    128    clk         west    four port samples
   s_axis_smp_tuser        in    5      clk         west    bit 0 first subcarrier, bits 4:1 symbol number
   s_axis_smp_tvalid       in    1      clk         west    sample beat valid
   s_axis_smp_tlast        in    1      clk         west    last subcarrier of a symbol
   s_axis_smp_tready       out   1      clk         west    sample beat accepted when high with TVALID
   m_axis_sum_tdata        out   160    clk         east    four layer sums
   m_axis_sum_tvalid       out   1      clk         east    sum beat valid, one cycle per beat
   m_axis_sum_tlast        out   1      clk         east    sum of the last subcarrier of a symbol
   s_axis_tap_tdata        in    64     clk         north   tap record
   s_axis_tap_tvalid       in    1      clk         north   record valid
   s_axis_tap_tlast        in    1      clk         north   last record of a slot
   s_axis_tap_tready       out   1      clk         north   record accepted when high with TVALID
   s_axil_awaddr           in    12     axil_clk    north   write address
   s_axil_awvalid          in    1      axil_clk    north
   s_axil_awready          out   1      axil_clk    north
   s_axil_wdata            in    32     axil_clk    north   write data
   s_axil_wstrb            in    4      axil_clk    north   byte strobes
   s_axil_wvalid           in    1      axil_clk    north
   s_axil_wready           out   1      axil_clk    north
   s_axil_bresp            out   2      axil_clk    north   OKAY (00) or SLVERR (10)
   s_axil_bvalid           out   1      axil_clk    north
   s_axil_bready           in    1      axil_clk    north
   s_axil_araddr           in    12     axil_clk    north   read address
   s_axil_arvalid          in    1      axil_clk    north
   s_axil_arready          out   1      axil_clk    north
   s_axil_rdata            out   32     axil_clk    north   read data
   s_axil_rresp            out   2      axil_clk    north   OKAY (00) or SLVERR (10)
   s_axil_rvalid           out   1      axil_clk    north
   s_axil_rready           in    1      axil_clk    north
   scan_en                 in    1                  south   scan shift enable, 0 in functional mode
   scan_in                 in    16                 south   scan chain inputs
   scan_out                out   16                 south   scan chain outputs
   ======================  ====  =====  ==========  ======  ==============================================

-----------------
2 Sample stream
-----------------

The sample beat holds port p in bits 32p+31 to 32p of s_axis_smp_tdata, with the I part (16-bit two's
complement) in the lower half and the Q part in the upper half. TUSER bit 0 marks the first subcarrier
of a symbol, and TUSER bits 4:1 carry the number of that symbol within its tap slot (0 to 13). Bits
4:1 are read only on a beat with bit 0 set. TLAST marks the last subcarrier of a symbol.

TREADY is 1 when at least 12 cycles have passed since the last accepted beat, and at least 80 cycles
if that beat had TLAST. It depends on nothing else but the resets (plan, section 2.2). The outcome of
each beat is given by the framing table of the plan, section 6.2.

--------------
3 Sum stream
--------------

The sum beat holds layer l in bits 40l+39 to 40l of m_axis_sum_tdata, with the I part (20-bit two's
complement) in the lower half and the Q part in the upper half. There is no back-pressure. Each
accepted sample beat gives one sum beat, with TVALID high for one cycle, sampled by the receiver 16
cycles after the sample beat was accepted. TLAST is high on the sum beat of a beat that closed a
symbol at subcarrier N-1. Between beats TDATA holds no defined value.

--------------
4 Tap stream
--------------

A tap record is one 64-bit beat, with the fields below.

.. table:: Tap record

   =====  =============  ============================================
   Bits   Field          Format
   =====  =============  ============================================
   15:0   coefficient I  Q1.15
   31:16  coefficient Q  Q1.15
   39:32  delay          0 to 255 samples, the rotation table address
   41:40  port           0 to 3
   43:42  layer          0 to 3
   44     valid          0 for a padding record
   63:45  reserved       written as 0, ignored
   =====  =============  ============================================

A slot is 168 x LANES records (336 with two lanes): 14 symbols of LANES lanes of 12 entries, in that
order, with TLAST on the last. The framing rule of a slot is in the plan, section 5. TREADY leaves a
flop. It is 1 while the slot that the writer fills is empty and the core is out of reset, except in
the cycle after the slot's last record (168 x LANES - 1) is taken.

-----------------
5 Register map
-----------------

Addresses are byte addresses of 32-bit registers. Addresses not listed read as 0 and ignore writes,
with an OKAY response. Bits not listed read as 0 and ignore writes. Register writes change only the
bytes whose WSTRB bit is 1. The registers are listed below.

.. table:: Registers

   =======  ===========  ======  =============  =============================================
   Address  Name         Access  Reset          Fields
   =======  ===========  ======  =============  =============================================
   0x000    ID           RO      0x4C55_02nn    31:16 0x4C55, 15:8 version 2, 3:0 LANES
   0x004    SUBCARRIERS  RW      3276           11:0 subcarriers N of a symbol (0 means 4096)
   0x008    SHIFT        RW      0              4:0 output shift
   0x00C    STATUS       RW1C    0              sticky flags, below
   0x010    STATE        RO      see below      core state, below
   0x800    TABLE        RW      SRAM contents  rotation table window, below
   =======  ===========  ======  =============  =============================================

.. table:: STATUS flags

   ===  =============  ========================================================================
   Bit  Name           Set when
   ===  =============  ========================================================================
   0    OUTSIDE        a beat without TUSER is accepted with no symbol open
   1    EARLY_START    a beat with TUSER is accepted inside an open symbol
   2    SYMBOL_SKIP    a beat with TUSER finds its symbol not prepared
   3    LAST_MISMATCH  an accepted beat's TLAST differs from closing a symbol at subcarrier N-1
   4    TAP_FRAMING    a tap slot breaks the slot framing rule
   5    PAIR_ORDER     a valid record breaks the pair run rule and is not counted
   6    OUTPUT_CLIP    an I or Q value of any layer of a sum beat saturates to 20 bits
   7    WEIGHT_CLIP    a weight I or Q saturates to Q2.14 as either recursion lane writes it
   ===  =============  ========================================================================

Every weight write counts for WEIGHT_CLIP, including the running weight that a lane writes after each
counted tap of a pair (plan, section 4.2). A pair whose partial sum saturates therefore sets the flag
even when its final weight does not. A value exactly at a limit (0x7FFFF or 0x80000 for an output,
0x7FFF or 0x8000 for a weight) that needed no saturation does not set a flag.

A flag is set at a rising edge of clk and stays set until it is cleared. Writing 1 to a flag clears it
at the clk edge that follows the axil_clk edge at which BVALID rises, one clk cycle later. When a flag
is set at that same edge, the set wins and the flag stays set. A read returns the flags as they stand
before the axil_clk edge at which RVALID rises. The edges at which the two clipping flags are set are
given below, with n and P as in the plan, sections 4.5 and 4.2.

.. table:: Clipping flag timing

   ===========  ===================================================  ==================================
   Flag         Clipped value                                        Flag set at the end of cycle
   ===========  ===================================================  ==================================
   OUTPUT_CLIP  sum beat of the sample beat accepted at edge n       n+14, so set from edge n+15, the
                                                                     edge that raises m_axis_sum_tvalid
   WEIGHT_CLIP  weight of entry i written at the end of cycle P+i+3  P+i+4, one cycle after the write
   ===========  ===================================================  ==================================

A read therefore shows OUTPUT_CLIP when its RVALID rises at an axil_clk edge after edge n+15, and
WEIGHT_CLIP when RVALID rises after the end of cycle P+i+4. Release 1.0 (ID version 1) has neither
flag and reads STATUS bits 7:6 as 0.

.. table:: STATE fields

   ====  =============  ==========================================================
   Bits  Name           Meaning
   ====  =============  ==========================================================
   0     SLOT0_FULL     tap slot 0 is full
   1     SLOT1_FULL     tap slot 1 is full
   2     OPEN           a symbol is open
   3     PREPARED       a symbol is open, or prepared with its first weights ready
   7:4   SYMBOL         number of the prepared or open symbol, else of the last
                        load started (0 after a core reset)
   8     LOADER_SLOT    slot of the loader's position
   12:9  LOADER_SYMBOL  symbol of the loader's position
   16    CORE_RESET     the core domain is in reset
   ====  =============  ==========================================================

STATE reads 0x0001_0000 while the core is in reset. STATUS reads 0 while the core is in reset, and a
write to it is then ignored with an OKAY response.

The rotation table holds one step for each delay d. Its window gives each step two registers:

.. table:: Rotation table window

   ==========  ====================================================
   Address     Contents
   ==========  ====================================================
   0x800 + 8d  bits 19:0 step I of delay d, Q1.19 (bit 19 the sign)
   0x804 + 8d  bits 19:0 step Q of delay d, Q1.19
   ==========  ====================================================

Bits 31:20 of both read as 0. A write changes only the written bytes of the one part, and bits 31:20
of the data are ignored. A table access made while the core is in reset, or cut by a core reset, ends
with SLVERR, and a read then returns 0. The table is not cleared by either reset. The host must load
the table before the taps that use it.

----------------------
6 AXI4-Lite protocol
----------------------

The slave keeps to the AXI4-Lite protocol with one write and one read outstanding. AWREADY and WREADY
are independent, so AW and W may come in either order or together. BVALID follows once both have been
accepted and the write is made. ARREADY is high when no read is outstanding, and RVALID follows the
read. Every READY and VALID output leaves a flop. A register access is answered one axil_clk cycle
after it is taken: RVALID rises at the edge after the one that takes AR, and BVALID at the edge after
the one that takes the later of AW and W.

A table access also waits for the core side, where the loader goes first and holds the table for
12 x LANES + 3 cycles of clk in each load. Its RVALID or BVALID rises at most 36 x LANES + 24 cycles
of clk after the access is taken (96 with two lanes, 132 with three). This allows for three loads: a
write waits for at most one load before its read and one before its write-back, and an access taken
while one of the other kind is at the table waits for that access first. Every table access completes.

----------------
7 Resets
----------------

Each reset input is asynchronous and active low, and must be held low for at least 8 cycles of its
own clock with that clock running. The timing of READY at the ports around a reset is given in the
plan, section 2.2, and the outcome of each reset in its reset table.
