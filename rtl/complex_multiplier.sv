// ----------------------------------------------------------------------------
// complex_multiplier.sv
// Complex 20x20 Booth product in carry-save form
// ----------------------------------------------------------------------------

module complex_multiplier (
    input  logic        clk,
    input  logic [39:0] value,
    input  logic [39:0] step,
    output logic [40:0] real_sum,
    output logic [40:0] real_carry,
    output logic [40:0] imag_sum,
    output logic [40:0] imag_carry
);

    logic [19:0] value_real;
    logic [19:0] value_imag;

    assign value_real = value[19:0];
    assign value_imag = value[39:20];

    // ------------------------------------------------------------------------
    // Real part, vr*sr - vi*si
    // ------------------------------------------------------------------------

    partial_product_tree #(
        .SUBTRACT (1'b1)
    ) u_real_tree (
        .clk            (clk),
        .multiplicand_a (value_real),
        .multiplier_a   (step[19:0]),
        .multiplicand_b (value_imag),
        .multiplier_b   (step[39:20]),
        .sum_row        (real_sum),
        .carry_row      (real_carry)
    );

    // ------------------------------------------------------------------------
    // Imaginary part, vr*si + vi*sr
    // ------------------------------------------------------------------------

    partial_product_tree #(
        .SUBTRACT (1'b0)
    ) u_imag_tree (
        .clk            (clk),
        .multiplicand_a (value_real),
        .multiplier_a   (step[39:20]),
        .multiplicand_b (value_imag),
        .multiplier_b   (step[19:0]),
        .sum_row        (imag_sum),
        .carry_row      (imag_carry)
    );

endmodule
