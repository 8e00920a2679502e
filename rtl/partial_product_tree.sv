// ----------------------------------------------------------------------------
// partial_product_tree.sv
// Carry-save sum of two Booth products, pipelined
// ----------------------------------------------------------------------------

module partial_product_tree #(
    parameter bit SUBTRACT = 1'b0
) (
    input  logic        clk,
    input  logic [19:0] multiplicand_a,
    input  logic [19:0] multiplier_a,
    input  logic [19:0] multiplicand_b,
    input  logic [19:0] multiplier_b,
    output logic [40:0] sum_row,
    output logic [40:0] carry_row
);

    localparam int WIDTH = 41;
    localparam int DIGITS = 10;
    localparam int ROWS = 2 * DIGITS + 2;

    // Each row's sign bit is inverted and -2^(2j+20) is moved into this
    // constant, so no row needs sign extension.
    function automatic logic [WIDTH-1:0] sign_correction();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total = total - (WIDTH'(1) << (2 * digit + 20));
            total = total - (WIDTH'(1) << (2 * digit + 20));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

    // ------------------------------------------------------------------------
    // Booth selection and 3:2 compression
    // ------------------------------------------------------------------------

    // radix-4 digit from multiplier bits 2j+1, 2j, 2j-1 as {negative, two, one}
    function automatic logic [2:0] booth_digit(logic [2:0] bits);
        logic one;
        logic two;
        one = bits[1] ^ bits[0];
        two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        return {bits[2], two, one};
    endfunction

    // The missing +1 of a negative digit is added as a separate bit.
    function automatic logic [20:0] booth_pattern(logic [19:0] multiplicand, logic one, logic two, logic negative);
        logic [20:0] magnitude;
        magnitude = ({21{one}} & {multiplicand[19], multiplicand}) | ({21{two}} & {multiplicand, 1'b0});
        return magnitude ^ {21{negative}};
    endfunction

    // carries above the top column are dropped
    function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] row_a, logic [WIDTH-1:0] row_b, logic [WIDTH-1:0] row_c);
        logic [WIDTH-1:0] majority;
        majority = (row_a & row_b) | (row_a & row_c) | (row_b & row_c);
        return {majority[WIDTH-2:0], 1'b0, row_a ^ row_b ^ row_c};
    endfunction

    // ------------------------------------------------------------------------
    // R1: partial products, four levels (22, 15, 10, 7 rows)
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] product_rows [ROWS];
    logic [WIDTH-1:0] rows_15 [15];
    logic [WIDTH-1:0] rows_10 [10];
    logic [WIDTH-1:0] rows_7 [7];
    logic [WIDTH-1:0] rows_5 [5];

    // Rows 0-9 hold product a and rows 10-19 product b. The +1 of digit j's
    // negation sits in the free column 2j of row j+1. The last digit's +1
    // bits and the rounding half (2^18, split into two 2^17 bits) go into
    // rows 20 and 21 with the sign correction.
    //
    // With SUBTRACT every digit sign of product b is inverted, which negates
    // it. A zero digit then gives an all-ones pattern plus one, still zero.
    always_comb begin
        logic [20:0] extended_a;
        logic [20:0] extended_b;
        logic [2:0]  digit_a;
        logic [2:0]  digit_b;
        logic [20:0] pattern;
        logic        negative_a;
        logic        negative_b;

        negative_a = 1'b0;
        negative_b = 1'b0;
        extended_a = {multiplier_a, 1'b0};
        extended_b = {multiplier_b, 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
            digit_a = booth_digit(extended_a[2*digit +: 3]);
            digit_b = booth_digit(extended_b[2*digit +: 3]);
            digit_b[2] = digit_b[2] ^ SUBTRACT;
            pattern = booth_pattern(multiplicand_a, digit_a[0], digit_a[1], digit_a[2]);
            product_rows[digit] = WIDTH'({~pattern[20], pattern[19:0]}) << (2 * digit);
            pattern = booth_pattern(multiplicand_b, digit_b[0], digit_b[1], digit_b[2]);
            product_rows[DIGITS+digit] = WIDTH'({~pattern[20], pattern[19:0]}) << (2 * digit);
            if (digit > 0) begin
                product_rows[digit] = product_rows[digit] | (WIDTH'(negative_a) << (2 * digit - 2));
                product_rows[DIGITS+digit] = product_rows[DIGITS+digit] | (WIDTH'(negative_b) << (2 * digit - 2));
            end
            negative_a = digit_a[2];
            negative_b = digit_b[2];
        end
        product_rows[2*DIGITS] = SIGN_CORRECTION | {22'd0, negative_a, 1'b1, 17'd0};
        product_rows[2*DIGITS+1] = {22'd0, negative_b, 1'b1, 17'd0};

        // level 1
        for (int group = 0; group < 7; group++) begin
            {rows_15[2*group+1], rows_15[2*group]} = carry_save(product_rows[3*group], product_rows[3*group+1], product_rows[3*group+2]);
        end
        rows_15[14] = product_rows[21];

        // level 2
        for (int group = 0; group < 5; group++) begin
            {rows_10[2*group+1], rows_10[2*group]} = carry_save(rows_15[3*group], rows_15[3*group+1], rows_15[3*group+2]);
        end

        // level 3
        for (int group = 0; group < 3; group++) begin
            {rows_7[2*group+1], rows_7[2*group]} = carry_save(rows_10[3*group], rows_10[3*group+1], rows_10[3*group+2]);
        end
        rows_7[6] = rows_10[9];

        // level 4
        for (int group = 0; group < 2; group++) begin
            {rows_5[2*group+1], rows_5[2*group]} = carry_save(rows_7[3*group], rows_7[3*group+1], rows_7[3*group+2]);
        end
        rows_5[4] = rows_7[6];
    end

    logic [WIDTH-1:0] middle_rows [5];

    always_ff @(posedge clk) begin
        for (int row = 0; row < 5; row++) begin
            middle_rows[row] <= rows_5[row];
        end
    end

    // ------------------------------------------------------------------------
    // R2: three levels (5, 4, 3 rows)
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] fifth_sum;
    logic [WIDTH-1:0] fifth_carry;
    logic [WIDTH-1:0] sixth_sum;
    logic [WIDTH-1:0] sixth_carry;
    logic [WIDTH-1:0] last_sum;
    logic [WIDTH-1:0] last_carry;

    assign {fifth_carry, fifth_sum} = carry_save(middle_rows[0], middle_rows[1], middle_rows[2]);
    assign {sixth_carry, sixth_sum} = carry_save(middle_rows[3], middle_rows[4], fifth_sum);
    assign {last_carry, last_sum} = carry_save(fifth_carry, sixth_sum, sixth_carry);

    always_ff @(posedge clk) begin
        sum_row <= last_sum;
        carry_row <= last_carry;
    end

endmodule
