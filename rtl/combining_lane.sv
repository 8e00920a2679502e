// ----------------------------------------------------------------------------
// combining_lane.sv
// Two-layer weight by sample multiply-accumulate
// ----------------------------------------------------------------------------

module combining_lane (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         copy,
    input  logic         zero,
    input  logic         last,
    input  logic [255:0] weights,
    input  logic [4:0]   shift,
    input  logic [127:0] samples,

    output logic         sum_valid,
    output logic         sum_last,
    output logic [79:0]  sum_data,
    output logic         sum_clip
);

    // Sums are kept modulo 2^35, which holds the exact sum of four complex
    // 16x16 products plus the rounding constant.
    localparam int ACC_BITS = 35;
    localparam int ROWS     = 17;

    localparam logic signed [ACC_BITS-1:0] OUT_MAX = 524287;
    localparam logic signed [ACC_BITS-1:0] OUT_MIN = -524288;

    // Booth digit fields, eight digits each
    localparam int ONCE     = 0;
    localparam int TWICE    = 8;
    localparam int NEGATIVE = 16;

    logic [10:0]                phase;
    // Packed, so that synthesis keeps the shift register as named flops
    // instead of mapping it to a memory and renumbering its bits.
    logic [7:0][31:0]           weight;
    logic [4:0]                 shift_amount;
    logic                       last_held;

    logic [3:0]                 port_select;
    logic [3:0]                 port_next;
    logic [31:0]                sample_next;
    logic [23:0]                digits_re;
    logic [23:0]                digits_im;

    logic [1:0][ACC_BITS-1:0]   partial_re;
    logic [1:0][ACC_BITS-1:0]   partial_im;

    logic                       restart;
    logic [ACC_BITS-1:0]        round_constant;
    logic [1:0][ACC_BITS-1:0]   term_re;
    logic [1:0][ACC_BITS-1:0]   term_im;
    logic [1:0][ACC_BITS-1:0]   acc_re;
    logic [1:0][ACC_BITS-1:0]   acc_im;

    logic signed [ACC_BITS-1:0] total_re;
    logic signed [ACC_BITS-1:0] total_im;
    logic signed [ACC_BITS-1:0] scaled_re;
    logic signed [ACC_BITS-1:0] scaled_im;
    logic [19:0]                rounded_re;
    logic [19:0]                rounded_im;
    logic                       layer_clip;
    logic                       first_layer_clip;

    // ------------------------------------------------------------------------
    // Beat phase
    // ------------------------------------------------------------------------

    // Bit k is high in the k-th cycle after the copy edge.
    always_ff @(posedge clk) begin
        if (!rst_n)
            phase <= '0;
        else
            phase <= {phase[9:0], copy};
    end

    // ------------------------------------------------------------------------
    // Weight and shift registers
    // ------------------------------------------------------------------------

    // The weights shift down one pair a cycle, so the multiplier always takes
    // entry 0 and needs no read mux.
    always_ff @(posedge clk) begin
        for (int k = 0; k < 8; k++) begin
            if (copy)
                weight[k] <= zero ? 32'd0 : weights[k*32 +: 32];
            else
                weight[k] <= (k == 7) ? 32'd0 : weight[(k+1) % 8];
        end
    end

    always_ff @(posedge clk) begin
        if (copy)
            shift_amount <= shift;
    end

    always_ff @(posedge clk) begin
        if (copy)
            last_held <= last;
    end

    // ------------------------------------------------------------------------
    // Sample digits
    // ------------------------------------------------------------------------

    // The relay holds the samples for the whole beat, so each port is fetched
    // and Booth encoded one cycle ahead of its product.
    assign port_next = copy ? 4'b0001 : {port_select[2:0], port_select[3]};

    always_ff @(posedge clk) begin
        if (!rst_n)
            port_select <= 4'b0001;
        else
            port_select <= port_next;
    end

    always_comb begin
        sample_next = '0;
        for (int p = 0; p < 4; p++) begin
            if (port_next[p])
                sample_next = sample_next | samples[p*32 +: 32];
        end
    end

    always_ff @(posedge clk) begin
        digits_re <= booth_encode(sample_next[15:0]);
        digits_im <= booth_encode(sample_next[31:16]);
    end

    // ------------------------------------------------------------------------
    // Product trees
    // ------------------------------------------------------------------------

    // Each part is reduced to carry-save form in one cycle. The real part
    // takes the second product negated, which flips its digit signs.
    always_ff @(posedge clk) begin
        partial_re <= product_tree(weight[0][15:0], digits_re, 1'b0, weight[0][31:16], digits_im, 1'b1);
        partial_im <= product_tree(weight[0][15:0], digits_im, 1'b0, weight[0][31:16], digits_re, 1'b0);
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // The sums stay in carry-save form, so the loop holds no carry chain.
    // They restart from the rounding constant on the first port of each layer.
    // Once the weights have shifted out the products are zero and the sums
    // hold until the next copy.
    assign restart        = phase[1] || phase[5];
    assign round_constant = (shift_amount == 5'd0) ? '0 : ACC_BITS'(1) << (shift_amount - 5'd1);

    assign term_re = restart ? {ACC_BITS'(0), round_constant} : acc_re;
    assign term_im = restart ? {ACC_BITS'(0), round_constant} : acc_im;

    always_ff @(posedge clk) begin
        acc_re <= compress(term_re[0], term_re[1], partial_re[0], partial_re[1]);
        acc_im <= compress(term_im[0], term_im[1], partial_im[0], partial_im[1]);
    end

    // ------------------------------------------------------------------------
    // Resolve, shift and saturate
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        total_re <= acc_re[0] + acc_re[1];
        total_im <= acc_im[0] + acc_im[1];
    end

    assign scaled_re  = total_re >>> shift_amount;
    assign scaled_im  = total_im >>> shift_amount;
    assign rounded_re = saturate(scaled_re);
    assign rounded_im = saturate(scaled_im);

    always_ff @(posedge clk) begin
        if (phase[6])
            sum_data[39:0] <= {rounded_im, rounded_re};
        if (phase[10])
            sum_data[79:40] <= {rounded_im, rounded_re};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_last  <= 1'b0;
        end
        else begin
            sum_valid <= phase[10];
            sum_last  <= phase[10] && last_held;
        end
    end

    // ------------------------------------------------------------------------
    // Clip flag
    // ------------------------------------------------------------------------

    // The first layer's clip is held from phase 6, so the flag covers both
    // layers and leaves with sum_valid.
    assign layer_clip = out_of_range(scaled_re) || out_of_range(scaled_im);

    always_ff @(posedge clk) begin
        if (phase[6])
            first_layer_clip <= layer_clip;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            sum_clip <= 1'b0;
        else
            sum_clip <= phase[10] && (first_layer_clip || layer_clip);
    end

    // ------------------------------------------------------------------------
    // Radix-4 Booth digits of a signed 16-bit operand
    // ------------------------------------------------------------------------

    function automatic logic [23:0] booth_encode(input logic [15:0] value);
        logic [16:0] padded;
        logic [7:0]  negative;
        logic [7:0]  twice;
        logic [7:0]  once;

        padded = {value, 1'b0};
        for (int k = 0; k < 8; k++) begin
            negative[k] = padded[2*k+2];
            once[k]     = padded[2*k+1] ^ padded[2*k];
            twice[k]    = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k])
                        | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
        end
        return {negative, twice, once};
    endfunction

    // ------------------------------------------------------------------------
    // Sum of two products in carry-save form
    // ------------------------------------------------------------------------

    // Rows are sign extended to the full width. Identical sign columns are
    // merged by logic optimization, so the tree stays close to a hand-trimmed
    // one. The +1 of a negated row goes into the empty low bits of the next
    // row, and the last two go into a row of their own.
    function automatic logic [1:0][ACC_BITS-1:0] product_tree(
        input logic [15:0] weight_a,
        input logic [23:0] digits_a,
        input logic        negate_a,
        input logic [15:0] weight_b,
        input logic [23:0] digits_b,
        input logic        negate_b
    );
        logic [ACC_BITS-1:0] rows [ROWS];
        logic [ACC_BITS-1:0] a;
        logic [ACC_BITS-1:0] b;
        logic [ACC_BITS-1:0] c;
        logic [ACC_BITS-1:0] multiple;
        logic                negative;
        logic                last_a;
        logic                last_b;
        int                  count;

        for (int r = 0; r < ROWS; r++)
            rows[r] = '0;

        for (int k = 0; k < 8; k++) begin
            multiple = '0;
            if (digits_a[ONCE+k])
                multiple = ACC_BITS'(signed'(weight_a));
            else if (digits_a[TWICE+k])
                multiple = ACC_BITS'(signed'(weight_a)) << 1;
            negative = digits_a[NEGATIVE+k] ^ negate_a;
            rows[k] = rows[k] | ((negative ? ~multiple : multiple) << (2*k));
            if (k < 7)
                rows[k+1][2*k] = negative;
            else
                last_a = negative;

            multiple = '0;
            if (digits_b[ONCE+k])
                multiple = ACC_BITS'(signed'(weight_b));
            else if (digits_b[TWICE+k])
                multiple = ACC_BITS'(signed'(weight_b)) << 1;
            negative = digits_b[NEGATIVE+k] ^ negate_b;
            rows[8+k] = rows[8+k] | ((negative ? ~multiple : multiple) << (2*k));
            if (k < 7)
                rows[9+k][2*k] = negative;
            else
                last_b = negative;
        end

        rows[16][14] = last_a ^ last_b;
        rows[16][15] = last_a & last_b;

        // Rows per level: 17, 12, 8, 6, 4, 3, 2
        count = ROWS;
        for (int level = 0; level < 6; level++) begin
            for (int g = 0; g < count / 3; g++) begin
                a = rows[3*g];
                b = rows[3*g+1];
                c = rows[3*g+2];
                rows[2*g]   = a ^ b ^ c;
                rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
            end
            for (int r = 3 * (count / 3); r < count; r++)
                rows[r - count / 3] = rows[r];
            count = 2 * (count / 3) + count % 3;
        end

        return {rows[1], rows[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Carry-save adder of four operands
    // ------------------------------------------------------------------------

    function automatic logic [1:0][ACC_BITS-1:0] compress(
        input logic [ACC_BITS-1:0] a,
        input logic [ACC_BITS-1:0] b,
        input logic [ACC_BITS-1:0] c,
        input logic [ACC_BITS-1:0] d
    );
        logic [ACC_BITS-1:0] sum;
        logic [ACC_BITS-1:0] carry;

        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {((sum & carry) | (sum & d) | (carry & d)) << 1, sum ^ carry ^ d};
    endfunction

    // ------------------------------------------------------------------------
    // Clip to 20 bits
    // ------------------------------------------------------------------------

    function automatic logic [19:0] saturate(input logic signed [ACC_BITS-1:0] value);
        if (value > OUT_MAX)
            return 20'h7ffff;
        else if (value < OUT_MIN)
            return 20'h80000;
        else
            return value[19:0];
    endfunction

    // Same comparisons as saturate, so synthesis shares them
    function automatic logic out_of_range(input logic signed [ACC_BITS-1:0] value);
        return value > OUT_MAX || value < OUT_MIN;
    endfunction

endmodule
