// ----------------------------------------------------------------------------
// tap_loader.sv
// Symbol load from tap store and rotation table
// ----------------------------------------------------------------------------

module tap_loader #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  load_start,
    input  logic                  load_slot,
    input  logic [3:0]            load_symbol,
    output logic                  load_busy,
    output logic                  load_done,

    output logic                  store_read_enable,
    output logic [9:0]            store_read_place,
    input  logic [63:0]           store_read_data,

    output logic                  table_busy,
    output logic                  table_read_enable,
    output logic [7:0]            table_read_address,
    input  logic [63:0]           table_read_data,

    output logic [LANES*12-1:0]   load_value_enable,
    output logic [39:0]           load_value,
    output logic [6:0]            load_meta,
    output logic [LANES*12-1:0]   load_step_enable,
    output logic [39:0]           load_step,

    output logic                  pair_order_event
);

    localparam int RECORDS = 12 * LANES;
    localparam logic [5:0] LAST_READ = 6'(RECORDS - 1);
    localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

    // ------------------------------------------------------------------------
    // Store reads
    // ------------------------------------------------------------------------

    logic       reading;
    logic [5:0] read_count;
    logic [9:0] read_place;
    logic [9:0] symbol_base;

    // symbol x 36 as two shifted copies
    assign symbol_base = {load_slot, 9'd0} + {1'b0, load_symbol, 5'd0} + {4'd0, load_symbol, 2'd0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (load_start) begin
            reading <= 1'b1;
        end else if (read_count == LAST_READ) begin
            reading <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_count <= '0;
            read_place <= '0;
        end else if (load_start) begin
            read_count <= '0;
            read_place <= symbol_base;
        end else if (reading) begin
            read_count <= read_count + 6'd1;
            read_place <= read_place + 10'd1;
        end
    end

    assign store_read_enable = reading;
    assign store_read_place = read_place;

    // ------------------------------------------------------------------------
    // Record register
    // ------------------------------------------------------------------------

    logic                 fetch_valid;
    logic                 record_valid;
    logic [44:0]          record;
    logic [RECORDS-1:0]   record_select;
    logic [3:0]           record_entry;
    logic [1:0]           record_lane;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            record_valid <= 1'b0;
            record_select <= '0;
        end else begin
            fetch_valid <= reading;
            record_valid <= fetch_valid;
            if (!fetch_valid)
                record_select <= '0;
            else if (record_select == '0)
                record_select <= RECORDS'(1);
            else
                record_select <= record_select << 1;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid)
            record <= store_read_data[44:0];
    end

    always_ff @(posedge clk) begin
        if (!record_valid) begin
            record_entry <= '0;
            record_lane <= '0;
        end else if (record_entry == 4'd11) begin
            record_entry <= '0;
            record_lane <= record_lane + 2'd1;
        end else begin
            record_entry <= record_entry + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pair run marks
    // ------------------------------------------------------------------------

    logic        record_counts;
    logic [3:0]  record_pair;
    logic        run_open;
    logic [3:0]  run_pair;
    logic [1:0]  run_lane;
    logic        run_crossed;
    logic [15:0] pair_seen;

    logic        same_lane;
    logic        next_lane;
    logic        continues;
    logic        opens;
    logic        breaks;
    logic        head;

    assign record_counts = record_valid && record[44];
    assign record_pair = record[43:40];

    assign same_lane = record_lane == run_lane;
    assign next_lane = record_lane == run_lane + 2'd1;
    assign continues = run_open && record_pair == run_pair && (same_lane || (next_lane && !run_crossed));
    assign opens = !continues && !pair_seen[record_pair];
    assign breaks = record_counts && !continues && !opens;
    assign head = continues && (run_crossed || !same_lane);

    always_ff @(posedge clk) begin
        if (!rst_n || load_start) begin
            run_open <= 1'b0;
            run_crossed <= 1'b0;
            pair_seen <= '0;
        end else if (record_counts && continues) begin
            run_crossed <= run_crossed || !same_lane;
        end else if (record_counts && opens) begin
            run_open <= 1'b1;
            run_crossed <= 1'b0;
            pair_seen[record_pair] <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (record_counts && (continues || opens)) begin
            run_pair <= record_pair;
            run_lane <= record_lane;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            pair_order_event <= 1'b0;
        else
            pair_order_event <= breaks;
    end

    // ------------------------------------------------------------------------
    // Value port
    // ------------------------------------------------------------------------

    logic counted;

    assign counted = record_counts && (continues || opens);

    // c/2 in Q1.19 is the coefficient with three zero bits appended
    assign load_value = {record[31], record[31:16], 3'd0, record[15], record[15:0], 3'd0};
    assign load_meta = {record[43:42], record[41:40], counted && opens, counted && head, counted};
    assign load_value_enable = record_select;

    // ------------------------------------------------------------------------
    // Rotation table and step port
    // ------------------------------------------------------------------------

    assign table_read_enable = record_valid;
    assign table_read_address = record[39:32];

    always_ff @(posedge clk) begin
        if (!rst_n)
            load_step_enable <= '0;
        else
            load_step_enable <= record_select;
    end

    assign load_step = table_read_data[39:0];

    // ------------------------------------------------------------------------
    // Load state
    // ------------------------------------------------------------------------

    logic step_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            load_done <= 1'b0;
        end else begin
            step_valid <= record_valid;
            load_done <= step_valid && !record_valid;
        end
    end

    assign load_busy = reading || fetch_valid || record_valid || step_valid;
    assign table_busy = load_start || reading || fetch_valid || record_valid;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!load_start || !load_busy);
            assert (!table_read_enable || table_busy);
            assert (!record_valid || record_lane <= LAST_LANE);
        end
    end

endmodule
