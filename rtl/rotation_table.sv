// ----------------------------------------------------------------------------
// rotation_table.sv
// Rotation step SRAM shared by the loader and host
// ----------------------------------------------------------------------------

module rotation_table (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        table_busy,
    input  logic        table_read_enable,
    input  logic [7:0]  table_read_address,
    output logic [63:0] table_read_data,

    input  logic        host_request,
    input  logic        host_write,
    input  logic [7:0]  host_address,
    input  logic        host_part,
    input  logic [19:0] host_write_data,
    input  logic [2:0]  host_write_strobe,
    output logic        host_acknowledge,
    output logic [19:0] host_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        CAPTURE,
        WRITE,
        ANSWER
    } access_state_t;

    access_state_t access_state;
    logic          access_write;
    logic [7:0]    access_address;
    logic          access_part;
    logic [19:0]   access_data;
    logic [2:0]    access_strobe;
    logic [39:0]   merged_word;

    logic          host_turn;
    logic          host_enable;
    logic [19:0]   old_part;
    logic [19:0]   new_part;

    logic          sram_enable;
    logic          sram_write;
    logic [7:0]    sram_address;
    logic [63:0]   sram_write_data;
    logic [63:0]   sram_read_data;

    // ------------------------------------------------------------------------
    // SRAM port
    // ------------------------------------------------------------------------

    // The loader owns the port whenever it is busy. The host reads and
    // writes back in separate cycles, each waiting for a free one.
    assign host_turn   = !table_busy && !table_read_enable;
    assign host_enable = host_turn && host_request && (access_state == READ || access_state == WRITE);

    assign sram_enable     = table_read_enable || host_enable;
    assign sram_write      = host_enable && access_state == WRITE;
    assign sram_address    = table_read_enable ? table_read_address : access_address;
    assign sram_write_data = {24'b0, merged_word};

    sram_256x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    assign table_read_data = sram_read_data;

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    // The request fields are held in this domain, so a request dropped by a
    // register-file reset cannot change the word being written back.
    always_ff @(posedge clk) begin
        if (access_state == IDLE) begin
            access_write   <= host_write;
            access_address <= host_address;
            access_part    <= host_part;
            access_data    <= host_write_data;
            access_strobe  <= host_write_strobe;
        end
    end

    // A request that falls before its acknowledge was dropped by a
    // register-file reset. The access is abandoned, because a write-back held
    // behind a load could otherwise answer the next request.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_state <= IDLE;
        end else begin
            case (access_state)
                IDLE: begin
                    if (host_request)
                        access_state <= READ;
                end
                READ: begin
                    if (!host_request)
                        access_state <= IDLE;
                    else if (host_turn)
                        access_state <= CAPTURE;
                end
                CAPTURE: begin
                    if (!host_request)
                        access_state <= IDLE;
                    else if (access_write)
                        access_state <= WRITE;
                    else
                        access_state <= ANSWER;
                end
                WRITE: begin
                    if (!host_request)
                        access_state <= IDLE;
                    else if (host_turn)
                        access_state <= ANSWER;
                end
                ANSWER: begin
                    if (!host_request)
                        access_state <= IDLE;
                end
                default: begin
                    access_state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            host_acknowledge <= 1'b0;
        else if (!host_request)
            host_acknowledge <= 1'b0;
        else if (access_state == CAPTURE && !access_write)
            host_acknowledge <= 1'b1;
        else if (access_state == WRITE && host_turn)
            host_acknowledge <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Part select and byte merge
    // ------------------------------------------------------------------------

    // Read data is valid only in the cycle after the read, which is CAPTURE.
    assign old_part = access_part ? sram_read_data[39:20] : sram_read_data[19:0];

    assign new_part[7:0]   = access_strobe[0] ? access_data[7:0]   : old_part[7:0];
    assign new_part[15:8]  = access_strobe[1] ? access_data[15:8]  : old_part[15:8];
    assign new_part[19:16] = access_strobe[2] ? access_data[19:16] : old_part[19:16];

    always_ff @(posedge clk) begin
        if (access_state == CAPTURE) begin
            host_read_data <= old_part;
            if (access_part)
                merged_word <= {new_part, sram_read_data[19:0]};
            else
                merged_word <= {sram_read_data[39:20], new_part};
        end
    end

endmodule
