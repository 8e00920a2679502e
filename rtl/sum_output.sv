// ----------------------------------------------------------------------------
// sum_output.sv
// Output relay and east-edge sum register
// ----------------------------------------------------------------------------

module sum_output (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_sync_n,

    input  logic         sum_valid,
    input  logic         sum_last,
    input  logic [159:0] sum_data,

    output logic [159:0] m_axis_sum_tdata,
    output logic         m_axis_sum_tvalid,
    output logic         m_axis_sum_tlast
);

    logic         relay_valid;
    logic         relay_last;
    logic [159:0] relay_data;

    // ------------------------------------------------------------------------
    // Output relay
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            relay_valid <= 1'b0;
            relay_last  <= 1'b0;
        end
        else begin
            relay_valid <= sum_valid;
            relay_last  <= sum_valid && sum_last;
        end
    end

    always_ff @(posedge clk) begin
        if (sum_valid)
            relay_data <= sum_data;
    end

    // ------------------------------------------------------------------------
    // East-edge register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_sum_tvalid <= 1'b0;
            m_axis_sum_tlast  <= 1'b0;
        end
        else begin
            m_axis_sum_tvalid <= relay_valid && rst_sync_n;
            m_axis_sum_tlast  <= relay_last && rst_sync_n;
        end
    end

    always_ff @(posedge clk) begin
        if (relay_valid)
            m_axis_sum_tdata <= relay_data;
    end

endmodule
