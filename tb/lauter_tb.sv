// ----------------------------------------------------------------------------
// lauter_tb.sv
// Self-checking top-level testbench of lauter
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Case files are read from the folder of the run unless the build names another
`ifndef CASE_FOLDER
`define CASE_FOLDER "tests/cases/"
`endif

module lauter_tb;

    // ------------------------------------------------------------------------
    // Script operations
    // ------------------------------------------------------------------------

    localparam int OP_END          = 8'h00;
    localparam int OP_WAIT         = 8'h01;
    localparam int OP_PLAY         = 8'h02;
    localparam int OP_WAIT_ACCEPT  = 8'h03;
    localparam int OP_WAIT_DONE    = 8'h04;
    localparam int OP_TAPS         = 8'h05;
    localparam int OP_WAIT_TAPS    = 8'h06;
    localparam int OP_WRITE        = 8'h07;
    localparam int OP_READ         = 8'h08;
    localparam int OP_POLL         = 8'h09;
    localparam int OP_RESET        = 8'h0A;
    localparam int OP_SWEEP        = 8'h0B;
    localparam int OP_FIGURES      = 8'h0C;
    localparam int OP_NOTE         = 8'h0D;
    localparam int OP_WAIT_SPACING = 8'h0E;
    localparam int OP_SET_EDGE     = 8'h0F;
    localparam int OP_CLEAR_EDGE   = 8'h10;
    localparam int OP_EDGE_SEEN    = 8'h11;

    localparam int SWEEP_SAMPLE    = 1;
    localparam int SWEEP_TAP       = 2;
    localparam int SWEEP_TABLE     = 3;
    localparam int SWEEP_AXIL      = 4;
    localparam int SWEEP_IN_RESET  = 5;

    localparam int RESET_CORE      = 1;
    localparam int RESET_AXIL      = 2;
    localparam int RESET_BOTH      = 3;

    localparam int SCRIPT_DEPTH    = 16384;
    localparam int BEAT_DEPTH      = 20000;
    localparam int TAP_DEPTH       = 8192;

    localparam int LATENCY         = 16;
    localparam int BEAT_GAP        = 12;
    localparam int SYMBOL_GAP      = 80;

    localparam logic [1:0] OKAY    = 2'b00;
    localparam logic [1:0] SLVERR  = 2'b10;

    localparam logic [11:0] STATUS      = 12'h00C;
    localparam logic [7:0]  OUTPUT_CLIP = 8'h40;
    localparam logic [7:0]  WEIGHT_CLIP = 8'h80;

    // ------------------------------------------------------------------------
    // Ports of the design
    // ------------------------------------------------------------------------

    logic         clk         = 1'b0;
    logic         axil_clk    = 1'b0;
    logic         rst_n       = 1'b0;
    logic         axil_rst_n  = 1'b0;

    logic [127:0] s_axis_smp_tdata  = '0;
    logic [4:0]   s_axis_smp_tuser  = '0;
    logic         s_axis_smp_tvalid = 1'b0;
    logic         s_axis_smp_tlast  = 1'b0;
    logic         s_axis_smp_tready;

    logic [159:0] m_axis_sum_tdata;
    logic         m_axis_sum_tvalid;
    logic         m_axis_sum_tlast;

    logic [63:0]  s_axis_tap_tdata  = '0;
    logic         s_axis_tap_tvalid = 1'b0;
    logic         s_axis_tap_tlast  = 1'b0;
    logic         s_axis_tap_tready;

    logic [11:0]  s_axil_awaddr  = '0;
    logic         s_axil_awvalid = 1'b0;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata   = '0;
    logic [3:0]   s_axil_wstrb   = '0;
    logic         s_axil_wvalid  = 1'b0;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready  = 1'b0;
    logic [11:0]  s_axil_araddr  = '0;
    logic         s_axil_arvalid = 1'b0;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready  = 1'b0;

    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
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
    // Clocks and edge counters
    // ------------------------------------------------------------------------

    // Edge numbers and reset edge counts are updated before the clock rises,
    // so every process triggered by the edge sees the same values.
    longint cycle      = 0;
    longint axil_cycle = 0;
    int     core_low   = 0;
    int     core_high  = 0;
    int     axil_low   = 0;
    int     axil_high  = 0;
    longint core_rise  = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("axil_skew_ns=%f", skew_ns));
        forever begin
            #(period_ns / 2.0);
            cycle++;
            core_low  = rst_n ? 0 : core_low + 1;
            if (rst_n && core_high == 0)
                core_rise = cycle;
            core_high = rst_n ? ((core_high < 1000000) ? core_high + 1 : core_high) : 0;
            if (!axil_clk) begin
                axil_cycle++;
                axil_low  = axil_rst_n ? 0 : axil_low + 1;
                axil_high = axil_rst_n ? ((axil_high < 1000000) ? axil_high + 1 : axil_high) : 0;
            end
            clk = 1'b1;
            if (skew_ns > 0.0)
                axil_clk <= #(skew_ns) ~axil_clk;
            else
                axil_clk = ~axil_clk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Run settings and case files
    // ------------------------------------------------------------------------

    string        test       = "workload";
    int           seed       = 1;
    real          period_ns  = 0.8888;
    real          skew_ns    = 0.0;
    longint       watchdog   = 400000;
    int           errors     = 0;
    int           max_errors = 20;
    int unsigned  random_state;

    logic [127:0] script [SCRIPT_DEPTH];
    logic [223:0] beats  [BEAT_DEPTH];
    logic [64:0]  taps   [TAP_DEPTH];

    function automatic int unsigned random_below(int unsigned limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return (limit == 0) ? 0 : random_state % limit;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= max_errors) begin
            $display("too many errors");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // outputs held low from edge 4 of a reset to edge 4 after its release
    function automatic bit core_quiet();
        return (!rst_n && core_low >= 4) || (rst_n && core_high <= 4);
    endfunction

    function automatic bit axil_quiet();
        return (!axil_rst_n && axil_low >= 4) || (axil_rst_n && axil_high <= 4);
    endfunction

    // in-flight window of a core reset, edges 1 to 3
    function automatic bit core_cut();
        return !rst_n && core_low >= 1 && core_low <= 3;
    endfunction

    // ------------------------------------------------------------------------
    // Sample data
    // ------------------------------------------------------------------------

    function automatic logic [31:0] mix32(logic [31:0] value);
        value = value ^ (value >> 16);
        value = value * 32'h85EB_CA6B;
        value = value ^ (value >> 13);
        value = value * 32'hC2B2_AE35;
        value = value ^ (value >> 16);
        return value;
    endfunction

    function automatic logic [15:0] sample_part(logic [15:0] word, int mode);
        if (mode == 15)
            return word[0] ? 16'sh7FFF : 16'sh8000;
        return 16'($signed(word) >>> mode);
    endfunction

    function automatic logic [127:0] beat_data(logic [31:0] key, int mode);
        logic [127:0] data;
        logic [31:0]  word;
        for (int port = 0; port < 4; port++) begin
            word = mix32(key * 4 + port);
            data[32*port +: 16]      = sample_part(word[15:0], mode);
            data[32*port + 16 +: 16] = sample_part(word[31:16], mode);
        end
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // Sample source
    // ------------------------------------------------------------------------

    int     play_index     = 0;
    int     play_limit     = 0;
    int     play_idle      = 0;
    bit     smp_presented  = 0;
    longint accept_cycle   [BEAT_DEPTH];
    int     accepted_beats = 0;
    int     discarded      = 0;
    int     lost           = 0;
    int     summed         = 0;
    int     expect_index   [$];

    // pacing reference
    longint last_accept      = -1;
    longint first_after_rise = -1;
    bit     last_had_tlast   = 0;
    bit     pacing_known     = 0;
    int     spacing_checks   = 0;

    // figures
    longint subcarrier_total = 0;
    longint subcarrier_count = 0;
    longint first_starts     [$];
    realtime first_start_ns  [$];

    always @(posedge clk) begin : sample_source
        bit          accepted;
        bit          ready_expected;
        logic [63:0] control;
        accepted = s_axis_smp_tvalid && s_axis_smp_tready;

        // exact TREADY pacing outside reset windows
        if (!rst_n || core_high <= 4) begin
            if (core_low == 1)
                pacing_known = 0;
        end else begin
            ready_expected = !pacing_known || (cycle - last_accept >= (last_had_tlast ? SYMBOL_GAP : BEAT_GAP));
            if (s_axis_smp_tready !== ready_expected)
                fail($sformatf("s_axis_smp_tready %b, expected %b (%0d cycles after the last accept)",
                               s_axis_smp_tready, ready_expected, cycle - last_accept));
        end

        if (accepted) begin
            control = beats[play_index][63:0];
            accept_cycle[play_index] = cycle;
            if (core_cut())
                discarded++;
            else begin
                if (pacing_known) begin
                    spacing_checks++;
                    if (cycle - last_accept < (last_had_tlast ? SYMBOL_GAP : BEAT_GAP))
                        fail($sformatf("beat %0d accepted %0d cycles after the previous one (tlast %0d)",
                                       play_index, cycle - last_accept, last_had_tlast));
                    else if (!control[16] && !last_had_tlast && accepted_beats > 0) begin
                        subcarrier_total += cycle - last_accept;
                        subcarrier_count++;
                    end
                end
                if (control[16]) begin
                    first_starts.push_back(cycle);
                    first_start_ns.push_back($realtime);
                end
                accepted_beats++;
                expect_index.push_back(play_index);
                last_accept    = cycle;
                if (rst_n && core_rise > 0 && cycle >= core_rise && first_after_rise < core_rise)
                    first_after_rise = cycle;
                last_had_tlast = control[21];
                pacing_known   = 1;
            end
            play_index++;
            play_idle = 0;
            smp_presented = 0;
            s_axis_smp_tvalid <= 1'b0;
        end else
            play_idle++;
        if (!smp_presented && play_index < play_limit && play_idle >= int'(beats[play_index][15:0])) begin
            control = beats[play_index][63:0];
            s_axis_smp_tdata  <= beat_data(control[63:32], int'(control[25:22]));
            s_axis_smp_tuser  <= control[20:16];
            s_axis_smp_tlast  <= control[21];
            s_axis_smp_tvalid <= 1'b1;
            smp_presented = 1;
        end
    end

    // ------------------------------------------------------------------------
    // Sum monitor
    // ------------------------------------------------------------------------

    longint latency_seen = -1;

    always @(posedge clk) begin : sum_monitor
        int           index;
        longint       due;
        logic [223:0] line;
        if (core_low == 1) begin
            lost += expect_index.size();
            expect_index.delete();
        end
        if (!core_cut()) begin
            due = -1;
            if (expect_index.size() > 0) begin
                index = expect_index[0];
                due = accept_cycle[index] + LATENCY;
                if (due < cycle) begin
                    fail($sformatf("sum of beat %0d missing at cycle %0d", index, due));
                    void'(expect_index.pop_front());
                    due = -1;
                end
            end
            if (due == cycle) begin
                line = beats[index];
                void'(expect_index.pop_front());
                if (m_axis_sum_tvalid !== 1'b1)
                    fail($sformatf("sum of beat %0d (accepted at %0d) not valid at cycle %0d",
                                   index, accept_cycle[index], cycle));
                else begin
                    summed++;
                    latency_seen = cycle - accept_cycle[index];
                    if (!line[27] && m_axis_sum_tdata !== line[223:64])
                        fail($sformatf("sum of beat %0d: got %h, expected %h", index,
                                       m_axis_sum_tdata, line[223:64]));
                    if (m_axis_sum_tlast !== line[26])
                        fail($sformatf("sum of beat %0d: tlast %b, expected %b", index,
                                       m_axis_sum_tlast, line[26]));
                end
            end else if (m_axis_sum_tvalid !== 1'b0)
                fail($sformatf("unexpected sum beat (next expected at %0d)", due));
        end
    end

    // ------------------------------------------------------------------------
    // Tap source
    // ------------------------------------------------------------------------

    int     tap_index            = 0;
    int     tap_end              = 0;
    int     tap_gap              = 0;
    int     tap_idle             = 0;
    int     tap_accepted         = 0;
    longint tap_accept_cycle     = 0;
    longint tap_first_after_rise = -1;
    bit     tap_presented        = 0;

    always @(posedge clk) begin : tap_source
        if (s_axis_tap_tvalid && s_axis_tap_tready) begin
            tap_index++;
            tap_accepted++;
            tap_accept_cycle = cycle;
            if (rst_n && core_rise > 0 && cycle >= core_rise && tap_first_after_rise < core_rise)
                tap_first_after_rise = cycle;
            tap_idle = 0;
            tap_presented = 0;
            s_axis_tap_tvalid <= 1'b0;
        end else
            tap_idle++;
        if (!tap_presented && tap_index < tap_end && tap_idle >= tap_gap) begin
            s_axis_tap_tdata  <= taps[tap_index][63:0];
            s_axis_tap_tlast  <= taps[tap_index][64];
            s_axis_tap_tvalid <= 1'b1;
            tap_presented = 1;
        end
    end

    // ------------------------------------------------------------------------
    // Reset windows on every port
    // ------------------------------------------------------------------------

    always @(posedge clk) begin : core_ports
        if (core_quiet()) begin
            if (s_axis_smp_tready !== 1'b0)
                fail($sformatf("s_axis_smp_tready high in core reset (low %0d, high %0d)", core_low, core_high));
            if (s_axis_tap_tready !== 1'b0)
                fail($sformatf("s_axis_tap_tready high in core reset (low %0d, high %0d)", core_low, core_high));
            if (m_axis_sum_tvalid !== 1'b0)
                fail($sformatf("m_axis_sum_tvalid high in core reset (low %0d, high %0d)", core_low, core_high));
        end
    end

    bit trace_axil = 0;

    always @(posedge axil_clk) begin : axil_ports
        if (trace_axil && (s_axil_awvalid || s_axil_wvalid || s_axil_bvalid || s_axil_arvalid || s_axil_rvalid))
            $display("axil %0d: aw %b%b %h w %b%b %h/%h b %b%b %b ar %b%b %h r %b%b %h %b", axil_cycle,
                     s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready, s_axil_wdata,
                     s_axil_wstrb, s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready,
                     s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp);
        if (axil_quiet()) begin
            if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
                fail($sformatf("AXI4-Lite ready or valid high in reset (low %0d, high %0d): aw %b w %b b %b ar %b r %b",
                               axil_low, axil_high, s_axil_awready, s_axil_wready, s_axil_bvalid,
                               s_axil_arready, s_axil_rvalid));
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    // Set while an axil reset is pending so that a master task drops its
    // transaction instead of waiting for a response that the reset removed.
    bit axil_abort = 0;

    // A plain non-blocking assignment in a task becomes a blocking one in
    // the simulator and races the design's sampling of the same edge, so
    // the master drives its outputs a little after the edge instead.
    real hold_ns = 0.05;

    // Edges at which RVALID and BVALID last rose, and the first axil_clk
    // edge of the master's last access.
    longint      rvalid_rise   = -1;
    longint      bvalid_rise   = -1;
    longint      access_start  = -1;
    int          read_latency  = 2;
    int          write_latency = 4;

    always @(posedge s_axil_rvalid) rvalid_rise = cycle;
    always @(posedge s_axil_bvalid) bvalid_rise = cycle;

    logic        seen_awready;
    logic        seen_wready;
    logic        seen_bvalid;
    logic [1:0]  seen_bresp;
    logic        seen_arready;
    logic        seen_rvalid;
    logic [31:0] seen_rdata;
    logic [1:0]  seen_rresp;

    task automatic axil_tick();
        @(posedge axil_clk);
        seen_awready = s_axil_awready;
        seen_wready  = s_axil_wready;
        seen_bvalid  = s_axil_bvalid;
        seen_bresp   = s_axil_bresp;
        seen_arready = s_axil_arready;
        seen_rvalid  = s_axil_rvalid;
        seen_rdata   = s_axil_rdata;
        seen_rresp   = s_axil_rresp;
        #(hold_ns);
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, output logic [1:0] response, output bit done);
        bit aw_done = 0;
        bit w_done  = 0;
        bit aw_fire;
        bit w_fire;
        int waited  = 0;
        done = 0;
        response = 2'bxx;
        axil_tick();
        access_start  = cycle;
        s_axil_awaddr = address;
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
        if (order != 2)
            s_axil_awvalid = 1'b1;
        if (order != 1)
            s_axil_wvalid = 1'b1;
        while (!(aw_done && w_done)) begin
            axil_tick();
            aw_fire = s_axil_awvalid && seen_awready;
            w_fire  = s_axil_wvalid && seen_wready;
            if (aw_fire) begin
                aw_done = 1;
                s_axil_awvalid = 1'b0;
                if (order == 1)
                    s_axil_wvalid = 1'b1;
            end
            if (w_fire) begin
                w_done = 1;
                s_axil_wvalid = 1'b0;
                if (order == 2)
                    s_axil_awvalid = 1'b1;
            end
            waited++;
            if (axil_abort || waited > 400) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid  = 1'b0;
                if (!axil_abort)
                    fail($sformatf("write to %h not accepted", address));
                return;
            end
        end
        s_axil_bready = 1'b1;
        waited = 0;
        do begin
            axil_tick();
            waited++;
            if (axil_abort || waited > 400) begin
                s_axil_bready = 1'b0;
                if (!axil_abort)
                    fail($sformatf("no write response from %h", address));
                return;
            end
        end while (!seen_bvalid);
        response = seen_bresp;
        s_axil_bready = 1'b0;
        write_latency = int'(bvalid_rise - access_start);
        done = 1;
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit done);
        int waited = 0;
        done = 0;
        data = 'x;
        response = 2'bxx;
        axil_tick();
        access_start   = cycle;
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        do begin
            axil_tick();
            waited++;
            if (axil_abort || waited > 400) begin
                s_axil_arvalid = 1'b0;
                if (!axil_abort)
                    fail($sformatf("read of %h not accepted", address));
                return;
            end
        end while (!seen_arready);
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b1;
        waited = 0;
        do begin
            axil_tick();
            waited++;
            if (axil_abort || waited > 400) begin
                s_axil_rready = 1'b0;
                if (!axil_abort)
                    fail($sformatf("no read data from %h", address));
                return;
            end
        end while (!seen_rvalid);
        data = seen_rdata;
        response = seen_rresp;
        s_axil_rready = 1'b0;
        read_latency = int'(rvalid_rise - access_start);
        done = 1;
    endtask

    task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int order, input logic [1:0] expected);
        logic [1:0] response;
        bit         done;
        axil_write(address, data, strobe, order, response, done);
        if (done && response !== expected)
            fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        bit          done;
        axil_read(address, data, response, done);
        if (done && (response !== expected_response || (data & mask) !== (expected & mask)))
            fail($sformatf("read %h: %h (%b), expected %h mask %h (%b)", address, data, response,
                           expected, mask, expected_response));
    endtask

    task automatic poll(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                        input int limit);
        logic [31:0] data;
        logic [1:0]  response;
        bit          done;
        for (int attempt = 0; attempt < limit; attempt++) begin
            axil_read(address, data, response, done);
            if (done && response === OKAY && (data & mask) === (value & mask))
                return;
        end
        fail($sformatf("poll of %h: %h, expected %h mask %h", address, data, value, mask));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The input falls and rises part way into a cycle, never on an edge.
    task automatic reset_pulse(input int which, input int length);
        real offset;
        offset = period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0);
        @(posedge clk);
        #(offset);
        if (which & RESET_AXIL)
            axil_abort = 1;
        if (which & RESET_CORE)
            rst_n = 1'b0;
        if (which & RESET_AXIL)
            axil_rst_n = 1'b0;
        if (which == RESET_AXIL)
            repeat (2 * length) @(posedge clk);
        else
            repeat (length) @(posedge clk);
        if (which == RESET_BOTH)
            repeat (length) @(posedge clk);
        #(offset);
        if (which & RESET_CORE)
            rst_n = 1'b1;
        if (which & RESET_AXIL)
            axil_rst_n = 1'b1;
        axil_abort = 0;
    endtask

    // a core reset of exactly 8 cycles with its own length for RESET_BOTH
    task automatic both_reset_pulse();
        real offset;
        offset = period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0);
        axil_tick();
        #(offset);
        axil_abort = 1;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #(offset);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        #(offset);
        axil_rst_n = 1'b1;
        axil_abort = 0;
    endtask

    task automatic pulse(input int which);
        if (which == RESET_BOTH)
            both_reset_pulse();
        else
            reset_pulse(which, 8);
    endtask

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Reset sweeps
    // ------------------------------------------------------------------------

    // Core reset at each cycle of a sample handshake: the source holds
    // TVALID, the reset lands 0 to offsets-1 cycles after an accept.
    task automatic sweep_sample(input int which, input int offsets);
        int     start;
        longint rise;
        for (int offset = 0; offset < offsets; offset++) begin
            start = accepted_beats + discarded;
            while (accepted_beats + discarded == start)
                @(posedge clk);
            repeat (offset) @(posedge clk);
            pulse(which);
            while (!(rst_n && core_high >= 1))
                @(posedge clk);
            rise = core_rise;
            while (first_after_rise < rise && cycle < rise + 60)
                @(posedge clk);
            if (first_after_rise != rise + 4)
                fail($sformatf("first sample beat after the reset accepted at edge %0d, expected 5",
                               first_after_rise - rise + 1));
        end
    endtask

    // Core reset at each cycle of a tap record handshake, with records
    // flowing at full rate or waiting on a full slot.
    task automatic sweep_tap(input int which, input int offsets);
        int     start;
        longint rise;
        for (int offset = 0; offset < offsets; offset++) begin
            start = tap_accepted;
            while (tap_accepted == start && tap_index < tap_end)
                @(posedge clk);
            repeat (offset) @(posedge clk);
            pulse(which);
            while (!(rst_n && core_high >= 1))
                @(posedge clk);
            rise = core_rise;
            while (tap_first_after_rise < rise && cycle < rise + 60)
                @(posedge clk);
            if (tap_first_after_rise != rise + 4)
                fail($sformatf("first tap record after the reset accepted at edge %0d, expected 5",
                               tap_first_after_rise - rise + 1));
        end
    endtask

    // Reset at each cycle of a rotation table write and read. The word is
    // restored afterwards, and an access is made in the first cycle after
    // the reset ends.
    task automatic sweep_table(input int which, input int offsets, input logic [11:0] address,
                               input logic [31:0] original, input logic [31:0] changed);
        logic [31:0] data;
        logic [1:0]  response;
        bit          done;
        bit          read_done;
        logic [31:0] read_data;
        logic [1:0]  read_response;
        for (int offset = 0; offset < offsets; offset++) begin
            done = 0;
            fork
                axil_write(address, changed, 4'hF, 0, response, done);
                begin
                    repeat (offset) @(posedge clk);
                    if (which == RESET_BOTH)
                        both_reset_pulse();
                    else
                        reset_pulse(which, 8);
                end
            join
            if (done && response !== OKAY && response !== SLVERR)
                fail($sformatf("table write cut by a reset: response %b", response));
            if (done && which == RESET_AXIL && response !== OKAY)
                fail($sformatf("table write around an axil reset: response %b", response));
            // the first access may still meet the core in reset and end with SLVERR
            for (int attempt = 0; attempt < 3; attempt++) begin
                axil_read(address, data, response, done);
                if (done && response === OKAY)
                    break;
                if (done && (response !== SLVERR || data !== 32'h0))
                    fail($sformatf("table read after a reset: %h (%b)", data, response));
            end
            if (!done || response !== OKAY || ((data !== original) && (data !== changed)))
                fail($sformatf("table after a cut write (offset %0d): %h (%b), expected %h or %h",
                               offset, data, response, original, changed));
            write_check(address, original, 4'hF, 0, OKAY);
            fork
                axil_read(address, read_data, read_response, read_done);
                begin
                    repeat (offset) @(posedge clk);
                    if (which == RESET_BOTH)
                        both_reset_pulse();
                    else
                        reset_pulse(which, 8);
                end
            join
            if (read_done && !((read_response === OKAY && read_data === original)
                               || (read_response === SLVERR && read_data === 32'h0)))
                fail($sformatf("table read cut by a reset (offset %0d): %h (%b), expected %h", offset,
                               read_data, read_response, original));
            read_check(address, original, 32'hFFFF_FFFF, OKAY);
        end
    endtask

    // Axil reset at each cycle of the write and read handshakes, with BREADY
    // and RREADY raised two cycles late. A VALID that is still waiting when
    // the reset falls is held for up to 7 more cycles, to show that nothing
    // is taken after edge 3.
    task automatic sweep_axil(input int which, input int offsets);
        int hold;
        for (int offset = 0; offset < offsets; offset++) begin
            hold = 0;
            fork
                begin
                    axil_tick();
                    s_axil_awaddr  = 12'h008;
                    s_axil_wdata   = 32'h0000_0015;
                    s_axil_wstrb   = 4'hF;
                    s_axil_awvalid = 1'b1;
                    s_axil_wvalid  = 1'b1;
                    s_axil_araddr  = 12'h004;
                    s_axil_arvalid = 1'b1;
                    for (int edge_count = 1; hold <= offset % 7 + 1; edge_count++) begin
                        axil_tick();
                        if (s_axil_awvalid && seen_awready)
                            s_axil_awvalid = 1'b0;
                        if (s_axil_wvalid && seen_wready)
                            s_axil_wvalid = 1'b0;
                        if (s_axil_arvalid && seen_arready)
                            s_axil_arvalid = 1'b0;
                        if (seen_bvalid && s_axil_bready)
                            s_axil_bready = 1'b0;
                        else if (edge_count == 2)
                            s_axil_bready = 1'b1;
                        if (seen_rvalid && s_axil_rready)
                            s_axil_rready = 1'b0;
                        else if (edge_count == 2)
                            s_axil_rready = 1'b1;
                        if (!axil_rst_n)
                            hold++;
                    end
                    s_axil_awvalid = 1'b0;
                    s_axil_wvalid  = 1'b0;
                    s_axil_arvalid = 1'b0;
                    s_axil_bready  = 1'b0;
                    s_axil_rready  = 1'b0;
                end
                begin
                    repeat (offset) @(posedge clk);
                    if (which == RESET_BOTH)
                        both_reset_pulse();
                    else
                        reset_pulse(which, 8);
                end
            join
            first_read_check(12'h008, 32'h0, 1);
            read_check(12'h004, 32'd3276, 32'hFFFF_FFFF, OKAY);
        end
    endtask

    // A read offered in the first cycle after a reset input rises: ARVALID
    // is raised at once, between edges, and must not be taken before edge 5.
    task automatic first_read_check(input logic [11:0] address, input logic [31:0] expected,
                                    input bit after_axil_reset);
        longint rise;
        int     waited = 0;
        rise = axil_cycle + 1;
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        do begin
            axil_tick();
            waited++;
        end while (!seen_arready && waited < 400);
        s_axil_arvalid = 1'b0;
        if (after_axil_reset && axil_cycle < rise + 4)
            fail($sformatf("read taken at edge %0d after the reset", axil_cycle - rise + 1));
        s_axil_rready = 1'b1;
        waited = 0;
        do begin
            axil_tick();
            waited++;
        end while (!seen_rvalid && waited < 400);
        s_axil_rready = 1'b0;
        if (!seen_rvalid || seen_rresp !== OKAY || seen_rdata !== expected)
            fail($sformatf("first read of %h after a reset: %h (%b), expected %h", address, seen_rdata,
                           seen_rresp, expected));
    endtask

    // Accesses while the core is held in reset, and an access in the first
    // cycle after release of each reset.
    task automatic sweep_in_reset(input logic [31:0] id);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        wait_clk(12);
        read_check(12'h010, 32'h0001_0000, 32'hFFFF_FFFF, OKAY);
        read_check(12'h00C, 32'h0, 32'hFFFF_FFFF, OKAY);
        write_check(12'h00C, 32'hFF, 4'hF, 0, OKAY);
        read_check(12'h800, 32'h0, 32'hFFFF_FFFF, SLVERR);
        write_check(12'h800, 32'h1, 4'hF, 0, SLVERR);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        first_read_check(12'h000, id, 0);
        axil_tick();
        #(period_ns * 0.6);
        axil_rst_n = 1'b0;
        repeat (8) axil_tick();
        #(period_ns * 0.6);
        axil_rst_n = 1'b1;
        first_read_check(12'h004, 32'd3276, 1);
    endtask

    // ------------------------------------------------------------------------
    // Clipping flag edges
    // ------------------------------------------------------------------------

    // Reads at the setting edge and one edge after it, and clears one edge
    // before, at and after it, for OUTPUT_CLIP (0) and WEIGHT_CLIP (1)
    int set_seen   [2][2];
    int clear_seen [2][3];

    function automatic int flag_index(input logic [7:0] mask);
        return (mask == WEIGHT_CLIP) ? 1 : 0;
    endfunction

    function automatic longint latest(input longint first, input longint second);
        return (first > second) ? first : second;
    endfunction

    task automatic wait_edge(input longint number);
        while (cycle < number)
            @(posedge clk);
    endtask

    longint axil_edge = 0;

    always @(posedge axil_clk) axil_edge = cycle;

    // Waits for the clk edge ahead of the first axil_clk edge at or after
    // edge number, at which the next access then starts. Waiting for an
    // axil_clk edge itself would leave the start to the simulator's order
    // of the two clocks' processes.
    task automatic wait_access(input longint number);
        if ((number - axil_edge) % 2 != 0)
            number++;
        wait_edge(number - 1);
    endtask

    task automatic flag_read(input logic [7:0] mask, output logic [7:0] flag, output bit done);
        logic [31:0] data;
        logic [1:0]  response;
        axil_read(STATUS, data, response, done);
        flag = data[7:0] & mask;
        if (done && response !== OKAY) begin
            fail($sformatf("STATUS read: response %b", response));
            done = 0;
        end
    endtask

    // One STATUS read, judged against the edge from which the flag is set
    task automatic edge_read(input logic [7:0] mask, input longint setting);
        logic [7:0] flag;
        bit         done;
        flag_read(mask, flag, done);
        if (!done)
            return;
        if (flag !== ((rvalid_rise > setting) ? mask : 8'h0))
            fail($sformatf("STATUS flag %h is %h with RVALID rising at edge %0d, set from edge %0d",
                           mask, flag, rvalid_rise, setting));
        if (rvalid_rise == setting)
            set_seen[flag_index(mask)][0]++;
        if (rvalid_rise == setting + 1)
            set_seen[flag_index(mask)][1]++;
    endtask

    // Reads from the beat's accept to past the edge at which its clip sets
    // the flag, one of them aimed to rise at that edge plus aim. The flag
    // must be clear before the beat.
    task automatic set_edge(input int index, input logic [7:0] mask, input int offset, input int aim);
        longint setting;
        longint aimed;
        longint start = cycle;
        while (play_index <= index && cycle - start < 100000)
            @(posedge clk);
        if (play_index <= index) begin
            fail($sformatf("beat %0d not accepted for its flag edge", index));
            return;
        end
        setting = accept_cycle[index] + offset;
        aimed   = setting + aim - read_latency;
        while (cycle + read_latency + 4 < aimed)
            edge_read(mask, setting);
        wait_access(aimed);
        edge_read(mask, setting);
        while (rvalid_rise <= setting + 4 && cycle < setting + 200)
            edge_read(mask, setting);
    endtask

    // Edge at which the source will have beat index taken: it raises TVALID
    // once its gap has passed since the last accept, and TREADY is then high.
    task automatic beat_edge(input int index, output longint accept);
        longint start = cycle;
        while (play_index < index && cycle - start < 100000)
            @(posedge clk);
        if (index == 0 || play_index < index)
            accept = -1;
        else if (play_index > index)
            accept = accept_cycle[index];
        else
            accept = accept_cycle[index - 1] + longint'(beats[index][15:0]) + 1;
    endtask

    // A clear aimed at the setting edge plus aim while the clip that sets the
    // flag recurs. The flag stays set when the clear lands at or before the
    // setting edge. The outcome is judged on the edges seen, not the aim.
    task automatic clear_edge(input int index, input logic [7:0] mask, input int offset, input int aim);
        longint     accept;
        longint     setting;
        longint     first;
        longint     clearing;
        longint     delta;
        longint     start;
        logic [1:0] response;
        bit         done;
        logic [7:0] flag;
        beat_edge(index, accept);
        if (accept < 0) begin
            fail($sformatf("no accept edge known for beat %0d", index));
            return;
        end
        first = accept + offset + aim - 1 - write_latency;
        if (cycle >= first - 1) begin
            fail($sformatf("clear aimed at edge %0d starts too late (cycle %0d)", accept + offset + aim, cycle));
            return;
        end
        wait_access(first);
        axil_write(STATUS, {24'h0, mask}, 4'hF, 0, response, done);
        clearing = bvalid_rise + 1;
        if (!done || response !== OKAY) begin
            fail($sformatf("STATUS clear for beat %0d: response %b", index, response));
            return;
        end
        start = cycle;
        while (play_index <= index && cycle - start < 100000)
            @(posedge clk);
        if (play_index <= index) begin
            fail($sformatf("beat %0d not accepted for its flag edge", index));
            return;
        end
        setting = accept_cycle[index] + offset;
        wait_edge(latest(clearing, setting) + 1);
        flag_read(mask, flag, done);
        if (done && flag !== ((clearing <= setting) ? mask : 8'h0))
            fail($sformatf("STATUS flag %h is %h after a clear at edge %0d and a set at edge %0d",
                           mask, flag, clearing, setting));
        delta = clearing - setting;
        if (delta >= -1 && delta <= 1)
            clear_seen[flag_index(mask)][delta + 1]++;
    endtask

    task automatic edge_seen(input logic [7:0] mask);
        int flag = flag_index(mask);
        $display("flag %h: reads at the setting edge %0d, one edge after %0d; clears one edge before %0d, at %0d, one after %0d",
                 mask, set_seen[flag][0], set_seen[flag][1], clear_seen[flag][0], clear_seen[flag][1],
                 clear_seen[flag][2]);
        if (set_seen[flag][0] == 0 || set_seen[flag][1] == 0 || clear_seen[flag][0] == 0
            || clear_seen[flag][1] == 0 || clear_seen[flag][2] == 0)
            fail($sformatf("flag %h: an edge of the sweep was never reached", mask));
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("watchdog=%d", watchdog));
        wait (cycle >= watchdog);
        $display("ERROR watchdog: %0d cycles, script still running", cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Script
    // ------------------------------------------------------------------------

    initial begin : run
        logic [127:0] command;
        logic [7:0]   op;
        logic [23:0]  a;
        logic [31:0]  b;
        logic [31:0]  c;
        logic [31:0]  d;
        logic [31:0]  data;
        logic [1:0]   response;
        bit           done;
        int           step;
        longint       start;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("max_errors=%d", max_errors));
        trace_axil = $test$plusargs("trace_axil");
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193 + 1);
        for (int i = 0; i < SCRIPT_DEPTH; i++)
            script[i] = '0;
        $readmemh({`CASE_FOLDER, test, "_script.hex"}, script);
        $readmemh({`CASE_FOLDER, test, "_beats.hex"}, beats);
        $readmemh({`CASE_FOLDER, test, "_taps.hex"}, taps);
        $display("test %s seed %0d period %0.4f ns", test, seed, period_ns);

        // power-up reset
        wait_clk(3 + random_below(5));
        #(period_ns * 0.3);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        wait_clk(12);

        for (step = 0; step < SCRIPT_DEPTH; step++) begin
            command = script[step];
            op = command[127:120];
            a  = command[119:96];
            b  = command[95:64];
            c  = command[63:32];
            d  = command[31:0];
            case (op)
                OP_END:
                    break;
                OP_WAIT:
                    wait_clk(a);
                OP_PLAY:
                    play_limit = a;
                OP_WAIT_ACCEPT: begin
                    start = cycle;
                    while (play_index <= int'(a) && cycle - start < 200000)
                        @(posedge clk);
                    wait_clk(b);
                end
                OP_WAIT_DONE: begin
                    start = cycle;
                    while ((play_index < play_limit || expect_index.size() > 0) && cycle - start < 400000)
                        @(posedge clk);
                    wait_clk(4);
                end
                OP_TAPS: begin
                    while (tap_index < tap_end)
                        @(posedge clk);
                    tap_index = a;
                    tap_end   = a + b;
                    tap_gap   = c;
                    tap_idle  = 0;
                end
                OP_WAIT_TAPS: begin
                    start = cycle;
                    while (tap_index < tap_end && cycle - start < 100000)
                        @(posedge clk);
                    if (tap_index < tap_end)
                        fail($sformatf("tap stream stalled at record %0d", tap_index));
                    wait_clk(2);
                end
                OP_WRITE:
                    write_check(a[11:0], b, c[3:0], int'(c[9:8]), d[1:0]);
                OP_READ:
                    read_check(a[11:0], b, c, d[1:0]);
                OP_POLL:
                    poll(a[11:0], b, c, d);
                OP_RESET: begin
                    if (b != 0)
                        wait_clk(random_below(b));
                    if (a == RESET_BOTH)
                        both_reset_pulse();
                    else
                        reset_pulse(a, 8);
                end
                OP_SWEEP: begin
                    case (a)
                        SWEEP_SAMPLE:   sweep_sample(b, c);
                        SWEEP_TAP:      sweep_tap(b, c);
                        SWEEP_TABLE:    sweep_table(b, c, d[11:0], {12'h0, d[31:12]}, {12'h0, d[31:12] ^ 20'hFFFFF});
                        SWEEP_AXIL:     sweep_axil(b, c);
                        SWEEP_IN_RESET: sweep_in_reset(d);
                        default:        fail($sformatf("unknown sweep %0d", a));
                    endcase
                end
                OP_FIGURES: begin
                    if (subcarrier_count > 0)
                        $display("FIGURE subcarrier_cycles %0.3f", real'(subcarrier_total) / real'(subcarrier_count));
                    if (first_starts.size() >= 2) begin
                        $display("FIGURE symbol_cycles %0d", first_starts[1] - first_starts[0]);
                        $display("FIGURE sustained_start_ns %0.1f", first_start_ns[0]);
                        $display("FIGURE sustained_end_ns %0.1f", first_start_ns[1]);
                    end
                    $display("FIGURE latency_cycles %0d", latency_seen);
                    $display("FIGURE cycles %0d", cycle);
                end
                OP_NOTE:
                    $display("cycle %0d: step %0d, note %0d", cycle, step, a);
                OP_WAIT_SPACING:
                    if (spacing_checks < int'(a))
                        fail($sformatf("only %0d beat spacings checked, expected %0d", spacing_checks, a));
                OP_SET_EDGE:
                    set_edge(a, b[7:0], c, d);
                OP_CLEAR_EDGE:
                    clear_edge(a, b[7:0], c, d);
                OP_EDGE_SEEN:
                    edge_seen(a[7:0]);
                default:
                    fail($sformatf("unknown script operation %h at step %0d", op, step));
            endcase
        end

        wait_clk(LATENCY + 4);
        if (expect_index.size() != 0)
            fail($sformatf("%0d sums still expected", expect_index.size()));
        if (summed + lost != accepted_beats)
            fail($sformatf("%0d beats accepted, %0d sums, %0d lost to resets", accepted_beats, summed, lost));
        $display("beats accepted %0d, sums checked %0d, discarded by reset %0d, lost in flight %0d, taps %0d",
                 accepted_beats, summed, discarded, lost, tap_accepted);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
