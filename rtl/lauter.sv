// ----------------------------------------------------------------------------
// lauter.sv
// Uplink weight expander and combiner, top level
// ----------------------------------------------------------------------------

module lauter #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axil_clk,
    input  logic         axil_rst_n,

    input  logic [127:0] s_axis_smp_tdata,
    input  logic [4:0]   s_axis_smp_tuser,
    input  logic         s_axis_smp_tvalid,
    input  logic         s_axis_smp_tlast,
    output logic         s_axis_smp_tready,

    output logic [159:0] m_axis_sum_tdata,
    output logic         m_axis_sum_tvalid,
    output logic         m_axis_sum_tlast,

    input  logic [63:0]  s_axis_tap_tdata,
    input  logic         s_axis_tap_tvalid,
    input  logic         s_axis_tap_tlast,
    output logic         s_axis_tap_tready,

    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_sync_n;
    logic core_rst_n;
    logic core_in_reset;
    logic axil_rst_sync_n;
    logic axil_core_rst_n;
    logic axil_in_reset;

    reset_sync u_core_reset (
        .clk        (clk),
        .reset_in_n (rst_n),
        .rst_sync_n (core_rst_sync_n),
        .rst_n      (core_rst_n),
        .in_reset   (core_in_reset)
    );

    reset_sync u_axil_reset (
        .clk        (axil_clk),
        .reset_in_n (axil_rst_n),
        .rst_sync_n (axil_rst_sync_n),
        .rst_n      (axil_core_rst_n),
        .in_reset   (axil_in_reset)
    );

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Sample input
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic [4:0]   beat_user;
    logic         beat_last;
    logic [127:0] relay0;
    logic [127:0] relay1;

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
        .relay0            (relay0),
        .relay1            (relay1)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    logic [11:0] config_subcarriers;
    logic [4:0]  config_shift;
    logic [7:0]  status;
    logic [7:0]  status_clear;
    logic [12:0] state;
    logic        host_request;
    logic        host_write;
    logic [7:0]  host_address;
    logic        host_part;
    logic [19:0] host_write_data;
    logic [2:0]  host_write_strobe;
    logic        host_acknowledge;
    logic [19:0] host_read_data;

    register_file #(
        .LANES (LANES)
    ) u_register_file (
        .axil_clk           (axil_clk),
        .rst_n              (axil_core_rst_n),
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
        .status             (status),
        .status_clear       (status_clear),
        .state              (state),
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

    // ------------------------------------------------------------------------
    // Tap writer and tap store
    // ------------------------------------------------------------------------

    logic        store_write_enable;
    logic [9:0]  store_write_place;
    logic [63:0] store_write_data;
    logic        store_read_enable;
    logic [9:0]  store_read_place;
    logic [63:0] store_read_data;
    logic [1:0]  slot_full;
    logic [1:0][1:0] slot_leave;
    logic        tap_framing_event;

    tap_writer #(
        .LANES (LANES)
    ) u_tap_writer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .rst_sync_n         (core_rst_sync_n),
        .s_axis_tap_tdata   (s_axis_tap_tdata),
        .s_axis_tap_tvalid  (s_axis_tap_tvalid),
        .s_axis_tap_tlast   (s_axis_tap_tlast),
        .s_axis_tap_tready  (s_axis_tap_tready),
        .store_write_enable (store_write_enable),
        .store_write_place  (store_write_place),
        .store_write_data   (store_write_data),
        .slot_full          (slot_full),
        .slot_leave         (slot_leave),
        .tap_framing_event  (tap_framing_event)
    );

    tap_store u_tap_store (
        .clk          (clk),
        .write_enable (store_write_enable),
        .write_place  (store_write_place),
        .write_data   (store_write_data),
        .read_enable  (store_read_enable),
        .read_place   (store_read_place),
        .read_data    (store_read_data)
    );

    // ------------------------------------------------------------------------
    // Tap loader and rotation table
    // ------------------------------------------------------------------------

    logic                  load_start;
    logic                  load_slot;
    logic [3:0]            load_symbol;
    logic                  load_busy;
    logic                  load_done;
    logic                  table_busy;
    logic                  table_read_enable;
    logic [7:0]            table_read_address;
    logic [63:0]           table_read_data;
    logic [LANES*12-1:0]   load_value_enable;
    logic [39:0]           load_value;
    logic [6:0]            load_meta;
    logic [LANES*12-1:0]   load_step_enable;
    logic [39:0]           load_step;
    logic                  pair_order_event;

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
        .store_read_enable  (store_read_enable),
        .store_read_place   (store_read_place),
        .store_read_data    (store_read_data),
        .table_busy         (table_busy),
        .table_read_enable  (table_read_enable),
        .table_read_address (table_read_address),
        .table_read_data    (table_read_data),
        .load_value_enable  (load_value_enable),
        .load_value         (load_value),
        .load_meta          (load_meta),
        .load_step_enable   (load_step_enable),
        .load_step          (load_step),
        .pair_order_event   (pair_order_event)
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
    // Sequencer
    // ------------------------------------------------------------------------

    logic       combine_copy;
    logic       combine_zero;
    logic       combine_buffer;
    logic [4:0] combine_shift;
    logic       combine_last;
    logic [1:0] weight_clear;
    logic       pass_start;
    logic       pass_buffer;
    logic       lanes_busy;
    logic [1:0] sum_clip;
    logic [LANES-1:0] weight_clip;

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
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
        .status             (status),
        .state              (state)
    );

    // ------------------------------------------------------------------------
    // Recursion lanes and tap files
    // ------------------------------------------------------------------------

    logic [LANES-1:0]    lane_busy;
    logic [LANES*48-1:0] head_sum;
    logic [LANES-1:0]    weight_enable;
    logic [LANES-1:0]    weight_file;
    logic [LANES-1:0]    weight_buffer;
    logic [LANES*3-1:0]  weight_index;
    logic [LANES*32-1:0] weight_data;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        logic [11:0] read_select;
        logic [39:0] read_value;
        logic [39:0] read_step;
        logic [6:0]  read_meta;
        logic [11:0] writeback_enable;
        logic [39:0] writeback_value;
        logic [47:0] head_in;

        if (lane == LANES - 1) begin : g_last
            assign head_in = '0;
        end else begin : g_inner
            assign head_in = head_sum[(lane+1)*48 +: 48];
        end

        tap_file u_tap_file (
            .clk               (clk),
            .scan_en           (scan_en),
            .read_select       (read_select),
            .read_value        (read_value),
            .read_step         (read_step),
            .read_meta         (read_meta),
            .writeback_enable  (writeback_enable),
            .writeback_value   (writeback_value),
            .load_value_enable (load_value_enable[lane*12 +: 12]),
            .load_value        (load_value),
            .load_meta         (load_meta),
            .load_step_enable  (load_step_enable[lane*12 +: 12]),
            .load_step         (load_step)
        );

        recursion_lane u_recursion_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .pass_start       (pass_start),
            .pass_buffer      (pass_buffer),
            .read_select      (read_select),
            .read_value       (read_value),
            .read_step        (read_step),
            .read_meta        (read_meta),
            .writeback_enable (writeback_enable),
            .writeback_value  (writeback_value),
            .head_in          (head_in),
            .head_out         (head_sum[lane*48 +: 48]),
            .weight_enable    (weight_enable[lane]),
            .weight_file      (weight_file[lane]),
            .weight_buffer    (weight_buffer[lane]),
            .weight_index     (weight_index[lane*3 +: 3]),
            .weight_data      (weight_data[lane*32 +: 32]),
            .weight_clip      (weight_clip[lane]),
            .busy             (lane_busy[lane])
        );

    end

    assign lanes_busy = |lane_busy;

    // ------------------------------------------------------------------------
    // Weight files and combining lanes
    // ------------------------------------------------------------------------

    logic [159:0] sum_data;
    logic [1:0]   sum_valid;
    logic [1:0]   sum_last;

    for (genvar side = 0; side < 2; side++) begin : g_combine

        localparam int SIDE = side;

        logic [LANES-1:0] write_enable;
        logic [255:0]     weights;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_port
            assign write_enable[lane] = weight_enable[lane] & (weight_file[lane] == side);
        end

        weight_file #(
            .LANES (LANES)
        ) u_weight_file (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .write_enable (write_enable),
            .write_buffer (weight_buffer),
            .write_index  (weight_index),
            .write_data   (weight_data),
            .clear        (weight_clear),
            .read_buffer  (combine_buffer),
            .read_data    (weights)
        );

        combining_lane u_combining_lane (
            .clk       (clk),
            .rst_n     (core_rst_n),
            .copy      (combine_copy),
            .zero      (combine_zero),
            .last      (combine_last),
            .weights   (weights),
            .shift     (combine_shift),
            .samples   (SIDE == 0 ? relay0 : relay1),
            .sum_valid (sum_valid[side]),
            .sum_last  (sum_last[side]),
            .sum_data  (sum_data[side*80 +: 80]),
            .sum_clip  (sum_clip[side])
        );

    end

    // ------------------------------------------------------------------------
    // Sum output
    // ------------------------------------------------------------------------

    sum_output u_sum_output (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .rst_sync_n        (core_rst_sync_n),
        .sum_valid         (sum_valid[0]),
        .sum_last          (sum_last[0]),
        .sum_data          (sum_data),
        .m_axis_sum_tdata  (m_axis_sum_tdata),
        .m_axis_sum_tvalid (m_axis_sum_tvalid),
        .m_axis_sum_tlast  (m_axis_sum_tlast)
    );

endmodule
