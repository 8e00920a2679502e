// ----------------------------------------------------------------------------
// tap_load.sv
// Proof harness of tap loader mutants
// ----------------------------------------------------------------------------

(* blackbox *)
module proof_environment (
    input  logic rst_n_free,
    input  logic axil_rst_n_free,
    output logic clk,
    output logic axil_clk,
    output logic rst_n,
    output logic axil_rst_n
);
endmodule

// Both rotation tables read the one free word, which stands for any SRAM
// content as long as their SRAM pins agree, and the harness checks that.
module sram_256x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);
    assign read_data = tap_load.sram_read_data;
endmodule

// The proof runs twice on this harness. The first run leaves the tap files
// out, gives the lanes free read data, takes one step a clock cycle and
// proves the pair checks by PDR. The second adds a tap file pair for each
// lane, with the clock gates' latches in half-cycle steps, assumes the pair
// checks and proves by induction that the tap files read the same. The
// first model holds every register state and input that the second can
// reach, so the assumptions hold wherever the second run relies on them.
module tap_load (
    input  logic         rst_n_free,

    input  logic         beat_valid,
    input  logic [4:0]   beat_user,
    input  logic         beat_last,
    input  logic [11:0]  config_subcarriers,
    input  logic [4:0]   config_shift,
    input  logic [1:0]   slot_full,
    input  logic         tap_framing_event,
    input  logic [7:0]   status_clear,

    input  logic [63:0]  store_read_data,
    input  logic [63:0]  sram_read_data,
    input  logic         host_request,
    input  logic         host_write,
    input  logic [7:0]   host_address,
    input  logic         host_part,
    input  logic [19:0]  host_write_data,
    input  logic [2:0]   host_write_strobe,

`ifdef TAP_FILES
    input  logic [79:0]  writeback_value
`else
    input  logic [79:0]  read_value,
    input  logic [79:0]  read_step,
    input  logic [13:0]  read_meta
`endif
);

    localparam int LANES   = 2;
    localparam int ENTRIES = LANES * 12;

    // ------------------------------------------------------------------------
    // Clock and core reset
    // ------------------------------------------------------------------------

    logic clk;
    logic axil_clk;
    logic rst_n;
    logic axil_rst_n;

    proof_environment u_environment (
        .rst_n_free      (rst_n_free),
        .axil_rst_n_free (1'b1),
        .clk             (clk),
        .axil_clk        (axil_clk),
        .rst_n           (rst_n),
        .axil_rst_n      (axil_rst_n)
    );

    logic core_rst_sync_n;
    logic core_rst_n;
    logic core_in_reset;

    // The core reset input is left free, with no minimum length.
    reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n_free),
        .rst_sync_n (core_rst_sync_n),
        .rst_n      (core_rst_n),
        .in_reset   (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Original and mutant loaders with their rotation tables
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic                 load_busy;
        logic                 load_done;
        logic                 store_read_enable;
        logic [9:0]           store_read_place;
        logic                 table_busy;
        logic                 table_read_enable;
        logic [7:0]           table_read_address;
        logic [63:0]          table_read_data;
        logic [ENTRIES-1:0]   value_enable;
        logic [39:0]          value;
        logic [6:0]           meta;
        logic [ENTRIES-1:0]   step_enable;
        logic [39:0]          step;
        logic                 pair_order_event;
        logic                 host_acknowledge;
        logic [19:0]          host_read_data;
    } side_t;

    side_t original;
    side_t mutant;

    logic       load_start;
    logic       load_slot;
    logic [3:0] load_symbol;

    tap_loader #(
        .LANES (LANES)
    ) u_original_loader (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .load_start         (load_start),
        .load_slot          (load_slot),
        .load_symbol        (load_symbol),
        .load_busy          (original.load_busy),
        .load_done          (original.load_done),
        .store_read_enable  (original.store_read_enable),
        .store_read_place   (original.store_read_place),
        .store_read_data    (store_read_data),
        .table_busy         (original.table_busy),
        .table_read_enable  (original.table_read_enable),
        .table_read_address (original.table_read_address),
        .table_read_data    (original.table_read_data),
        .load_value_enable  (original.value_enable),
        .load_value         (original.value),
        .load_meta          (original.meta),
        .load_step_enable   (original.step_enable),
        .load_step          (original.step),
        .pair_order_event   (original.pair_order_event)
    );

    rotation_table u_original_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .table_busy         (original.table_busy),
        .table_read_enable  (original.table_read_enable),
        .table_read_address (original.table_read_address),
        .table_read_data    (original.table_read_data),
        .host_request       (host_request),
        .host_write         (host_write),
        .host_address       (host_address),
        .host_part          (host_part),
        .host_write_data    (host_write_data),
        .host_write_strobe  (host_write_strobe),
        .host_acknowledge   (original.host_acknowledge),
        .host_read_data     (original.host_read_data)
    );

    tap_loader_mutant #(
        .LANES (LANES)
    ) u_mutant_loader (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .load_start         (load_start),
        .load_slot          (load_slot),
        .load_symbol        (load_symbol),
        .load_busy          (mutant.load_busy),
        .load_done          (mutant.load_done),
        .store_read_enable  (mutant.store_read_enable),
        .store_read_place   (mutant.store_read_place),
        .store_read_data    (store_read_data),
        .table_busy         (mutant.table_busy),
        .table_read_enable  (mutant.table_read_enable),
        .table_read_address (mutant.table_read_address),
        .table_read_data    (mutant.table_read_data),
        .load_value_enable  (mutant.value_enable),
        .load_value         (mutant.value),
        .load_meta          (mutant.meta),
        .load_step_enable   (mutant.step_enable),
        .load_step          (mutant.step),
        .pair_order_event   (mutant.pair_order_event)
    );

    rotation_table u_mutant_table (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .table_busy         (mutant.table_busy),
        .table_read_enable  (mutant.table_read_enable),
        .table_read_address (mutant.table_read_address),
        .table_read_data    (mutant.table_read_data),
        .host_request       (host_request),
        .host_write         (host_write),
        .host_address       (host_address),
        .host_part          (host_part),
        .host_write_data    (host_write_data),
        .host_write_strobe  (host_write_strobe),
        .host_acknowledge   (mutant.host_acknowledge),
        .host_read_data     (mutant.host_read_data)
    );

    // ------------------------------------------------------------------------
    // Shared sequencer and lane control
    // ------------------------------------------------------------------------

    // The sequencer and the lanes see the original loader. The checks below
    // hold the mutant's outputs to the same values, so that one copy of each
    // serves both sides.
    logic             combine_copy;
    logic             combine_zero;
    logic             combine_buffer;
    logic [4:0]       combine_shift;
    logic             combine_last;
    logic [1:0]       weight_clear;
    logic             pass_start;
    logic             pass_buffer;
    logic             lanes_busy;
    logic [1:0][1:0] slot_leave;
    logic [7:0]       status;
    logic [12:0]      state;

    sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .beat_valid         (beat_valid),
        .beat_user          (beat_user),
        .beat_last          (beat_last),
        .combine_copy       (combine_copy),
        .combine_zero       (combine_zero),
        .combine_buffer     (combine_buffer),
        .combine_shift      (combine_shift),
        .combine_last       (combine_last),
        .weight_clear       (weight_clear),
        .pass_start         (pass_start),
        .pass_buffer        (pass_buffer),
        .lanes_busy         (lanes_busy),
        .load_start         (load_start),
        .load_slot          (load_slot),
        .load_symbol        (load_symbol),
        .load_busy          (original.load_busy),
        .load_done          (original.load_done),
        .config_subcarriers (config_subcarriers),
        .config_shift       (config_shift),
        .slot_full          (slot_full),
        .slot_leave         (slot_leave),
        .tap_framing_event  (tap_framing_event),
        .pair_order_event   (original.pair_order_event),
        .sum_clip           (2'b00),
        .weight_clip        (2'b00),
        .status_clear       (status_clear),
        .status             (status),
        .state              (state)
    );

    logic [LANES-1:0]         lane_busy;
    logic [ENTRIES-1:0]       read_select;
    logic [ENTRIES-1:0]       writeback_enable;
    logic [LANES-1:0][39:0]   original_value;
    logic [LANES-1:0][39:0]   original_step;
    logic [LANES-1:0][6:0]    original_meta;
    logic [LANES-1:0][39:0]   mutant_value;
    logic [LANES-1:0][39:0]   mutant_step;
    logic [LANES-1:0][6:0]    mutant_meta;

    // The lane's own write-back value is a free input here. Its multiplier
    // then drops out of the proof, which covers every value it could give.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [6:0] lane_meta;

`ifdef TAP_FILES
        assign lane_meta = original_meta[lane];

        tap_file u_original_file (
            .clk               (clk),
            .scan_en           (1'b0),
            .read_select       (read_select[lane*12 +: 12]),
            .read_value        (original_value[lane]),
            .read_step         (original_step[lane]),
            .read_meta         (original_meta[lane]),
            .writeback_enable  (writeback_enable[lane*12 +: 12]),
            .writeback_value   (writeback_value[lane*40 +: 40]),
            .load_value_enable (original.value_enable[lane*12 +: 12]),
            .load_value        (original.value),
            .load_meta         (original.meta),
            .load_step_enable  (original.step_enable[lane*12 +: 12]),
            .load_step         (original.step)
        );

        tap_file u_mutant_file (
            .clk               (clk),
            .scan_en           (1'b0),
            .read_select       (read_select[lane*12 +: 12]),
            .read_value        (mutant_value[lane]),
            .read_step         (mutant_step[lane]),
            .read_meta         (mutant_meta[lane]),
            .writeback_enable  (writeback_enable[lane*12 +: 12]),
            .writeback_value   (writeback_value[lane*40 +: 40]),
            .load_value_enable (mutant.value_enable[lane*12 +: 12]),
            .load_value        (mutant.value),
            .load_meta         (mutant.meta),
            .load_step_enable  (mutant.step_enable[lane*12 +: 12]),
            .load_step         (mutant.step)
        );
`else
        assign lane_meta = read_meta[lane*7 +: 7];
        assign original_value[lane] = read_value[lane*40 +: 40];
        assign original_step[lane] = read_step[lane*40 +: 40];
        assign original_meta[lane] = read_meta[lane*7 +: 7];
        assign mutant_value[lane] = original_value[lane];
        assign mutant_step[lane] = original_step[lane];
        assign mutant_meta[lane] = original_meta[lane];
`endif

        recursion_lane u_recursion_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (1'b0),
            .pass_start       (pass_start),
            .pass_buffer      (pass_buffer),
            .read_select      (read_select[lane*12 +: 12]),
            .read_value       (original_value[lane]),
            .read_step        (original_step[lane]),
            .read_meta        (lane_meta),
            .writeback_enable (writeback_enable[lane*12 +: 12]),
            .writeback_value  (),
            .head_in          (48'd0),
            .head_out         (),
            .weight_enable    (),
            .weight_file      (),
            .weight_buffer    (),
            .weight_index     (),
            .weight_data      (),
            .busy             (lane_busy[lane])
        );
    end

    assign lanes_busy = |lane_busy;

    // ------------------------------------------------------------------------
    // Entries that may differ
    // ------------------------------------------------------------------------

    // An entry is marked when one side writes it alone, or both write it with
    // different data, and cleared when both write the same data. The value
    // input of a tap file takes the load value whenever any entry of the lane
    // loads, so the two sides agree on it only if their lanes both load or
    // both do not.
    logic [ENTRIES-1:0] value_mark = '0;
    logic [ENTRIES-1:0] meta_mark = '0;
    logic [ENTRIES-1:0] step_mark = '0;

    logic [ENTRIES-1:0] original_value_write;
    logic [ENTRIES-1:0] mutant_value_write;
    logic [LANES-1:0]   same_value_input;

    assign original_value_write = original.value_enable | writeback_enable;
    assign mutant_value_write = mutant.value_enable | writeback_enable;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_input
        logic original_loading;
        logic mutant_loading;

        assign original_loading = |original.value_enable[lane*12 +: 12];
        assign mutant_loading = |mutant.value_enable[lane*12 +: 12];
        assign same_value_input[lane] = original_loading == mutant_loading
                                        && (!original_loading || original.value == mutant.value);
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (original_value_write[entry] != mutant_value_write[entry]
                || (original_value_write[entry] && !same_value_input[entry / 12]))
                value_mark[entry] <= 1'b1;
            else if (original_value_write[entry])
                value_mark[entry] <= 1'b0;

            if (original.value_enable[entry] != mutant.value_enable[entry]
                || (original.value_enable[entry] && original.meta != mutant.meta))
                meta_mark[entry] <= 1'b1;
            else if (original.value_enable[entry])
                meta_mark[entry] <= 1'b0;

            if (original.step_enable[entry] != mutant.step_enable[entry]
                || (original.step_enable[entry] && original.step != mutant.step))
                step_mark[entry] <= 1'b1;
            else if (original.step_enable[entry])
                step_mark[entry] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Loader and table checks
    // ------------------------------------------------------------------------

`ifdef TAP_FILES
    `define PAIR_CHECK assume
`else
    `define PAIR_CHECK assert
`endif

    always_comb begin
        `PAIR_CHECK (mutant.load_busy == original.load_busy && mutant.load_done == original.load_done);
        `PAIR_CHECK (mutant.pair_order_event == original.pair_order_event);
        `PAIR_CHECK (mutant.store_read_enable == original.store_read_enable);
        `PAIR_CHECK (mutant.store_read_place == original.store_read_place);
        `PAIR_CHECK (mutant.table_busy == original.table_busy);
        `PAIR_CHECK (mutant.host_acknowledge == original.host_acknowledge);
        `PAIR_CHECK (mutant.host_read_data == original.host_read_data);
        `PAIR_CHECK (u_mutant_table.sram_enable == u_original_table.sram_enable);
        `PAIR_CHECK (u_mutant_table.sram_write == u_original_table.sram_write);
        `PAIR_CHECK (u_mutant_table.sram_address == u_original_table.sram_address);
        `PAIR_CHECK (u_mutant_table.sram_write_data == u_original_table.sram_write_data);
        `PAIR_CHECK ((read_select & (value_mark | meta_mark | step_mark)) == '0);
    end

    // ------------------------------------------------------------------------
    // Tap file checks
    // ------------------------------------------------------------------------

`ifdef TAP_FILES
    logic [ENTRIES-1:0][39:0] original_values;
    logic [ENTRIES-1:0][39:0] mutant_values;
    logic [ENTRIES-1:0][39:0] original_steps;
    logic [ENTRIES-1:0][39:0] mutant_steps;
    logic [ENTRIES-1:0][6:0]  original_metas;
    logic [ENTRIES-1:0][6:0]  mutant_metas;

    assign original_values = {g_lane[1].u_original_file.stored_value, g_lane[0].u_original_file.stored_value};
    assign mutant_values   = {g_lane[1].u_mutant_file.stored_value, g_lane[0].u_mutant_file.stored_value};
    assign original_steps  = {g_lane[1].u_original_file.stored_step, g_lane[0].u_original_file.stored_step};
    assign mutant_steps    = {g_lane[1].u_mutant_file.stored_step, g_lane[0].u_mutant_file.stored_step};
    assign original_metas  = {g_lane[1].u_original_file.stored_meta, g_lane[0].u_original_file.stored_meta};
    assign mutant_metas    = {g_lane[1].u_mutant_file.stored_meta, g_lane[0].u_mutant_file.stored_meta};

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            assert (value_mark[entry] || mutant_values[entry] == original_values[entry]);
            assert (step_mark[entry] || mutant_steps[entry] == original_steps[entry]);
            assert (meta_mark[entry] || mutant_metas[entry] == original_metas[entry]);
        end
        assert (mutant_value == original_value && mutant_step == original_step && mutant_meta == original_meta);
    end
`endif

endmodule
