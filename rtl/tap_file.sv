// ----------------------------------------------------------------------------
// tap_file.sv
// Twelve-entry value, step and meta store
// ----------------------------------------------------------------------------

module tap_file (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [11:0] read_select,
    output logic [39:0] read_value,
    output logic [39:0] read_step,
    output logic [6:0]  read_meta,
    input  logic [11:0] writeback_enable,
    input  logic [39:0] writeback_value,
    input  logic [11:0] load_value_enable,
    input  logic [39:0] load_value,
    input  logic [6:0]  load_meta,
    input  logic [11:0] load_step_enable,
    input  logic [39:0] load_step
);

    localparam int ENTRIES = 12;

    // The write-back and load ports never write in one cycle, so a single
    // select serves every entry's value input.
    logic        loading;
    logic [39:0] value_input;

    assign loading = |load_value_enable;
    assign value_input = loading ? load_value : writeback_value;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [ENTRIES-1:0][39:0] stored_value;
    logic [ENTRIES-1:0][39:0] stored_step;
    logic [ENTRIES-1:0][6:0]  stored_meta;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : store
        logic        value_clock;
        logic        meta_clock;
        logic        step_clock;
        logic [39:0] value;
        logic [39:0] step;
        logic [6:0]  meta;

        clock_gate u_value_gate (
            .clk       (clk),
            .enable    (writeback_enable[entry] | load_value_enable[entry]),
            .scan_en   (scan_en),
            .gated_clk (value_clock)
        );

        // meta has its own gate because the write-back must leave it alone
        clock_gate u_meta_gate (
            .clk       (clk),
            .enable    (load_value_enable[entry]),
            .scan_en   (scan_en),
            .gated_clk (meta_clock)
        );

        clock_gate u_step_gate (
            .clk       (clk),
            .enable    (load_step_enable[entry]),
            .scan_en   (scan_en),
            .gated_clk (step_clock)
        );

        always_ff @(posedge value_clock) begin
            value <= value_input;
        end

        always_ff @(posedge meta_clock) begin
            meta <= load_meta;
        end

        always_ff @(posedge step_clock) begin
            step <= load_step;
        end

        assign stored_value[entry] = value;
        assign stored_step[entry] = step;
        assign stored_meta[entry] = meta;
    end

    // ------------------------------------------------------------------------
    // Read ports, one-hot AND-OR
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = '0;
        read_step = '0;
        read_meta = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            read_value = read_value | (stored_value[entry] & {40{read_select[entry]}});
            read_step = read_step | (stored_step[entry] & {40{read_select[entry]}});
            read_meta = read_meta | (stored_meta[entry] & {7{read_select[entry]}});
        end
    end

endmodule
