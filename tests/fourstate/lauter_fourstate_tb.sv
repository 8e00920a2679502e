// ----------------------------------------------------------------------------
// lauter_fourstate_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lauter_fourstate_tb;

    localparam real         PERIOD_NS   = 0.8888;
    localparam real         HOLD_NS     = 0.1;
    localparam int          RESET_EDGES = 8;
    localparam int          IDLE_CYCLES = 300;
    localparam int          TAP_RECORDS = 4;
    localparam int          BEATS       = 2;
    localparam logic [31:0] ID_VALUE    = 32'h4C55_0202;
    localparam int          MAX_REPORTS = 10;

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
    // Clocks
    // ------------------------------------------------------------------------

    // Both rising edges are made in one step so that neither domain sees the
    // other's registers already updated.
    initial begin
        clk = 1'b0;
        axil_clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            axil_clk = ~axil_clk;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    int core_edges = 0;
    int axil_edges = 0;

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge axil_clk) axil_edges <= axil_edges + 1;

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    // The logic of a domain takes its reset state at its fourth edge with
    // the reset input low, so outputs are judged from the fifth on.
    int errors      = 0;
    int core_checks = 0;
    int axil_checks = 0;

    logic [3:0] core_controls;
    logic [8:0] axil_controls;

    assign core_controls = {s_axis_smp_tready, s_axis_tap_tready, m_axis_sum_tvalid, m_axis_sum_tlast};
    assign axil_controls = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                            s_axil_rvalid, s_axil_rresp};

    string core_names [4] = '{"s_axis_smp_tready", "s_axis_tap_tready", "m_axis_sum_tvalid", "m_axis_sum_tlast"};
    string axil_names [9] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]",
                              "s_axil_bresp[0]", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]",
                              "s_axil_rresp[0]"};

    task automatic check_bit(input string name, input logic value);
        if (value !== 1'b0 && value !== 1'b1) begin
            errors++;
            if (errors <= MAX_REPORTS)
                $display("ERROR %s is %b after core edge %0d", name, value, core_edges);
        end
    endtask

    always @(negedge clk) begin
        if (core_edges > 4) begin
            core_checks++;
            for (int index = 0; index < 4; index++)
                check_bit(core_names[index], core_controls[3 - index]);
        end
        if (axil_edges > 4 && axil_clk) begin
            axil_checks++;
            for (int index = 0; index < 9; index++)
                check_bit(axil_names[index], axil_controls[8 - index]);
        end
    end

    int sum_beats = 0;

    always @(posedge clk) begin
        if (m_axis_sum_tvalid === 1'b1)
            sum_beats++;
    end

    // ------------------------------------------------------------------------
    // Masters
    // ------------------------------------------------------------------------

    task automatic core_wait(input int cycles);
        repeat (cycles) @(posedge clk);
        #(HOLD_NS);
    endtask

    task automatic axil_wait(input int cycles);
        repeat (cycles) @(posedge axil_clk);
        #(HOLD_NS);
    endtask

    task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        int waited = 0;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        do begin
            @(posedge axil_clk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < 100);
        #(HOLD_NS);
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
        while (s_axil_rvalid !== 1'b1 && waited < 200) begin
            @(posedge axil_clk);
            waited++;
            #(HOLD_NS);
        end
        data = s_axil_rdata;
        response = s_axil_rresp;
        @(posedge axil_clk);
        #(HOLD_NS);
        s_axil_rready = 1'b0;
        if (waited >= 200) begin
            errors++;
            $display("ERROR read of %h timed out", address);
        end
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
        int waited = 0;
        logic address_taken = 1'b0;
        logic data_taken = 1'b0;
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        while (!(address_taken && data_taken) && waited < 100) begin
            @(posedge axil_clk);
            waited++;
            address_taken = address_taken | (s_axil_awready === 1'b1);
            data_taken = data_taken | (s_axil_wready === 1'b1);
            #(HOLD_NS);
            if (address_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_awaddr = 'x;
            end
            if (data_taken) begin
                s_axil_wvalid = 1'b0;
                s_axil_wdata = 'x;
                s_axil_wstrb = 'x;
            end
        end
        while (s_axil_bvalid !== 1'b1 && waited < 200) begin
            @(posedge axil_clk);
            waited++;
            #(HOLD_NS);
        end
        if (s_axil_bresp !== 2'b00) begin
            errors++;
            $display("ERROR write of %h answered %b", address, s_axil_bresp);
        end
        @(posedge axil_clk);
        #(HOLD_NS);
        s_axil_bready = 1'b0;
        if (waited >= 200) begin
            errors++;
            $display("ERROR write of %h timed out", address);
        end
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
        logic [31:0] data;
        logic [1:0]  response;
        axil_read(address, data, response);
        if (response !== 2'b00 || $isunknown(data) || (data & mask) !== (value & mask)) begin
            errors++;
            $display("ERROR read of %h gave %h (%b), expected %h under mask %h", address, data, response, value, mask);
        end
    endtask

    int records_sent = 0;

    task automatic send_record(input logic [63:0] record);
        int waited = 0;
        s_axis_tap_tdata = record;
        s_axis_tap_tlast = 1'b0;
        s_axis_tap_tvalid = 1'b1;
        do begin
            @(posedge clk);
            waited++;
        end while (s_axis_tap_tready !== 1'b1 && waited < 100);
        #(HOLD_NS);
        s_axis_tap_tvalid = 1'b0;
        s_axis_tap_tdata = 'x;
        s_axis_tap_tlast = 'x;
        if (waited >= 100) begin
            errors++;
            $display("ERROR tap record %0d not accepted", records_sent);
        end else
            records_sent++;
    endtask

    int beats_sent = 0;

    task automatic send_beat(input logic [127:0] samples);
        int waited = 0;
        s_axis_smp_tdata = samples;
        s_axis_smp_tuser = 5'd0;
        s_axis_smp_tlast = 1'b0;
        s_axis_smp_tvalid = 1'b1;
        do begin
            @(posedge clk);
            waited++;
        end while (s_axis_smp_tready !== 1'b1 && waited < 100);
        #(HOLD_NS);
        s_axis_smp_tvalid = 1'b0;
        s_axis_smp_tdata = 'x;
        s_axis_smp_tuser = 'x;
        s_axis_smp_tlast = 'x;
        if (waited >= 100) begin
            errors++;
            $display("ERROR sample beat %0d not accepted", beats_sent);
        end else
            beats_sent++;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Payloads are left unknown whenever their VALID is low.
    initial begin
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        s_axis_smp_tdata = 'x;
        s_axis_smp_tuser = 'x;
        s_axis_smp_tvalid = 1'b0;
        s_axis_smp_tlast = 'x;
        s_axis_tap_tdata = 'x;
        s_axis_tap_tvalid = 1'b0;
        s_axis_tap_tlast = 'x;
        s_axil_awaddr = 'x;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = 'x;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;

        // minimum reset length in both domains
        fork
            begin
                core_wait(RESET_EDGES);
                rst_n = 1'b1;
            end
            begin
                axil_wait(RESET_EDGES);
                axil_rst_n = 1'b1;
            end
        join

        // idle
        core_wait(IDLE_CYCLES);

        // traffic
        fork
            begin
                read_expect(12'h000, ID_VALUE, 32'hffff_ffff);
                read_expect(12'h010, 32'h0, 32'h0001_0000);
                axil_write(12'h008, 32'h0000_0005);
                read_expect(12'h008, 32'h0000_0005, 32'hffff_ffff);
                read_expect(12'h00c, 32'h0, 32'h0);
                read_expect(12'h010, 32'h0, 32'h0001_0000);
            end
            begin
                for (int record = 0; record < TAP_RECORDS; record++)
                    send_record({19'd0, 1'b1, 2'(record >> 2), 2'(record), 8'(record * 17), 16'h1000,
                                 16'(16'h0800 * record)});
            end
            begin
                core_wait(20);
                for (int beat = 0; beat < BEATS; beat++)
                    send_beat({4{16'(beat + 1), 16'(beat + 3)}});
            end
        join
        read_expect(12'h000, ID_VALUE, 32'hffff_ffff);
        core_wait(40);

        if (beats_sent != BEATS || sum_beats != BEATS) begin
            errors++;
            $display("ERROR %0d beats sent, %0d sum beats seen", beats_sent, sum_beats);
        end
        $display("cycles %0d core, %0d axil; checked %0d core and %0d axil cycles; %0d records, %0d beats, %0d sums",
                 core_edges, axil_edges, core_checks, axil_checks, records_sent, beats_sent, sum_beats);
        if (errors == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL (%0d errors)", errors);
        $finish;
    end

    // watchdog
    initial begin
        #(PERIOD_NS * 5000);
        $display("FOURSTATE FAIL (watchdog)");
        $finish;
    end

endmodule
