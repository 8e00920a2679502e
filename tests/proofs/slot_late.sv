// ----------------------------------------------------------------------------
// slot_late.sv
// Proof harness of tap writer mutants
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

// The writers take their slot leaves from a real sequencer, run with the
// sample input, loader and recursion lanes of the block, so abandons keep the
// spacing of the sample TREADY and loads and passes keep their lengths. All
// other inputs are free.
module slot_late (
    input  logic         rst_n_free,

    input  logic [127:0] s_axis_smp_tdata,
    input  logic [4:0]   s_axis_smp_tuser,
    input  logic         s_axis_smp_tvalid,
    input  logic         s_axis_smp_tlast,

    input  logic [63:0]  s_axis_tap_tdata,
    input  logic         s_axis_tap_tvalid,
    input  logic         s_axis_tap_tlast,

    input  logic [11:0]  config_subcarriers,
    input  logic [4:0]   config_shift,
    input  logic [7:0]   status_clear,
    input  logic [1:0]   sum_clip,

    input  logic [63:0]  store_read_data,
    input  logic [63:0]  table_read_data,
    input  logic [79:0]  read_value,
    input  logic [79:0]  read_step,
    input  logic [13:0]  read_meta
);

    localparam int LANES = 2;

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
    // Sample input
    // ------------------------------------------------------------------------

    logic       s_axis_smp_tready;
    logic       beat_valid;
    logic [4:0] beat_user;
    logic       beat_last;

    sample_input u_sample_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .rst_sync_n        (core_rst_sync_n),
        .s_axis_smp_tdata  (s_axis_smp_tdata),
        .s_axis_smp_tuser  (s_axis_smp_tuser),
        .s_axis_smp_tvalid (s_axis_smp_tvalid),
        .s_axis_smp_tlast  (s_axis_smp_tlast),
        .s_axis_smp_tready (s_axis_smp_tready),
        .beat_valid        (beat_valid),
        .beat_user         (beat_user),
        .beat_last         (beat_last),
        .relay0            (),
        .relay1            ()
    );

    // ------------------------------------------------------------------------
    // Sequencer and loader
    // ------------------------------------------------------------------------

    logic             load_start;
    logic             load_slot;
    logic [3:0]       load_symbol;
    logic             load_busy;
    logic             load_done;
    logic             pair_order_event;
    logic             pass_start;
    logic             pass_buffer;
    logic             lanes_busy;
    logic [LANES-1:0] weight_clip;
    logic [1:0]       slot_full;
    logic [1:0][1:0]  slot_leave;
    logic             tap_framing_event;

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .beat_valid         (beat_valid),
        .beat_user          (beat_user),
        .beat_last          (beat_last),
        .combine_copy       (),
        .combine_zero       (),
        .combine_buffer     (),
        .combine_shift      (),
        .combine_last       (),
        .weight_clear       (),
        .pass_start         (pass_start),
        .pass_buffer        (pass_buffer),
        .lanes_busy         (lanes_busy),
        .load_start         (load_start),
        .load_slot          (load_slot),
        .load_symbol        (load_symbol),
        .load_busy          (load_busy),
        .load_done          (load_done),
        .config_subcarriers (config_subcarriers),
        .config_shift       (config_shift),
        .slot_full          (slot_full),
        .slot_leave         (slot_leave),
        .tap_framing_event  (tap_framing_event),
        .pair_order_event   (pair_order_event),
        .sum_clip           (sum_clip),
        .weight_clip        (weight_clip),
        .status_clear       (status_clear),
        .status             (),
        .state              ()
    );

    tap_loader #(
        .LANES (LANES)
    ) u_tap_loader (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .load_start         (load_start),
        .load_slot          (load_slot),
        .load_symbol        (load_symbol),
        .load_busy          (load_busy),
        .load_done          (load_done),
        .store_read_enable  (),
        .store_read_place   (),
        .store_read_data    (store_read_data),
        .table_busy         (),
        .table_read_enable  (),
        .table_read_address (),
        .table_read_data    (table_read_data),
        .load_value_enable  (),
        .load_value         (),
        .load_meta          (),
        .load_step_enable   (),
        .load_step          (),
        .pair_order_event   (pair_order_event)
    );

    // ------------------------------------------------------------------------
    // Recursion lanes
    // ------------------------------------------------------------------------

    // Free read data stands for any tap file content.
    logic [LANES-1:0] lane_busy;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        recursion_lane u_recursion_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (1'b0),
            .pass_start       (pass_start),
            .pass_buffer      (pass_buffer),
            .read_select      (),
            .read_value       (read_value[lane*40 +: 40]),
            .read_step        (read_step[lane*40 +: 40]),
            .read_meta        (read_meta[lane*7 +: 7]),
            .writeback_enable (),
            .writeback_value  (),
            .head_in          (48'd0),
            .head_out         (),
            .weight_enable    (),
            .weight_file      (),
            .weight_buffer    (),
            .weight_index     (),
            .weight_data      (),
            .weight_clip      (weight_clip[lane]),
            .busy             (lane_busy[lane])
        );
    end

    assign lanes_busy = |lane_busy;

    // ------------------------------------------------------------------------
    // Original and mutant writers
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic        tap_tready;
        logic        store_write_enable;
        logic [9:0]  store_write_place;
        logic [63:0] store_write_data;
        logic [1:0]  slot_full;
        logic        tap_framing_event;
    } side_t;

    side_t original;
    side_t mutant;

    assign slot_full = original.slot_full;
    assign tap_framing_event = original.tap_framing_event;

    tap_writer #(
        .LANES (LANES)
    ) u_original (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rst_sync_n         (core_rst_sync_n),
        .s_axis_tap_tdata   (s_axis_tap_tdata),
        .s_axis_tap_tvalid  (s_axis_tap_tvalid),
        .s_axis_tap_tlast   (s_axis_tap_tlast),
        .s_axis_tap_tready  (original.tap_tready),
        .store_write_enable (original.store_write_enable),
        .store_write_place  (original.store_write_place),
        .store_write_data   (original.store_write_data),
        .slot_full          (original.slot_full),
        .slot_leave         (slot_leave),
        .tap_framing_event  (original.tap_framing_event)
    );

    tap_writer_mutant #(
        .LANES (LANES)
    ) u_mutant (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rst_sync_n         (core_rst_sync_n),
        .s_axis_tap_tdata   (s_axis_tap_tdata),
        .s_axis_tap_tvalid  (s_axis_tap_tvalid),
        .s_axis_tap_tlast   (s_axis_tap_tlast),
        .s_axis_tap_tready  (mutant.tap_tready),
        .store_write_enable (mutant.store_write_enable),
        .store_write_place  (mutant.store_write_place),
        .store_write_data   (mutant.store_write_data),
        .slot_full          (mutant.slot_full),
        .slot_leave         (slot_leave),
        .tap_framing_event  (mutant.tap_framing_event)
    );

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    always_comb
        assert (mutant == original);

    // ------------------------------------------------------------------------
    // Leave order and late count
    // ------------------------------------------------------------------------

    // These hold in the design itself and are checked, not assumed; without
    // them PDR does not converge. Slot crossings not yet taken by the writer
    // come in order as the batch on slot_leave, a running load of symbol 13
    // and the pending abandons, and they alternate between the slots.
    logic [7:0]      late_slots;
    logic [1:0][1:0] pending;
    logic            load_crossing;
    logic            position;
    logic [3:0]      pending_count;
    logic [3:0]      rest_count;
    logic            rest_first;
    logic            next_leave;

    assign late_slots = u_original.late_slots;
    assign pending    = u_sequencer.leave_pending;

    assign load_crossing = u_sequencer.load_active && u_sequencer.loader_symbol == 4'd13;
    assign position      = u_sequencer.abandon_pending ? u_sequencer.target_slot
                                                       : u_sequencer.loader_slot ^ load_crossing;
    assign pending_count = 4'(pending[0]) + 4'(pending[1]);
    assign rest_count    = pending_count + 4'(load_crossing);
    assign rest_first    = position ^ rest_count[0];
    assign next_leave    = rest_first ^ slot_leave[0][0] ^ slot_leave[1][0];

    always_comb begin
        assert (pending[0] <= 2'd2 && pending[1] <= 2'd2);
        assert (u_sequencer.load_active == (load_start || load_busy || load_done));
        assert (!u_sequencer.load_active || slot_leave == '0);
        assert (u_sequencer.abandon_pending || pending == '0);
        assert (pending[!position] == pending[position] || pending[!position] == pending[position] + 2'd1);
        assert (!load_crossing || u_sequencer.loader_slot == (position ^ !pending_count[0]));
        assert (slot_leave[!rest_first] == slot_leave[rest_first]
                || slot_leave[!rest_first] == slot_leave[rest_first] + 2'd1);
        assert (!u_sequencer.load_active || slot_full[u_sequencer.loader_slot]);
        assert (slot_full != 2'b11 || late_slots == '0);
        for (int slot = 0; slot < 2; slot++)
            assert (!slot_full[slot] || late_slots == '0 || (late_slots == 8'd1 && next_leave == slot[0]));
        assert (u_mutant.late_slots == late_slots);
        assert (u_mutant.write_slot == u_original.write_slot && u_mutant.record == u_original.record
                && u_mutant.offset == u_original.offset && u_mutant.discarding == u_original.discarding
                && u_mutant.input_valid == u_original.input_valid && u_mutant.input_last == u_original.input_last);
    end

endmodule
