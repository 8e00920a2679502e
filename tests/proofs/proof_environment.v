// ----------------------------------------------------------------------------
// proof_environment.v
// Clocks and legal reset inputs for mutant proofs
// ----------------------------------------------------------------------------

// One step of the formal global clock is half a clk cycle. axil_clk is clk
// divided by two with its rising edges on rising edges of clk, and each reset
// input, once low, stays low for at least 8 cycles of its own clock.
module proof_environment (
    input  rst_n_free,
    input  axil_rst_n_free,
    output clk,
    output axil_clk,
    output rst_n,
    output axil_rst_n
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg [1:0] phase = 2'd0;

    always @($global_clock)
        phase <= phase + 2'd1;

    assign clk      = phase[0];
    assign axil_clk = phase[0] ^ phase[1];

    // ------------------------------------------------------------------------
    // Core reset, 8 clk cycles
    // ------------------------------------------------------------------------

    reg [3:0] core_hold = 4'd0;
    reg       core_low  = 1'b0;

    assign rst_n = rst_n_free && core_hold == 4'd0;

    always @($global_clock) begin
        core_low <= !rst_n;
        if (!rst_n && !core_low)
            core_hold <= 4'd15;
        else if (core_hold != 4'd0)
            core_hold <= core_hold - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Register reset, 8 axil_clk cycles
    // ------------------------------------------------------------------------

    reg [4:0] axil_hold = 5'd0;
    reg       axil_low  = 1'b0;

    assign axil_rst_n = axil_rst_n_free && axil_hold == 5'd0;

    always @($global_clock) begin
        axil_low <= !axil_rst_n;
        if (!axil_rst_n && !axil_low)
            axil_hold <= 5'd31;
        else if (axil_hold != 5'd0)
            axil_hold <= axil_hold - 5'd1;
    end

endmodule
