// ----------------------------------------------------------------------------
// register_file_tb.sv
// Register file, rotation table and resets on both clocks
// ----------------------------------------------------------------------------

module register_file_tb;

    timeunit 1ps;
    timeprecision 100fs;

    localparam logic [11:0] ID_ADDRESS          = 12'h000;
    localparam logic [11:0] SUBCARRIERS_ADDRESS = 12'h004;
    localparam logic [11:0] SHIFT_ADDRESS       = 12'h008;
    localparam logic [11:0] STATUS_ADDRESS      = 12'h00C;
    localparam logic [11:0] STATE_ADDRESS       = 12'h010;

    localparam logic [31:0] ID_VALUE          = 32'h4C55_0202;
    localparam logic [31:0] SUBCARRIERS_RESET = 32'd3276;
    localparam logic [31:0] STATE_IN_RESET    = 32'h0001_0000;

    localparam logic [1:0]  OKAY   = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    localparam int          LOAD_CYCLES = 46;

    // ------------------------------------------------------------------------
    // Clocks and reset pins
    // ------------------------------------------------------------------------

    // axil_clk rises on every other rising edge of clk, as the divider
    // outside the block gives it.
    logic clk      = 1'b0;
    logic axil_clk = 1'b0;

    initial begin
        forever #444.4 clk = !clk;
    end

    initial begin
        #444.4 axil_clk = 1'b1;
        forever #888.8 axil_clk = !axil_clk;
    end

    logic core_reset_in_n = 1'b0;
    logic axil_reset_in_n = 1'b0;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        core_rst_sync_n;
    logic        core_rst_n;
    logic        core_in_reset;
    logic        axil_rst_sync_n;
    logic        axil_rst_n;
    logic        axil_in_reset;

    logic [11:0] s_axil_awaddr  = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata   = '0;
    logic [3:0]  s_axil_wstrb   = '0;
    logic        s_axil_wvalid  = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready  = 1'b0;
    logic [11:0] s_axil_araddr  = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready  = 1'b0;

    logic [11:0] config_subcarriers;
    logic [4:0]  config_shift;
    logic [7:0]  status_flags  = '0;
    logic [7:0]  status_events = '0;
    logic [7:0]  status_clear;
    logic [12:0] core_state    = '0;

    logic        host_request;
    logic        host_write;
    logic [7:0]  host_address;
    logic        host_part;
    logic [19:0] host_write_data;
    logic [2:0]  host_write_strobe;
    logic        host_acknowledge;
    logic [19:0] host_read_data;

    logic        table_busy         = 1'b0;
    logic        table_read_enable  = 1'b0;
    logic [7:0]  table_read_address = '0;
    logic [63:0] table_read_data;

    reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (core_reset_in_n),
        .rst_sync_n (core_rst_sync_n),
        .rst_n      (core_rst_n),
        .in_reset   (core_in_reset)
    );

    reset_sync u_axil_reset (
        .clk        (axil_clk),
        .reset_in_n (axil_reset_in_n),
        .rst_sync_n (axil_rst_sync_n),
        .rst_n      (axil_rst_n),
        .in_reset   (axil_in_reset)
    );

    register_file u_register_file (
        .axil_clk           (axil_clk),
        .rst_n              (axil_rst_n),
        .rst_sync_n         (axil_rst_sync_n),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .config_subcarriers (config_subcarriers),
        .config_shift       (config_shift),
        .status             (status_flags),
        .status_clear       (status_clear),
        .state              (core_state),
        .core_in_reset      (core_in_reset),
        .host_request       (host_request),
        .host_write         (host_write),
        .host_address       (host_address),
        .host_part          (host_part),
        .host_write_data    (host_write_data),
        .host_write_strobe  (host_write_strobe),
        .host_acknowledge   (host_acknowledge),
        .host_read_data     (host_read_data)
    );

    rotation_table u_rotation_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .table_busy         (table_busy),
        .table_read_enable  (table_read_enable),
        .table_read_address (table_read_address),
        .table_read_data    (table_read_data),
        .host_request       (host_request),
        .host_write         (host_write),
        .host_address       (host_address),
        .host_part          (host_part),
        .host_write_data    (host_write_data),
        .host_write_strobe  (host_write_strobe),
        .host_acknowledge   (host_acknowledge),
        .host_read_data     (host_read_data)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int checks = 0;
    int errors = 0;

    task automatic check(input logic condition, input string message);
        checks++;
        if (condition !== 1'b1) begin
            errors++;
            if (errors <= 20)
                $display("FAIL: %0.1f ps: %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Core side: sticky flags
    // ------------------------------------------------------------------------

    // The flags are not reset here, so STATUS masking during a core reset
    // is seen on a nonzero input.
    always @(posedge clk) begin
        status_flags <= (status_flags & ~status_clear) | status_events;
    end

    logic       monitors_on    = 1'b0;
    int         clear_pulses   = 0;
    logic [7:0] last_clear     = '0;
    logic [7:0] previous_clear = '0;

    always @(posedge axil_clk) begin
        if (monitors_on) begin
            if (status_clear != '0) begin
                clear_pulses++;
                last_clear = status_clear;
                check(previous_clear == '0, "status_clear high for more than one axil cycle");
            end
            previous_clear = status_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Rotation table contents and SRAM port monitor
    // ------------------------------------------------------------------------

    logic [39:0] table_contents [256];

    logic        pending_valid   = 1'b0;
    logic [7:0]  pending_word;
    logic        pending_part;
    logic [19:0] pending_data;
    logic [2:0]  pending_strobe;
    int          sram_writes     = 0;
    int          host_accesses      = 0;

    logic        correction_valid = 1'b0;
    logic [7:0]  correction_word;
    logic [63:0] correction_data;

    function automatic logic [39:0] merge(input logic [39:0] word, input logic part, input logic [19:0] data,
                                          input logic [2:0] strobe);
        logic [19:0] old_part;
        logic [19:0] new_part;
        old_part = part ? word[39:20] : word[19:0];
        new_part[7:0]   = strobe[0] ? data[7:0]   : old_part[7:0];
        new_part[15:8]  = strobe[1] ? data[15:8]  : old_part[15:8];
        new_part[19:16] = strobe[2] ? data[19:16] : old_part[19:16];
        return part ? {new_part, word[19:0]} : {word[39:20], new_part};
    endfunction

    function automatic logic [19:0] part_of(input logic [7:0] word, input logic part);
        return part ? table_contents[word][39:20] : table_contents[word][19:0];
    endfunction

    // The SRAM model ORs on write, so the bench puts the written word back
    // into its array half a cycle later. Reads then see a plain SRAM.
    always @(posedge clk) begin
        if (u_rotation_table.sram_enable === 1'b1 && table_read_enable !== 1'b1) begin
            host_accesses++;
            check(!table_busy, "host SRAM access while the loader is busy");
        end
        if (u_rotation_table.sram_enable === 1'b1 && u_rotation_table.sram_write === 1'b1) begin
            sram_writes++;
            check(pending_valid, "SRAM write with no table write issued");
            check(u_rotation_table.sram_address == pending_word, "SRAM write to the wrong word");
            check(u_rotation_table.sram_write_data === {24'b0, merge(table_contents[pending_word], pending_part, pending_data, pending_strobe)},
                  $sformatf("SRAM write data %h for word %0d", u_rotation_table.sram_write_data, pending_word));
            table_contents[u_rotation_table.sram_address] <= u_rotation_table.sram_write_data[39:0];
            correction_valid <= 1'b1;
            correction_word  <= u_rotation_table.sram_address;
            correction_data  <= u_rotation_table.sram_write_data;
        end
    end

    always @(negedge clk) begin
        if (correction_valid) begin
            u_rotation_table.u_sram.u_ram.mem[correction_word] = correction_data;
            correction_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Loader model
    // ------------------------------------------------------------------------

    logic       loader_enabled  = 1'b0;
    logic       loader_check    = 1'b0;
    logic [7:0] loader_check_word;
    int         loader_reads    = 0;

    always @(posedge clk) begin
        loader_check      <= table_read_enable;
        loader_check_word <= table_read_address;
        if (loader_check) begin
            loader_reads++;
            check(table_read_data === {24'b0, table_contents[loader_check_word]},
                  $sformatf("loader read of word %0d gave %h", loader_check_word, table_read_data));
        end
    end

    // ------------------------------------------------------------------------
    // Bench steps
    // ------------------------------------------------------------------------

    // The bench drives and samples 100 ps after a rising edge, when every
    // flop has settled. A value sampled there is the one the next edge takes.
    task automatic axil_step();
        @(posedge axil_clk);
        #100;
    endtask

    task automatic clk_step();
        @(posedge clk);
        #100;
    endtask

    task automatic run_load(input int cycles);
        table_busy = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            table_read_enable  = 1'($urandom_range(0, 1));
            table_read_address = 8'($urandom);
            clk_step();
        end
        table_read_enable = 1'b0;
        table_busy        = 1'b0;
    endtask

    initial begin
        forever begin
            clk_step();
            if (loader_enabled) begin
                repeat ($urandom_range(0, 40)) clk_step();
                run_load($urandom_range(1, LOAD_CYCLES));
            end
        end
    end

    task automatic stop_loader();
        loader_enabled = 1'b0;
        clk_step();
        while (table_busy) clk_step();
    endtask

    task automatic pulse_status_events(input logic [7:0] events);
        clk_step();
        status_events = events;
        clk_step();
        status_events = '0;
    endtask

    // ------------------------------------------------------------------------
    // AXI4-Lite protocol monitor
    // ------------------------------------------------------------------------

    logic        b_hold = 1'b0;
    logic [1:0]  b_hold_response;
    logic        r_hold = 1'b0;
    logic [1:0]  r_hold_response;
    logic [31:0] r_hold_data;

    // A response once raised stays with its value until taken, unless the
    // reset synchronizer output was low at that edge.
    always @(posedge axil_clk) begin
        if (monitors_on && axil_rst_n === 1'b1) begin
            check((^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}) !== 1'bx,
                  "unknown READY or VALID out of reset");
            check((^{s_axil_bresp, s_axil_rresp, s_axil_rdata}) !== 1'bx, "unknown response out of reset");
        end
        if (b_hold)
            check(s_axil_bvalid && s_axil_bresp == b_hold_response, "BVALID or BRESP changed before BREADY");
        if (r_hold)
            check(s_axil_rvalid && s_axil_rresp == r_hold_response && s_axil_rdata == r_hold_data,
                  "RVALID, RRESP or RDATA changed before RREADY");
        b_hold          = s_axil_bvalid && !s_axil_bready && axil_rst_sync_n;
        b_hold_response = s_axil_bresp;
        r_hold          = s_axil_rvalid && !s_axil_rready && axil_rst_sync_n;
        r_hold_response = s_axil_rresp;
        r_hold_data     = s_axil_rdata;
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------

    task automatic send_write_address(input logic [11:0] address);
        logic ready;
        s_axil_awaddr  = address;
        s_axil_awvalid = 1'b1;
        do begin
            ready = s_axil_awready;
            axil_step();
        end while (!ready);
        s_axil_awvalid = 1'b0;
    endtask

    task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
        logic ready;
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
        s_axil_wvalid = 1'b1;
        do begin
            ready = s_axil_wready;
            axil_step();
        end while (!ready);
        s_axil_wvalid = 1'b0;
    endtask

    task automatic take_write_response(output logic [1:0] response);
        logic valid;
        repeat ($urandom_range(0, 2)) axil_step();
        s_axil_bready = 1'b1;
        do begin
            valid    = s_axil_bvalid;
            response = s_axil_bresp;
            axil_step();
        end while (!valid);
        s_axil_bready = 1'b0;
    endtask

    task automatic send_read_address(input logic [11:0] address);
        logic ready;
        s_axil_araddr  = address;
        s_axil_arvalid = 1'b1;
        do begin
            ready = s_axil_arready;
            axil_step();
        end while (!ready);
        s_axil_arvalid = 1'b0;
    endtask

    task automatic take_read_response(output logic [31:0] data, output logic [1:0] response);
        logic valid;
        repeat ($urandom_range(0, 2)) axil_step();
        s_axil_rready = 1'b1;
        do begin
            valid    = s_axil_rvalid;
            data     = s_axil_rdata;
            response = s_axil_rresp;
            axil_step();
        end while (!valid);
        s_axil_rready = 1'b0;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int address_delay, input int data_delay, output logic [1:0] response);
        fork
            begin
                repeat (address_delay) axil_step();
                send_write_address(address);
            end
            begin
                repeat (data_delay) axil_step();
                send_write_data(data, strobe);
            end
        join
        take_write_response(response);
    endtask

    task automatic axi_read(input logic [11:0] address, input int address_delay, output logic [31:0] data,
                            output logic [1:0] response);
        repeat (address_delay) axil_step();
        send_read_address(address);
        take_read_response(data, response);
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected);
        logic [1:0] response;
        axi_write(address, data, strobe, $urandom_range(0, 3), $urandom_range(0, 3), response);
        check(response == expected, $sformatf("write %h: response %b, expected %b", address, response, expected));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                               input logic [1:0] expected_response);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, $urandom_range(0, 3), data, response);
        check(response == expected_response && data == expected_data,
              $sformatf("read %h: %h %b, expected %h %b", address, data, response, expected_data, expected_response));
    endtask

    task automatic drop_master();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Table access helpers
    // ------------------------------------------------------------------------

    function automatic logic [11:0] table_address(input logic [7:0] word, input logic part);
        return {1'b1, word, part, 2'b00};
    endfunction

    task automatic issue_table_write(input logic [7:0] word, input logic part, input logic [31:0] data,
                                     input logic [2:0] strobe);
        pending_valid  = 1'b1;
        pending_word   = word;
        pending_part   = part;
        pending_data   = data[19:0];
        pending_strobe = strobe;
    endtask

    task automatic table_write(input logic [7:0] word, input logic part, input logic [31:0] data,
                               input logic [3:0] strobe);
        logic [1:0]  response;
        logic [39:0] expected;
        int          writes_before;
        expected      = merge(table_contents[word], part, data[19:0], strobe[2:0]);
        writes_before = sram_writes;
        issue_table_write(word, part, data, strobe[2:0]);
        axi_write(table_address(word, part), data, strobe, $urandom_range(0, 3), $urandom_range(0, 3), response);
        check(response == OKAY, $sformatf("table write %0d.%0d: response %b", word, part, response));
        check(sram_writes == writes_before + 1, $sformatf("table write %0d.%0d made %0d SRAM writes", word, part,
                                                          sram_writes - writes_before));
        check(table_contents[word] == expected, $sformatf("table word %0d holds %h, expected %h", word,
                                                          table_contents[word], expected));
    endtask

    task automatic table_read_expect(input logic [7:0] word, input logic part);
        read_expect(table_address(word, part), {12'b0, part_of(word, part)}, OKAY);
    endtask

    // ------------------------------------------------------------------------
    // Register tests
    // ------------------------------------------------------------------------

    task automatic test_reset_values();
        read_expect(ID_ADDRESS, ID_VALUE, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, SUBCARRIERS_RESET, OKAY);
        read_expect(SHIFT_ADDRESS, 32'd0, OKAY);
        read_expect(STATUS_ADDRESS, 32'd0, OKAY);
        read_expect(STATE_ADDRESS, 32'd0, OKAY);
        read_expect(12'h014, 32'd0, OKAY);
        read_expect(12'h400, 32'd0, OKAY);
        read_expect(12'h7FC, 32'd0, OKAY);
        check(config_subcarriers == 12'd3276 && config_shift == 5'd0, "configuration outputs after reset");
    endtask

    task automatic test_register_writes();
        write_expect(SUBCARRIERS_ADDRESS, 32'hFFFF_F123, 4'b1111, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, 32'h0000_0123, OKAY);
        check(config_subcarriers == 12'h123, "config_subcarriers after write");

        write_expect(SUBCARRIERS_ADDRESS, 32'h0000_0A55, 4'b0001, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, 32'h0000_0155, OKAY);
        write_expect(SUBCARRIERS_ADDRESS, 32'h0000_0E00, 4'b0010, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, 32'h0000_0E55, OKAY);
        write_expect(SUBCARRIERS_ADDRESS, 32'h0000_0000, 4'b1100, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, 32'h0000_0E55, OKAY);

        write_expect(SHIFT_ADDRESS, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(SHIFT_ADDRESS, 32'h0000_001F, OKAY);
        write_expect(SHIFT_ADDRESS, 32'h0000_0000, 4'b1110, OKAY);
        read_expect(SHIFT_ADDRESS, 32'h0000_001F, OKAY);
        write_expect(SHIFT_ADDRESS, 32'h0000_0009, 4'b0001, OKAY);
        check(config_shift == 5'd9, "config_shift after write");

        // read-only and unlisted addresses
        write_expect(ID_ADDRESS, 32'h0000_0000, 4'b1111, OKAY);
        write_expect(STATE_ADDRESS, 32'hFFFF_FFFF, 4'b1111, OKAY);
        write_expect(12'h014, 32'hFFFF_FFFF, 4'b1111, OKAY);
        write_expect(12'h7F8, 32'hFFFF_FFFF, 4'b1111, OKAY);
        read_expect(ID_ADDRESS, ID_VALUE, OKAY);
        read_expect(12'h014, 32'd0, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, 32'h0000_0E55, OKAY);
        read_expect(SHIFT_ADDRESS, 32'h0000_0009, OKAY);
    endtask

    // Every order and spacing of AW and W, with random response delays
    task automatic test_channel_orders();
        logic [4:0] value;
        logic [1:0] response;
        for (int address_delay = 0; address_delay <= 4; address_delay++) begin
            for (int data_delay = 0; data_delay <= 4; data_delay++) begin
                value = 5'($urandom);
                axi_write(SHIFT_ADDRESS, {27'b0, value}, 4'b0001, address_delay, data_delay, response);
                check(response == OKAY, "write response in channel order test");
                read_expect(SHIFT_ADDRESS, {27'b0, value}, OKAY);
            end
        end
    endtask

    // AW alone leaves WREADY up and gives no response, and the same for W
    task automatic test_channel_independence();
        logic [1:0] response;

        send_write_address(SHIFT_ADDRESS);
        repeat (4) begin
            check(!s_axil_awready && s_axil_wready && !s_axil_bvalid, "AW alone: READY and BVALID");
            axil_step();
        end
        send_write_data(32'h0000_0015, 4'b0001);
        take_write_response(response);
        check(response == OKAY && config_shift == 5'h15, "AW then W write");

        send_write_data(32'h0000_000B, 4'b0001);
        repeat (4) begin
            check(s_axil_awready && !s_axil_wready && !s_axil_bvalid, "W alone: READY and BVALID");
            axil_step();
        end
        check(config_shift == 5'h15, "W alone made a write");
        send_write_address(SHIFT_ADDRESS);
        take_write_response(response);
        check(response == OKAY && config_shift == 5'h0B, "W then AW write");
    endtask

    // A register read and write taken together return the old value
    task automatic test_register_read_write_together();
        logic [31:0] data;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        write_expect(SUBCARRIERS_ADDRESS, 32'd100, 4'b1111, OKAY);
        fork
            axi_write(SUBCARRIERS_ADDRESS, 32'd200, 4'b1111, 0, 0, write_response);
            axi_read(SUBCARRIERS_ADDRESS, 0, data, read_response);
        join
        check(data == 32'd100 && read_response == OKAY && write_response == OKAY,
              $sformatf("register read with write returned %0d", data));
        read_expect(SUBCARRIERS_ADDRESS, 32'd200, OKAY);
    endtask

    task automatic test_status();
        logic [31:0] data;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        int          pulses;

        pulse_status_events(8'b1110_1101);
        read_expect(STATUS_ADDRESS, 32'h0000_00ED, OKAY);

        pulses = clear_pulses;
        write_expect(STATUS_ADDRESS, 32'hFFFF_FF45, 4'b0001, OKAY);
        check(clear_pulses == pulses + 1 && last_clear == 8'h45, "STATUS write 1 to clear pulse");
        read_expect(STATUS_ADDRESS, 32'h0000_00A8, OKAY);

        pulses = clear_pulses;
        write_expect(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'b1110, OKAY);
        check(clear_pulses == pulses, "STATUS write without byte 0 cleared flags");
        read_expect(STATUS_ADDRESS, 32'h0000_00A8, OKAY);

        write_expect(STATUS_ADDRESS, 32'h0000_0000, 4'b1111, OKAY);
        read_expect(STATUS_ADDRESS, 32'h0000_00A8, OKAY);

        fork
            axi_write(STATUS_ADDRESS, 32'h0000_0088, 4'b0001, 0, 0, write_response);
            axi_read(STATUS_ADDRESS, 0, data, read_response);
        join
        check(data == 32'h0000_00A8, "STATUS read with clear returned the new value");
        read_expect(STATUS_ADDRESS, 32'h0000_0020, OKAY);

        write_expect(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'b1111, OKAY);
        check(last_clear == 8'hFF, "STATUS clear of all flags");
        read_expect(STATUS_ADDRESS, 32'h0000_0000, OKAY);
    endtask

    task automatic test_state();
        core_state = 13'h1ABC;
        read_expect(STATE_ADDRESS, 32'h0000_1ABC, OKAY);
        core_state = 13'h0155;
        read_expect(STATE_ADDRESS, 32'h0000_0155, OKAY);
        core_state = 13'h0000;
    endtask

    // ------------------------------------------------------------------------
    // Table tests
    // ------------------------------------------------------------------------

    task automatic test_table_basic();
        logic [7:0] word;
        logic       part;
        for (int index = 0; index < 4; index++) begin
            word = 8'(index * 85);
            table_read_expect(word, 1'b0);
            table_read_expect(word, 1'b1);
        end
        for (int index = 0; index < 40; index++) begin
            word = 8'($urandom);
            part = 1'($urandom);
            table_write(word, part, $urandom, 4'b1111);
            table_read_expect(word, 1'b0);
            table_read_expect(word, 1'b1);
        end
    endtask

    // Every strobe pattern on both parts, with bits 31:20 and byte 3 ignored
    task automatic test_table_strobes();
        logic [7:0] word;
        for (int strobe = 0; strobe < 16; strobe++) begin
            for (int part = 0; part < 2; part++) begin
                word = 8'(strobe * 2 + part + 100);
                table_write(word, 1'(part), $urandom, 4'(strobe));
                table_read_expect(word, 1'b0);
                table_read_expect(word, 1'b1);
            end
        end
    endtask

    // A host access waits for the whole load, then completes
    task automatic test_table_waits_for_load();
        logic [31:0] data;
        logic [1:0]  response;
        realtime     load_end;
        realtime     answer;
        fork
            begin
                run_load(LOAD_CYCLES);
                load_end = $realtime;
            end
            begin
                axi_read(table_address(8'd7, 1'b1), 0, data, response);
                answer = $realtime;
            end
        join
        check(response == OKAY && data == {12'b0, part_of(8'd7, 1'b1)}, "table read behind a load");
        check(answer > load_end, "table read answered during a load");

        fork
            begin
                run_load(LOAD_CYCLES);
                load_end = $realtime;
            end
            begin
                table_write(8'd8, 1'b0, 32'h000A_BCDE, 4'b0111);
                answer = $realtime;
            end
        join
        check(answer > load_end, "table write answered during a load");
        table_read_expect(8'd8, 1'b0);
    endtask

    // Random table and register traffic against random loads
    task automatic test_table_random();
        logic [7:0] word;
        logic       part;
        loader_enabled = 1'b1;
        for (int index = 0; index < 150; index++) begin
            word = 8'($urandom);
            part = 1'($urandom);
            case ($urandom_range(0, 4))
                0:       table_write(word, part, $urandom, 4'($urandom));
                1:       table_read_expect(word, part);
                2:       write_expect(SHIFT_ADDRESS, {27'b0, 5'(index)}, 4'b0001, OKAY);
                3:       read_expect(SHIFT_ADDRESS, {27'b0, config_shift}, OKAY);
                default: table_read_expect(word, !part);
            endcase
        end
        stop_loader();
    endtask

    // A table write and read taken together: the write goes first
    task automatic test_table_read_write_together();
        logic [31:0] data;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        logic [39:0] expected;
        logic [7:0]  word;
        for (int round = 0; round < 2; round++) begin
            word     = 8'(20 + round);
            expected = merge(table_contents[word], 1'b0, 20'hC_3A5F, 3'b111);
            issue_table_write(word, 1'b0, 32'h000C_3A5F, 3'b111);
            fork
                begin
                    if (round == 1)
                        run_load(20);
                end
                axi_write(table_address(word, 1'b0), 32'h000C_3A5F, 4'b1111, 0, 0, write_response);
                axi_read(table_address(word, 1'b0), 0, data, read_response);
            join
            check(write_response == OKAY && read_response == OKAY && data == {12'b0, expected[19:0]},
                  $sformatf("table read with write returned %h", data));
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset tests
    // ------------------------------------------------------------------------

    // Edges count from the first rising edge after the pin changes. Each
    // check before a step sees the values that the next edge samples.
    task automatic test_core_reset_edges();
        logic [31:0] data;
        logic [1:0]  response;
        int          pulses;
        int          writes_before;
        realtime     start;

        pulse_status_events(8'hFF);
        core_state = 13'h0ACE;

        // park a table read in the wait for a load
        table_busy = 1'b1;
        fork
            axi_read(table_address(8'd30, 1'b0), 0, data, response);
            begin
                repeat (12) clk_step();
                check(u_rotation_table.access_state != 0, "table access not waiting before the reset");
                #100 core_reset_in_n = 1'b0;
                for (int edge_number = 1; edge_number <= 6; edge_number++) begin
                    check(core_rst_sync_n === (edge_number <= 2), $sformatf("core rst_sync_n at edge %0d", edge_number));
                    check(core_rst_n === (edge_number <= 3), $sformatf("core rst_n at edge %0d", edge_number));
                    check(core_in_reset === (edge_number >= 5), $sformatf("core in_reset at edge %0d", edge_number));
                    if (edge_number == 4) begin
                        check(u_rotation_table.access_state != 0, "table access reset before edge 4");
                        table_busy = 1'b0;
                    end
                    if (edge_number == 5)
                        check(u_rotation_table.access_state == 0, "table access not reset at edge 4");
                    clk_step();
                end
            end
        join
        check(response == SLVERR && data == 32'd0, "table read cut by a core reset");

        // accesses while the core is in reset
        read_expect(STATUS_ADDRESS, 32'd0, OKAY);
        read_expect(STATE_ADDRESS, STATE_IN_RESET, OKAY);
        pulses = clear_pulses;
        write_expect(STATUS_ADDRESS, 32'h0000_00FF, 4'b0001, OKAY);
        check(clear_pulses == pulses, "STATUS clear sent while the core is in reset");

        start = $realtime;
        read_expect(table_address(8'd31, 1'b1), 32'd0, SLVERR);
        check($realtime - start < 8 * 1777.6, "table read in reset not answered at once");
        writes_before = sram_writes;
        issue_table_write(8'd31, 1'b1, 32'h0001_2345, 3'b111);
        start = $realtime;
        write_expect(table_address(8'd31, 1'b1), 32'h0001_2345, 4'b1111, SLVERR);
        check($realtime - start < 8 * 1777.6, "table write in reset not answered at once");
        check(sram_writes == writes_before, "table write in reset reached the SRAM");
        check(core_in_reset === 1'b1, "core left reset during the reset tests");

        clk_step();
        #100 core_reset_in_n = 1'b1;
        for (int edge_number = 1; edge_number <= 5; edge_number++) begin
            check(core_rst_sync_n === (edge_number >= 3), $sformatf("core rst_sync_n at release edge %0d", edge_number));
            check(core_rst_n === (edge_number >= 4), $sformatf("core rst_n at release edge %0d", edge_number));
            check(core_in_reset === (edge_number <= 4), $sformatf("core in_reset at release edge %0d", edge_number));
            clk_step();
        end

        read_expect(STATUS_ADDRESS, 32'h0000_00FF, OKAY);
        read_expect(STATE_ADDRESS, 32'h0000_0ACE, OKAY);
        table_read_expect(8'd31, 1'b1);
        table_write(8'd31, 1'b1, 32'h0001_2345, 4'b0111);
        table_read_expect(8'd31, 1'b1);
        write_expect(STATUS_ADDRESS, 32'h0000_00FF, 4'b0001, OKAY);
        read_expect(STATUS_ADDRESS, 32'd0, OKAY);
        core_state = '0;
    endtask

    // A core reset at every clk edge of a table access, with and without a
    // load holding the access back
    int cut_okay  = 0;
    int cut_error = 0;

    task automatic test_core_reset_cut();
        logic [31:0] data;
        logic [1:0]  response;
        logic [7:0]  word;
        logic        part;
        int          writes_before;
        logic        held;
        logic        is_write;
        for (int variant = 0; variant < 4; variant++) begin
            for (int offset = 0; offset < 16; offset++) begin
                word          = 8'(140 + variant * 16 + offset);
                part          = 1'(offset);
                is_write      = variant[0];
                held          = variant[1];
                writes_before = sram_writes;
                data          = 'x;
                if (is_write)
                    issue_table_write(word, part, $urandom, 3'($urandom));
                axil_step();
                fork
                    begin
                        if (is_write)
                            axi_write(table_address(word, part), {12'b0, pending_data}, {1'b0, pending_strobe}, 0, 0, response);
                        else
                            axi_read(table_address(word, part), 0, data, response);
                    end
                    begin
                        table_busy = held;
                        repeat (offset) clk_step();
                        #100 core_reset_in_n = 1'b0;
                        repeat (4) clk_step();
                        table_busy = 1'b0;
                        repeat (4) clk_step();
                        #100 core_reset_in_n = 1'b1;
                    end
                join
                check(response == OKAY || response == SLVERR, "table access cut by a core reset: response");
                if (held)
                    check(response == SLVERR, "held table access not ended by the core reset");
                if (response == SLVERR)
                    cut_error++;
                else
                    cut_okay++;
                if (is_write) begin
                    check(sram_writes - writes_before <= 1, "cut table write made more than one SRAM write");
                    if (response == OKAY)
                        check(sram_writes == writes_before + 1, "table write answered OKAY but not made");
                end else if (response == OKAY) begin
                    check(data == {12'b0, part_of(word, part)}, "cut table read: OKAY with wrong data");
                end else begin
                    check(data == 32'd0, "cut table read: SLVERR with nonzero data");
                end
                while (core_in_reset !== 1'b0) clk_step();
                table_read_expect(word, part);
                table_read_expect(word, !part);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register-file reset tests
    // ------------------------------------------------------------------------

    task automatic test_axil_reset_edges();
        logic [1:0]  write_response;
        logic [31:0] data;
        logic [1:0]  read_response;
        int          b_seen;
        int          r_seen;

        write_expect(SUBCARRIERS_ADDRESS, 32'd100, 4'b1111, OKAY);
        write_expect(SHIFT_ADDRESS, 32'd3, 4'b1111, OKAY);
        axil_step();
        #200 axil_reset_in_n = 1'b0;

        // Transfers still complete at edges 1 to 3: AW at 1, W at 2, AR at 3.
        s_axil_awaddr  = SHIFT_ADDRESS;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = 32'd7;
        s_axil_wstrb   = 4'b1111;
        s_axil_araddr  = SUBCARRIERS_ADDRESS;
        s_axil_bready  = 1'b1;
        s_axil_rready  = 1'b1;
        b_seen = 0;
        r_seen = 0;
        for (int edge_number = 1; edge_number <= 12; edge_number++) begin
            check(axil_rst_sync_n === (edge_number <= 2), $sformatf("axil rst_sync_n at edge %0d", edge_number));
            check(axil_rst_n === (edge_number <= 3), $sformatf("axil rst_n at edge %0d", edge_number));
            check(axil_in_reset === (edge_number >= 5), $sformatf("axil in_reset at edge %0d", edge_number));
            check(s_axil_arready === (edge_number <= 3), $sformatf("ARREADY at edge %0d of a reset", edge_number));
            if (edge_number == 1)
                check(s_axil_awready && s_axil_wready, "AWREADY and WREADY at edge 1 of a reset");
            if (edge_number == 2)
                check(!s_axil_awready && s_axil_wready, "WREADY at edge 2 of a reset");
            if (edge_number >= 4)
                check(!s_axil_awready && !s_axil_wready, $sformatf("AWREADY or WREADY at edge %0d of a reset", edge_number));
            check(config_subcarriers == (edge_number <= 4 ? 12'd100 : 12'd3276),
                  $sformatf("SUBCARRIERS at edge %0d of a reset", edge_number));
            b_seen += int'(s_axil_bvalid);
            r_seen += int'(s_axil_rvalid);
            axil_step();
            if (edge_number == 1) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid  = 1'b1;
            end
            if (edge_number == 2) begin
                s_axil_wvalid  = 1'b0;
                s_axil_arvalid = 1'b1;
            end
            if (edge_number == 3)
                s_axil_arvalid = 1'b0;
        end
        check(b_seen == 0 && r_seen == 0, "response to a transfer taken during a reset");

        // The master offers AW, W and AR from the release on, and the first
        // transfer completes at edge 5.
        #200 axil_reset_in_n = 1'b1;
        s_axil_awaddr  = SHIFT_ADDRESS;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = 32'd12;
        s_axil_wvalid  = 1'b1;
        s_axil_araddr  = SUBCARRIERS_ADDRESS;
        s_axil_arvalid = 1'b1;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
        for (int edge_number = 1; edge_number <= 5; edge_number++) begin
            check(s_axil_awready === (edge_number == 5) && s_axil_wready === (edge_number == 5) &&
                  s_axil_arready === (edge_number == 5), $sformatf("READY at release edge %0d", edge_number));
            check(axil_rst_n === (edge_number >= 4), $sformatf("axil rst_n at release edge %0d", edge_number));
            axil_step();
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        fork
            take_write_response(write_response);
            take_read_response(data, read_response);
        join
        check(write_response == OKAY, "write in the first cycle after a reset");
        check(read_response == OKAY && data == SUBCARRIERS_RESET, "read in the first cycle after a reset");
        read_expect(SHIFT_ADDRESS, 32'd12, OKAY);
        read_expect(SUBCARRIERS_ADDRESS, SUBCARRIERS_RESET, OKAY);
    endtask

    // A register-file reset at every axil edge of a table access. The master
    // is reset with it, and the next accesses must get the right answers. A
    // load starts with the access, after its read, or not at all. A load
    // after the read holds a write-back past the end of the reset.
    int dropped_writes = 0;

    task automatic test_axil_reset_cut();
        logic [7:0] word;
        logic       part;
        int         load_mode;
        int         wait_cycles;
        logic       is_write;
        logic       address_ready;
        logic       data_ready;
        logic       read_ready;
        int         writes_before;
        logic [31:0] follow_data;
        logic [1:0]  follow_response;
        logic [19:0] follow_expected;
        for (int variant = 0; variant < 6; variant++) begin
            for (int offset = 0; offset < 12; offset++) begin
                word          = 8'(180 + variant * 12 + offset);
                part          = 1'(offset);
                is_write      = variant[0];
                load_mode     = variant / 2;
                write_expect(SUBCARRIERS_ADDRESS, 32'd55, 4'b1111, OKAY);
                writes_before = sram_writes;
                if (is_write)
                    issue_table_write(word, part, $urandom, 3'($urandom));
                follow_expected = part_of(8'(word + 1), !part);
                fork
                    begin
                        if (load_mode == 1)
                            run_load(LOAD_CYCLES);
                        if (load_mode == 2) begin
                            wait_cycles = 0;
                            while (u_rotation_table.access_state != 2 && wait_cycles < 40) begin
                                clk_step();
                                wait_cycles++;
                            end
                            if (wait_cycles < 40)
                                run_load(LOAD_CYCLES);
                        end
                    end
                    begin
                        if (is_write) begin
                            s_axil_awaddr  = table_address(word, part);
                            s_axil_awvalid = 1'b1;
                            s_axil_wdata   = {12'b0, pending_data};
                            s_axil_wstrb   = {1'b0, pending_strobe};
                            s_axil_wvalid  = 1'b1;
                        end else begin
                            s_axil_araddr  = table_address(word, part);
                            s_axil_arvalid = 1'b1;
                        end
                        for (int cycle = 0; cycle < offset; cycle++) begin
                            address_ready = s_axil_awready;
                            data_ready    = s_axil_wready;
                            read_ready    = s_axil_arready;
                            axil_step();
                            if (address_ready)
                                s_axil_awvalid = 1'b0;
                            if (data_ready)
                                s_axil_wvalid = 1'b0;
                            if (read_ready)
                                s_axil_arvalid = 1'b0;
                        end
                        #200 axil_reset_in_n = 1'b0;
                        drop_master();
                        repeat (8) axil_step();
                        #200 axil_reset_in_n = 1'b1;
                        axi_read(table_address(8'(word + 1), !part), 0, follow_data, follow_response);
                    end
                join
                check(follow_response == OKAY && follow_data == {12'b0, follow_expected},
                      $sformatf("table read after a cut access returned %h %b", follow_data, follow_response));
                if (is_write && sram_writes == writes_before)
                    dropped_writes++;
                check(sram_writes - writes_before <= 1, "table write cut by a reset made more than one SRAM write");
                table_read_expect(word, part);
                read_expect(SUBCARRIERS_ADDRESS, SUBCARRIERS_RESET, OKAY);
            end
        end
    endtask

    // Both resets together in the middle of a table write behind a load
    task automatic test_both_resets();
        issue_table_write(8'd250, 1'b0, 32'h0007_7777, 3'b111);
        fork
            run_load(LOAD_CYCLES);
            begin
                s_axil_awaddr  = table_address(8'd250, 1'b0);
                s_axil_awvalid = 1'b1;
                s_axil_wdata   = 32'h0007_7777;
                s_axil_wstrb   = 4'b1111;
                s_axil_wvalid  = 1'b1;
                s_axil_araddr  = table_address(8'd251, 1'b1);
                s_axil_arvalid = 1'b1;
                axil_step();
                drop_master();
                repeat (2) axil_step();
                #200;
                axil_reset_in_n = 1'b0;
                core_reset_in_n = 1'b0;
                repeat (8) axil_step();
                #200;
                axil_reset_in_n = 1'b1;
                core_reset_in_n = 1'b1;
                repeat (5) axil_step();
            end
        join
        read_expect(SUBCARRIERS_ADDRESS, SUBCARRIERS_RESET, OKAY);
        read_expect(SHIFT_ADDRESS, 32'd0, OKAY);
        table_read_expect(8'd250, 1'b0);
        table_read_expect(8'd251, 1'b1);
        table_write(8'd250, 1'b0, 32'h0001_1111, 4'b0111);
        table_read_expect(8'd250, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // The groups run from chained initial blocks because Verilator 5.046
    // loses a fork when it splits one very large initial block.
    int phase = 0;

    initial begin
        for (int word = 0; word < 256; word++) begin
            table_contents[word] = {8'($urandom), $urandom};
            u_rotation_table.u_sram.u_ram.mem[word] = {24'b0, table_contents[word]};
        end

        repeat (10) axil_step();
        core_reset_in_n = 1'b1;
        axil_reset_in_n = 1'b1;
        repeat (6) axil_step();
        monitors_on = 1'b1;

        test_reset_values();
        test_register_writes();
        test_channel_orders();
        test_channel_independence();
        test_register_read_write_together();
        test_status();
        test_state();
        phase = 1;
    end

    initial begin
        wait (phase == 1);
        test_table_basic();
        test_table_strobes();
        test_table_waits_for_load();
        test_table_random();
        test_table_read_write_together();
        phase = 2;
    end

    initial begin
        wait (phase == 2);
        test_core_reset_edges();
        test_core_reset_cut();
        phase = 3;
    end

    initial begin
        wait (phase == 3);
        test_axil_reset_edges();
        test_axil_reset_cut();
        test_both_resets();

        check(cut_okay > 0 && cut_error > 0, "core reset sweep did not give both outcomes");
        check(loader_reads > 100, "too few loader reads checked");

        if (errors == 0)
            $display("PASS: register_file_tb, %0d checks, %0d loader reads, %0d host SRAM accesses, %0d SRAM writes, core cuts %0d OKAY %0d SLVERR, %0d writes dropped by register-file resets",
                     checks, loader_reads, host_accesses, sram_writes, cut_okay, cut_error, dropped_writes);
        else
            $display("FAIL: register_file_tb, %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #1ms;
        $display("FAIL: register_file_tb, timed out");
        $finish;
    end

endmodule
