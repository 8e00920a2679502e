// ----------------------------------------------------------------------------
// register_file.sv
// AXI4-Lite registers and rotation table window
// ----------------------------------------------------------------------------

module register_file #(
    parameter int LANES = 2
) (
    input  logic        axil_clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic [11:0] config_subcarriers,
    output logic [4:0]  config_shift,
    input  logic [7:0]  status,
    output logic [7:0]  status_clear,
    input  logic [12:0] state,
    input  logic        core_in_reset,

    output logic        host_request,
    output logic        host_write,
    output logic [7:0]  host_address,
    output logic        host_part,
    output logic [19:0] host_write_data,
    output logic [2:0]  host_write_strobe,
    input  logic        host_acknowledge,
    input  logic [19:0] host_read_data
);

    localparam logic [1:0]  OKAY   = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    localparam logic [9:0]  ID_WORD          = 10'h000;
    localparam logic [9:0]  SUBCARRIERS_WORD = 10'h001;
    localparam logic [9:0]  SHIFT_WORD       = 10'h002;
    localparam logic [9:0]  STATUS_WORD      = 10'h003;
    localparam logic [9:0]  STATE_WORD       = 10'h004;

    localparam logic [31:0] ID_VALUE          = {16'h4C55, 8'h02, 4'h0, 4'(LANES)};
    localparam logic [11:0] SUBCARRIERS_RESET = 12'd3276;
    localparam logic [31:0] STATE_IN_RESET    = 32'h0001_0000;

    logic        aw_accept;
    logic        w_accept;
    logic        b_accept;
    logic        ar_accept;
    logic        r_accept;

    logic        write_address_valid;
    logic        write_address_held;
    logic [11:2] write_address;
    logic        write_data_valid;
    logic        write_data_held;
    logic [19:0] write_data;
    logic [2:0]  write_strobe;
    logic        write_done;
    logic        write_done_next;
    logic        write_pending;
    logic        register_write;
    logic        write_finish;
    logic        write_error;

    logic        read_address_valid;
    logic        read_address_held;
    logic [11:2] read_address;
    logic        read_done;
    logic        read_done_next;
    logic        read_pending;
    logic        register_read;
    logic        read_finish;
    logic        read_error;
    logic [31:0] register_value;
    logic [31:0] read_result;

    logic        table_write_waiting;
    logic        table_read_waiting;
    logic        table_start;
    logic        table_start_write;
    logic        table_refused;
    logic        table_launch;
    logic        table_cut;
    logic        table_end;

    assign aw_accept = s_axil_awvalid && s_axil_awready;
    assign w_accept  = s_axil_wvalid && s_axil_wready;
    assign b_accept  = s_axil_bvalid && s_axil_bready;
    assign ar_accept = s_axil_arvalid && s_axil_arready;
    assign r_accept  = s_axil_rvalid && s_axil_rready;

    // ------------------------------------------------------------------------
    // Write address and data channels
    // ------------------------------------------------------------------------

    // AW and W are held until the response is taken, so each READY stays low
    // from its own transfer to the end of the write.
    assign write_address_held = aw_accept || (write_address_valid && !b_accept);
    assign write_data_held    = w_accept || (write_data_valid && !b_accept);

    always_ff @(posedge axil_clk) begin
        if (!rst_n) begin
            write_address_valid <= 1'b0;
            write_data_valid    <= 1'b0;
            s_axil_awready      <= 1'b0;
            s_axil_wready       <= 1'b0;
        end else begin
            write_address_valid <= write_address_held;
            write_data_valid    <= write_data_held;
            s_axil_awready      <= rst_sync_n && !write_address_held;
            s_axil_wready       <= rst_sync_n && !write_data_held;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (aw_accept)
            write_address <= s_axil_awaddr[11:2];
    end

    always_ff @(posedge axil_clk) begin
        if (w_accept) begin
            write_data   <= s_axil_wdata[19:0];
            write_strobe <= s_axil_wstrb[2:0];
        end
    end

    assign write_pending  = write_address_valid && write_data_valid && !write_done;
    assign register_write = write_pending && !write_address[11];

    // ------------------------------------------------------------------------
    // Read address channel
    // ------------------------------------------------------------------------

    assign read_address_held = ar_accept || (read_address_valid && !r_accept);

    always_ff @(posedge axil_clk) begin
        if (!rst_n) begin
            read_address_valid <= 1'b0;
            s_axil_arready     <= 1'b0;
        end else begin
            read_address_valid <= read_address_held;
            s_axil_arready     <= rst_sync_n && !read_address_held;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (ar_accept)
            read_address <= s_axil_araddr[11:2];
    end

    assign read_pending  = read_address_valid && !read_done;
    assign register_read = read_pending && !read_address[11];

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    always_ff @(posedge axil_clk) begin
        if (!rst_n) begin
            config_subcarriers <= SUBCARRIERS_RESET;
            config_shift       <= '0;
        end else if (register_write) begin
            if (write_address[11:2] == SUBCARRIERS_WORD && write_strobe[0])
                config_subcarriers[7:0] <= write_data[7:0];
            if (write_address[11:2] == SUBCARRIERS_WORD && write_strobe[1])
                config_subcarriers[11:8] <= write_data[11:8];
            if (write_address[11:2] == SHIFT_WORD && write_strobe[0])
                config_shift <= write_data[4:0];
        end
    end

    // The flags live in the core domain, which is not there to clear while
    // it is in reset, so the write is then dropped.
    always_ff @(posedge axil_clk) begin
        if (!rst_n)
            status_clear <= '0;
        else if (register_write && write_address[11:2] == STATUS_WORD && write_strobe[0] && !core_in_reset)
            status_clear <= write_data[7:0];
        else
            status_clear <= '0;
    end

    // ------------------------------------------------------------------------
    // Register read mux
    // ------------------------------------------------------------------------

    always_comb begin
        case (read_address[11:2])
            ID_WORD:          register_value = ID_VALUE;
            SUBCARRIERS_WORD: register_value = {20'b0, config_subcarriers};
            SHIFT_WORD:       register_value = {27'b0, config_shift};
            STATUS_WORD:      register_value = core_in_reset ? 32'b0 : {24'b0, status};
            STATE_WORD:       register_value = core_in_reset ? STATE_IN_RESET : {19'b0, state};
            default:          register_value = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Table handshake
    // ------------------------------------------------------------------------

    // A write waiting together with a read goes first. A new request also
    // waits for the acknowledge of the last one to fall.
    assign table_write_waiting = write_pending && write_address[11];
    assign table_read_waiting  = read_pending && read_address[11];

    assign table_start       = !host_request && !host_acknowledge && rst_sync_n && (table_write_waiting || table_read_waiting);
    assign table_start_write = table_write_waiting;
    assign table_refused     = table_start && core_in_reset;
    assign table_launch      = table_start && !core_in_reset;
    assign table_cut         = host_request && core_in_reset;
    assign table_end         = host_request && (core_in_reset || host_acknowledge);

    always_ff @(posedge axil_clk) begin
        if (!rst_n)
            host_request <= 1'b0;
        else if (table_launch)
            host_request <= 1'b1;
        else if (table_end)
            host_request <= 1'b0;
    end

    always_ff @(posedge axil_clk) begin
        if (!rst_n)
            host_write <= 1'b0;
        else if (table_start)
            host_write <= table_start_write;
    end

    always_ff @(posedge axil_clk) begin
        if (table_start) begin
            host_address      <= table_start_write ? write_address[10:3] : read_address[10:3];
            host_part         <= table_start_write ? write_address[2] : read_address[2];
            host_write_data   <= write_data;
            host_write_strobe <= write_strobe;
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------

    assign write_finish = register_write
                       || (table_refused && table_start_write)
                       || (table_end && host_write);
    assign write_error  = (table_refused && table_start_write) || (table_cut && host_write);

    assign write_done_next = write_finish || (write_done && !b_accept);

    always_ff @(posedge axil_clk) begin
        if (!rst_n) begin
            write_done    <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            write_done    <= write_done_next;
            s_axil_bvalid <= rst_sync_n && write_done_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (!rst_n)
            s_axil_bresp <= OKAY;
        else if (write_finish)
            s_axil_bresp <= write_error ? SLVERR : OKAY;
    end

    // ------------------------------------------------------------------------
    // Read response
    // ------------------------------------------------------------------------

    assign read_finish = register_read
                      || (table_refused && !table_start_write)
                      || (table_end && !host_write);
    assign read_error  = (table_refused && !table_start_write) || (table_cut && !host_write);

    always_comb begin
        if (register_read)
            read_result = register_value;
        else if (read_error)
            read_result = '0;
        else
            read_result = {12'b0, host_read_data};
    end

    assign read_done_next = read_finish || (read_done && !r_accept);

    always_ff @(posedge axil_clk) begin
        if (!rst_n) begin
            read_done     <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            read_done     <= read_done_next;
            s_axil_rvalid <= rst_sync_n && read_done_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (!rst_n) begin
            s_axil_rdata <= '0;
            s_axil_rresp <= OKAY;
        end else if (read_finish) begin
            s_axil_rdata <= read_result;
            s_axil_rresp <= read_error ? SLVERR : OKAY;
        end
    end

endmodule
