// ----------------------------------------------------------------------------
// sample_input.sv
// West-edge sample register, paced TREADY and lane relays
// ----------------------------------------------------------------------------

module sample_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_sync_n,

    input  logic [127:0] s_axis_smp_tdata,
    input  logic [4:0]   s_axis_smp_tuser,
    input  logic         s_axis_smp_tvalid,
    input  logic         s_axis_smp_tlast,
    output logic         s_axis_smp_tready,

    output logic         beat_valid,
    output logic [4:0]   beat_user,
    output logic         beat_last,

    output logic [127:0] relay0,
    output logic [127:0] relay1
);

    localparam int BEAT_GAP   = 12;
    localparam int SYMBOL_GAP = 80;

    logic         accept;
    logic [127:0] input_data;
    logic [4:0]   input_user;
    logic         input_last;
    logic [6:0]   gap_count;

    assign accept = s_axis_smp_tvalid && s_axis_smp_tready;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (accept) begin
            input_data <= s_axis_smp_tdata;
            input_user <= s_axis_smp_tuser;
            input_last <= s_axis_smp_tlast;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= accept;
    end

    assign beat_user = input_user;
    assign beat_last = input_last;

    // ------------------------------------------------------------------------
    // Ready pacing
    // ------------------------------------------------------------------------

    // The symbol gap is loaded one edge late from the registered TLAST, so
    // the count starts one lower. This keeps the input pin off the counter.
    always_ff @(posedge clk) begin
        if (!rst_n)
            gap_count <= '0;
        else if (accept)
            gap_count <= 7'(BEAT_GAP - 2);
        else if (beat_valid && input_last)
            gap_count <= 7'(SYMBOL_GAP - 3);
        else if (gap_count != '0)
            gap_count <= gap_count - 7'd1;
    end

    // TREADY falls with the reset synchronizer output, one edge before the
    // synchronous reset acts, so no beat is taken at that edge.
    always_ff @(posedge clk) begin
        if (!rst_n)
            s_axis_smp_tready <= 1'b0;
        else
            s_axis_smp_tready <= rst_sync_n && !accept && gap_count == '0;
    end

    // ------------------------------------------------------------------------
    // Lane relays
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            relay0 <= input_data;
            relay1 <= input_data;
        end
    end

endmodule
