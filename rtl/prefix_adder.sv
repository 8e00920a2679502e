// ----------------------------------------------------------------------------
// prefix_adder.sv
// Parallel prefix carry-propagate adder
// ----------------------------------------------------------------------------

// Kogge-Stone graph, fanout one at every level (A Family of Adders, section 3)
module prefix_adder #(
    parameter int WIDTH = 41
) (
    input  logic [WIDTH-1:0] operand_a,
    input  logic [WIDTH-1:0] operand_b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    function automatic int level_count(int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(WIDTH);

    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] carry;

    assign half_sum = operand_a ^ operand_b;

    // ------------------------------------------------------------------------
    // Prefix tree
    // ------------------------------------------------------------------------

    for (genvar level = 0; level <= LEVELS; level++) begin : tree
        localparam int SPAN = (level == 0) ? 0 : 1 << (level - 1);

        for (genvar position = 0; position < WIDTH; position++) begin : node
            logic group_generate;
            logic group_propagate;

            if (level == 0 && position == 0) begin : first
                // carry in enters as the generate of bit 0
                assign group_generate = (operand_a[0] & operand_b[0]) | (half_sum[0] & carry_in);
                assign group_propagate = half_sum[0];
            end else if (level == 0) begin : bits
                assign group_generate = operand_a[position] & operand_b[position];
                assign group_propagate = half_sum[position];
            end else if (position >= SPAN) begin : black
                assign group_generate = tree[level-1].node[position].group_generate | (tree[level-1].node[position].group_propagate & tree[level-1].node[position-SPAN].group_generate);
                assign group_propagate = tree[level-1].node[position].group_propagate & tree[level-1].node[position-SPAN].group_propagate;
            end else begin : buffer
                assign group_generate = tree[level-1].node[position].group_generate;
                assign group_propagate = tree[level-1].node[position].group_propagate;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    for (genvar position = 0; position < WIDTH; position++) begin : result
        if (position == 0) begin : first
            assign carry[position] = carry_in;
        end else begin : upper
            assign carry[position] = tree[LEVELS].node[position-1].group_generate;
        end
    end

    assign sum = half_sum ^ carry;
    assign carry_out = tree[LEVELS].node[WIDTH-1].group_generate;

endmodule
