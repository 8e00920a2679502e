// ----------------------------------------------------------------------------
// prefix_adder_tb.sv
// Prefix adder against plain addition at several widths
// ----------------------------------------------------------------------------

module prefix_adder_tb;

    localparam int CHECKS = 5;
    localparam logic [7*CHECKS-1:0] WIDTHS = {7'd1, 7'd7, 7'd16, 7'd64, 7'd41};
    localparam int RANDOM_VECTORS = 20000;

    logic [63:0]       operand_a;
    logic [63:0]       operand_b;
    logic              carry_in;
    logic [CHECKS-1:0] mismatch;

    // ------------------------------------------------------------------------
    // Adders under test
    // ------------------------------------------------------------------------

    for (genvar check = 0; check < CHECKS; check++) begin : width_check
        localparam int WIDTH = int'(WIDTHS[7*check +: 7]);

        logic [WIDTH-1:0] sum;
        logic             carry_out;
        logic [WIDTH:0]   expected;

        prefix_adder #(
            .WIDTH (WIDTH)
        ) dut (
            .operand_a (operand_a[WIDTH-1:0]),
            .operand_b (operand_b[WIDTH-1:0]),
            .carry_in  (carry_in),
            .sum       (sum),
            .carry_out (carry_out)
        );

        assign expected = (WIDTH+1)'(operand_a[WIDTH-1:0]) + (WIDTH+1)'(operand_b[WIDTH-1:0]) + (WIDTH+1)'(carry_in);
        assign mismatch[check] = {carry_out, sum} !== expected;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int errors;
    int vectors;

    task automatic apply(input logic [63:0] a, input logic [63:0] b, input logic c);
        operand_a = a;
        operand_b = b;
        carry_in = c;
        #1;
        vectors++;
        if (mismatch != '0) begin
            errors++;
            if (errors <= 10) begin
                $display("FAIL: a=%h b=%h cin=%b mismatch=%b", a, b, c, mismatch);
            end
        end
    endtask

    localparam int CORNERS = 10;
    localparam logic [64*CORNERS-1:0] CORNER = {
        64'h0000_0080_0000_0000,
        64'h0000_0100_0000_0000,
        64'h0000_00ff_ffff_ffff,
        64'haaaa_aaaa_aaaa_aaaa,
        64'h5555_5555_5555_5555,
        64'h7fff_ffff_ffff_ffff,
        64'h8000_0000_0000_0000,
        64'h0000_0000_0000_0001,
        64'hffff_ffff_ffff_ffff,
        64'h0000_0000_0000_0000
    };

    initial begin
        errors = 0;
        vectors = 0;

        // corner operand pairs
        for (int first = 0; first < CORNERS; first++) begin
            for (int second = 0; second < CORNERS; second++) begin
                apply(CORNER[64*first +: 64], CORNER[64*second +: 64], 1'b0);
                apply(CORNER[64*first +: 64], CORNER[64*second +: 64], 1'b1);
            end
        end

        // carry chains of every length
        for (int length = 0; length <= 64; length++) begin
            apply(~(64'hffff_ffff_ffff_ffff << length), 64'd1, 1'b0);
            apply(~(64'hffff_ffff_ffff_ffff << length), 64'd0, 1'b1);
        end

        // random operands
        for (int vector = 0; vector < RANDOM_VECTORS; vector++) begin
            apply({$urandom(), $urandom()}, {$urandom(), $urandom()}, 1'($urandom()));
        end

        if (errors == 0) begin
            $display("PASS: prefix_adder_tb, %0d vectors at widths 41 64 16 7 1", vectors);
        end else begin
            $display("FAIL: prefix_adder_tb, %0d of %0d vectors wrong", errors, vectors);
            $fatal(1, "mismatches found");
        end
        $finish;
    end

endmodule
