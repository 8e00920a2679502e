// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer and synchronous reset of one domain
// ----------------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    output logic rst_sync_n,
    output logic rst_n,
    output logic in_reset
);

    synchronizer u_synchronizer (
        .clk      (clk),
        .data_in  (reset_in_n),
        .data_out (rst_sync_n)
    );

    // READY and VALID flops take rst_sync_n one edge before the logic takes
    // rst_n, so no transfer completes at the edge where the reset acts.
    always_ff @(posedge clk) begin
        rst_n <= rst_sync_n;
    end

    always_ff @(posedge clk) begin
        in_reset <= !rst_n;
    end

endmodule
