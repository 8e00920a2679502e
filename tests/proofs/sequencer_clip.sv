// ----------------------------------------------------------------------------
// sequencer_clip.sv
// Proof harness of the clip flag relays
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

// Loader, lane and slot inputs are free here, so the proof covers any
// loader and lanes, legal or not.
module sequencer_clip (
    input  logic         rst_n_free,

    input  logic         beat_valid,
    input  logic [4:0]   beat_user,
    input  logic         beat_last,
    input  logic         lanes_busy,
    input  logic         load_busy,
    input  logic         load_done,
    input  logic [11:0]  config_subcarriers,
    input  logic [4:0]   config_shift,
    input  logic [1:0]   slot_full,
    input  logic         tap_framing_event,
    input  logic         pair_order_event,
    input  logic [1:0]   sum_clip_next,
    input  logic [1:0]   weight_clip_next,
    input  logic [7:0]   status_clear
);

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

    // The synchronizer starts from zeros, so both sequencers are reset at
    // the first edge. Without that reset the two load_request flops start
    // apart and the pair need not agree.
    reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .rst_sync_n (core_rst_sync_n),
        .rst_n      (core_rst_n),
        .in_reset   (core_in_reset)
    );

    // ------------------------------------------------------------------------
    // Lane clip flags
    // ------------------------------------------------------------------------

    // The lanes register their flags on the core reset, as the sequencer does.
    logic [1:0] sum_clip;
    logic [1:0] weight_clip;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            sum_clip    <= '0;
            weight_clip <= '0;
        end else begin
            sum_clip    <= sum_clip_next;
            weight_clip <= weight_clip_next;
        end
    end

    // ------------------------------------------------------------------------
    // Original and mutant sequencers
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic         combine_copy;
        logic         combine_zero;
        logic         combine_buffer;
        logic [4:0]   combine_shift;
        logic         combine_last;
        logic [1:0]   weight_clear;
        logic         pass_start;
        logic         pass_buffer;
        logic         load_start;
        logic         load_slot;
        logic [3:0]   load_symbol;
        logic [1:0][1:0] slot_leave;
        logic [7:0]   status;
        logic [12:0]  state;
    } side_t;

    side_t original;
    side_t mutant;

    sequencer u_original (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .beat_valid         (beat_valid),
        .beat_user          (beat_user),
        .beat_last          (beat_last),
        .combine_copy       (original.combine_copy),
        .combine_zero       (original.combine_zero),
        .combine_buffer     (original.combine_buffer),
        .combine_shift      (original.combine_shift),
        .combine_last       (original.combine_last),
        .weight_clear       (original.weight_clear),
        .pass_start         (original.pass_start),
        .pass_buffer        (original.pass_buffer),
        .lanes_busy         (lanes_busy),
        .load_start         (original.load_start),
        .load_slot          (original.load_slot),
        .load_symbol        (original.load_symbol),
        .load_busy          (load_busy),
        .load_done          (load_done),
        .config_subcarriers (config_subcarriers),
        .config_shift       (config_shift),
        .slot_full          (slot_full),
        .slot_leave         (original.slot_leave),
        .tap_framing_event  (tap_framing_event),
        .pair_order_event   (pair_order_event),
        .sum_clip           (sum_clip),
        .weight_clip        (weight_clip),
        .status_clear       (status_clear),
        .status             (original.status),
        .state              (original.state)
    );

    sequencer_mutant u_mutant (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .beat_valid         (beat_valid),
        .beat_user          (beat_user),
        .beat_last          (beat_last),
        .combine_copy       (mutant.combine_copy),
        .combine_zero       (mutant.combine_zero),
        .combine_buffer     (mutant.combine_buffer),
        .combine_shift      (mutant.combine_shift),
        .combine_last       (mutant.combine_last),
        .weight_clear       (mutant.weight_clear),
        .pass_start         (mutant.pass_start),
        .pass_buffer        (mutant.pass_buffer),
        .lanes_busy         (lanes_busy),
        .load_start         (mutant.load_start),
        .load_slot          (mutant.load_slot),
        .load_symbol        (mutant.load_symbol),
        .load_busy          (load_busy),
        .load_done          (load_done),
        .config_subcarriers (config_subcarriers),
        .config_shift       (config_shift),
        .slot_full          (slot_full),
        .slot_leave         (mutant.slot_leave),
        .tap_framing_event  (tap_framing_event),
        .pair_order_event   (pair_order_event),
        .sum_clip           (sum_clip),
        .weight_clip        (weight_clip),
        .status_clear       (status_clear),
        .status             (mutant.status),
        .state              (mutant.state)
    );

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    always_comb
        assert (mutant == original);

endmodule
