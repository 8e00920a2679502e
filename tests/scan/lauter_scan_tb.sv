// ----------------------------------------------------------------------------
// lauter_scan_tb.sv
// Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lauter_scan_tb;

    localparam int  CHAINS       = 16;
    localparam int  MAX_WORDS    = 16384;
    localparam real CLK_HALF_NS  = 5.0;
    localparam real START_NS     = 20.0;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         axil_clk;
    logic         axil_rst_n;

    logic [127:0] s_axis_smp_tdata;
    logic [4:0]   s_axis_smp_tuser;
    logic         s_axis_smp_tvalid;
    logic         s_axis_smp_tlast;
    logic         s_axis_smp_tready;

    logic [159:0] m_axis_sum_tdata;
    logic         m_axis_sum_tvalid;
    logic         m_axis_sum_tlast;

    logic [63:0]  s_axis_tap_tdata;
    logic         s_axis_tap_tvalid;
    logic         s_axis_tap_tlast;
    logic         s_axis_tap_tready;

    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready;

    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    lauter dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .axil_clk          (axil_clk),
        .axil_rst_n        (axil_rst_n),
        .s_axis_smp_tdata  (s_axis_smp_tdata),
        .s_axis_smp_tuser  (s_axis_smp_tuser),
        .s_axis_smp_tvalid (s_axis_smp_tvalid),
        .s_axis_smp_tlast  (s_axis_smp_tlast),
        .s_axis_smp_tready (s_axis_smp_tready),
        .m_axis_sum_tdata  (m_axis_sum_tdata),
        .m_axis_sum_tvalid (m_axis_sum_tvalid),
        .m_axis_sum_tlast  (m_axis_sum_tlast),
        .s_axis_tap_tdata  (s_axis_tap_tdata),
        .s_axis_tap_tvalid (s_axis_tap_tvalid),
        .s_axis_tap_tlast  (s_axis_tap_tlast),
        .s_axis_tap_tready (s_axis_tap_tready),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift plan
    // ------------------------------------------------------------------------

    // Word k of the pattern holds the bit that every chain takes at its own
    // shift k, so one file serves chains on either clock.
    logic [CHAINS-1:0] pattern [MAX_WORDS];
    logic [31:0]       shifts  [CHAINS];
    logic [CHAINS-1:0] on_axil;
    int                words;
    logic              shifting = 1'b0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // axil_clk runs at half rate, its rising edges on those of clk.
    initial begin
        clk = 1'b0;
        axil_clk = 1'b0;
        #(START_NS);
        forever begin
            #(CLK_HALF_NS);
            clk = 1'b1;
            axil_clk = ~axil_clk;
            #(CLK_HALF_NS);
            clk = 1'b0;
        end
    end

    int core_edges = 0;
    int axil_edges = 0;

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge axil_clk) axil_edges <= axil_edges + 1;

    // ------------------------------------------------------------------------
    // Chains
    // ------------------------------------------------------------------------

    // Each chain is strobed and driven on the falling edge of its own clock,
    // half a period clear of the rising edge that shifts it. The strobe
    // after rising edge k is logged as shift k.
    int shifted [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire shift_clock = on_axil[chain] ? axil_clk : clk;

        initial shifted[chain] = 0;

        always @(negedge shift_clock) begin
            if (shifting && shifted[chain] < shifts[chain]) begin
                shifted[chain] = shifted[chain] + 1;
                $display("OUT %0d %0d %b", chain, shifted[chain], scan_out[chain]);
                scan_in[chain] = pattern[shifted[chain]][chain];
            end
        end
    end

    function automatic logic all_shifted();
        for (int chain = 0; chain < CHAINS; chain++)
            if (shifted[chain] < shifts[chain])
                return 1'b0;
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Functional inputs and both resets are held low for the whole run.
    initial begin
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        scan_en = 1'b1;
        s_axis_smp_tdata = '0;
        s_axis_smp_tuser = '0;
        s_axis_smp_tvalid = 1'b0;
        s_axis_smp_tlast = 1'b0;
        s_axis_tap_tdata = '0;
        s_axis_tap_tvalid = 1'b0;
        s_axis_tap_tlast = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        // shift plan
        if (!$value$plusargs("words=%d", words) || !$value$plusargs("axil_chains=%h", on_axil)
            || words < 1 || words > MAX_WORDS) begin
            $display("SCAN SETUP FAIL (plusargs +words and +axil_chains are required)");
            $finish;
        end
        $readmemh("scan_shifts.hex", shifts);
        $readmemb("scan_pattern.bin", pattern, 0, words - 1);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(shifts[chain]) || shifts[chain] >= words) begin
                $display("SCAN SETUP FAIL (chain %0d: %0d shifts for %0d pattern words)", chain, shifts[chain], words);
                $finish;
            end
        end
        scan_in = pattern[0];

        // The clocks fall from unknown at time zero, which must not count as a shift.
        #(START_NS / 2.0);
        shifting = 1'b1;

        // shift until every chain has had its own count
        do
            @(negedge clk);
        while (!all_shifted());
        $display("EDGES clk %0d axil_clk %0d", core_edges, axil_edges);
        $display("SCAN DONE");
        $finish;
    end

endmodule
