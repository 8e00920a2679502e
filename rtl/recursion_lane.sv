// ----------------------------------------------------------------------------
// recursion_lane.sv
// Tap recursion, pair accumulation and weight write
// ----------------------------------------------------------------------------

module recursion_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pass_start,
    input  logic        pass_buffer,
    output logic [11:0] read_select,
    input  logic [39:0] read_value,
    input  logic [39:0] read_step,
    input  logic [6:0]  read_meta,
    output logic [11:0] writeback_enable,
    output logic [39:0] writeback_value,
    input  logic [47:0] head_in,
    output logic [47:0] head_out,
    output logic        weight_enable,
    output logic        weight_file,
    output logic        weight_buffer,
    output logic [2:0]  weight_index,
    output logic [31:0] weight_data,
    output logic        weight_clip,
    output logic        busy
);

    localparam int ENTRIES = 12;
    localparam logic [25:0] ROUND_WEIGHT = 26'd8;

    // ------------------------------------------------------------------------
    // R0: read select and operand register
    // ------------------------------------------------------------------------

    logic       pass_buffer_held;
    logic [3:0] read_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select <= '0;
            pass_buffer_held <= 1'b0;
        end else if (pass_start) begin
            read_select <= 12'd1;
            pass_buffer_held <= pass_buffer;
        end else begin
            read_select <= read_select << 1;
        end
    end

    always_comb begin
        read_index = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (read_select[entry]) begin
                read_index = read_index | 4'(entry);
            end
        end
    end

    logic [39:0] operand_value;
    logic [39:0] operand_step;
    logic [6:0]  operand_meta;
    logic        operand_valid;
    logic        operand_first;
    logic        operand_last;
    logic [3:0]  operand_index;
    logic        operand_buffer;

    always_ff @(posedge clk) begin
        operand_value <= read_value;
        operand_step <= read_step;
        operand_meta <= read_meta;
        operand_index <= read_index;
        operand_buffer <= pass_buffer_held;
    end

    // entry flags decoded from the one-hot select
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            operand_valid <= |read_select;
            operand_first <= read_select[0];
            operand_last <= read_select[ENTRIES-1];
        end
    end

    // ------------------------------------------------------------------------
    // R1 and R2: multiplier
    // ------------------------------------------------------------------------

    logic [40:0] real_sum;
    logic [40:0] real_carry;
    logic [40:0] imag_sum;
    logic [40:0] imag_carry;

    complex_multiplier u_multiplier (
        .clk        (clk),
        .value      (operand_value),
        .step       (operand_step),
        .real_sum   (real_sum),
        .real_carry (real_carry),
        .imag_sum   (imag_sum),
        .imag_carry (imag_carry)
    );

    // ------------------------------------------------------------------------
    // R1: pair accumulators
    // ------------------------------------------------------------------------

    logic       entry_counted;
    logic       entry_head;
    logic       entry_start;
    logic [3:0] entry_pair;
    logic       run_entry;
    logic       head_entry;
    logic       pass_first;

    assign entry_counted = operand_meta[0];
    assign entry_head = operand_meta[1];
    assign entry_start = operand_meta[2];
    assign entry_pair = operand_meta[6:3];

    assign run_entry = operand_valid & entry_counted & ~entry_head;
    assign head_entry = operand_valid & entry_counted & entry_head;
    assign pass_first = operand_first;

    logic signed [23:0] value_real;
    logic signed [23:0] value_imag;

    assign value_real = 24'(signed'(operand_value[19:0]));
    assign value_imag = 24'(signed'(operand_value[39:20]));

    logic signed [23:0] run_real;
    logic signed [23:0] run_imag;
    logic signed [23:0] run_base_real;
    logic signed [23:0] run_base_imag;
    logic [23:0]        run_next_real;
    logic [23:0]        run_next_imag;
    logic               run_carry_real;
    logic               run_carry_imag;

    assign run_base_real = entry_start ? 24'sd0 : run_real;
    assign run_base_imag = entry_start ? 24'sd0 : run_imag;

    prefix_adder #(
        .WIDTH (24)
    ) u_run_real (
        .operand_a (run_base_real),
        .operand_b (value_real),
        .carry_in  (1'b0),
        .sum       (run_next_real),
        .carry_out (run_carry_real)
    );

    prefix_adder #(
        .WIDTH (24)
    ) u_run_imag (
        .operand_a (run_base_imag),
        .operand_b (value_imag),
        .carry_in  (1'b0),
        .sum       (run_next_imag),
        .carry_out (run_carry_imag)
    );

    always_ff @(posedge clk) begin
        if (run_entry) begin
            run_real <= run_next_real;
            run_imag <= run_next_imag;
        end
    end

    // The head sum restarts at each pass's entry 0 rather than at pass_start,
    // because the previous pass still reads it in its entry 11 slot.
    logic signed [23:0] head_real;
    logic signed [23:0] head_imag;
    logic signed [23:0] head_base_real;
    logic signed [23:0] head_base_imag;
    logic signed [23:0] head_addend_real;
    logic signed [23:0] head_addend_imag;

    assign head_base_real = pass_first ? 24'sd0 : head_real;
    assign head_base_imag = pass_first ? 24'sd0 : head_imag;
    assign head_addend_real = head_entry ? value_real : 24'sd0;
    assign head_addend_imag = head_entry ? value_imag : 24'sd0;

    logic [23:0] head_next_real;
    logic [23:0] head_next_imag;
    logic        head_carry_real;
    logic        head_carry_imag;

    prefix_adder #(
        .WIDTH (24)
    ) u_head_real (
        .operand_a (head_base_real),
        .operand_b (head_addend_real),
        .carry_in  (1'b0),
        .sum       (head_next_real),
        .carry_out (head_carry_real)
    );

    prefix_adder #(
        .WIDTH (24)
    ) u_head_imag (
        .operand_a (head_base_imag),
        .operand_b (head_addend_imag),
        .carry_in  (1'b0),
        .sum       (head_next_imag),
        .carry_out (head_carry_imag)
    );

    always_ff @(posedge clk) begin
        if (pass_first | head_entry) begin
            head_real <= head_next_real;
            head_imag <= head_next_imag;
        end
    end

    assign head_out = {head_imag, head_real};

    // last run of the pass
    logic       run_seen;
    logic [3:0] run_pair;

    always_ff @(posedge clk) begin
        if (pass_first) begin
            run_seen <= run_entry;
        end else if (run_entry) begin
            run_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (run_entry) begin
            run_pair <= entry_pair;
        end
    end

    // R1 to R2 tags
    logic       stage2_valid;
    logic       stage2_final;
    logic [3:0] stage2_index;
    logic       stage2_buffer;
    logic       stage2_run;
    logic [3:0] stage2_pair;

    always_ff @(posedge clk) begin
        stage2_index <= operand_index;
        stage2_buffer <= operand_buffer;
        stage2_run <= entry_counted & ~entry_head;
        stage2_pair <= entry_pair;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_final <= 1'b0;
        end else begin
            stage2_valid <= operand_valid;
            stage2_final <= operand_last;
        end
    end

    // ------------------------------------------------------------------------
    // R2: pair weight
    // ------------------------------------------------------------------------

    // In entry 11's slot the lane writes its last run once more, now with
    // the next lane's head sum added.
    logic       final_slot;
    logic       weight_write;
    logic [3:0] weight_pair;

    assign final_slot = stage2_final;
    assign weight_write = final_slot ? run_seen : (stage2_valid & stage2_run);
    assign weight_pair = final_slot ? run_pair : stage2_pair;

    logic signed [23:0] head_in_real;
    logic signed [23:0] head_in_imag;
    logic [25:0]        run_wide_real;
    logic [25:0]        run_wide_imag;
    logic [25:0]        head_wide_real;
    logic [25:0]        head_wide_imag;
    logic [25:0]        pair_sum_real;
    logic [25:0]        pair_sum_imag;
    logic [25:0]        pair_carry_real;
    logic [25:0]        pair_carry_imag;
    logic [25:0]        rounded_real;
    logic [25:0]        rounded_imag;
    logic               rounded_carry_real;
    logic               rounded_carry_imag;
    logic [15:0]        weight_real;
    logic [15:0]        weight_imag;

    assign head_in_real = final_slot ? head_in[23:0] : 24'sd0;
    assign head_in_imag = final_slot ? head_in[47:24] : 24'sd0;

    assign run_wide_real = 26'(run_real);
    assign run_wide_imag = 26'(run_imag);
    assign head_wide_real = 26'(head_in_real);
    assign head_wide_imag = 26'(head_in_imag);

    // run + head + 8 as one carry-save row pair, the 8 being a constant row
    always_comb begin
        pair_sum_real = run_wide_real ^ head_wide_real ^ ROUND_WEIGHT;
        pair_sum_imag = run_wide_imag ^ head_wide_imag ^ ROUND_WEIGHT;
        pair_carry_real = ((run_wide_real & head_wide_real) | (run_wide_real & ROUND_WEIGHT) | (head_wide_real & ROUND_WEIGHT)) << 1;
        pair_carry_imag = ((run_wide_imag & head_wide_imag) | (run_wide_imag & ROUND_WEIGHT) | (head_wide_imag & ROUND_WEIGHT)) << 1;
    end

    prefix_adder #(
        .WIDTH (26)
    ) u_weight_real (
        .operand_a (pair_sum_real),
        .operand_b (pair_carry_real),
        .carry_in  (1'b0),
        .sum       (rounded_real),
        .carry_out (rounded_carry_real)
    );

    prefix_adder #(
        .WIDTH (26)
    ) u_weight_imag (
        .operand_a (pair_sum_imag),
        .operand_b (pair_carry_imag),
        .carry_in  (1'b0),
        .sum       (rounded_imag),
        .carry_out (rounded_carry_imag)
    );

    // saturate to Q2.14
    always_comb begin
        if (rounded_real[25:19] == {7{rounded_real[25]}}) begin
            weight_real = rounded_real[19:4];
        end else begin
            weight_real = rounded_real[25] ? 16'h8000 : 16'h7fff;
        end
        if (rounded_imag[25:19] == {7{rounded_imag[25]}}) begin
            weight_imag = rounded_imag[19:4];
        end else begin
            weight_imag = rounded_imag[25] ? 16'h8000 : 16'h7fff;
        end
    end

    // weight port
    always_ff @(posedge clk) begin
        weight_file <= weight_pair[3];
        weight_index <= weight_pair[2:0];
        weight_buffer <= stage2_buffer;
        weight_data <= {weight_imag, weight_real};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_enable <= 1'b0;
        end else begin
            weight_enable <= weight_write;
        end
    end

    // clip flag of the weight written
    logic weight_saturated;

    assign weight_saturated = !(rounded_real[25:19] == {7{rounded_real[25]}}) || !(rounded_imag[25:19] == {7{rounded_imag[25]}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight_clip <= 1'b0;
        end else begin
            weight_clip <= weight_write & weight_saturated;
        end
    end

    // R2 to R3 tags
    logic       stage3_valid;
    logic [3:0] stage3_index;

    always_ff @(posedge clk) begin
        stage3_index <= stage2_index;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    // ------------------------------------------------------------------------
    // R3: carry-propagate add, saturation of v'
    // ------------------------------------------------------------------------

    // The half-LSB rounding constant is already in the carry-save rows.
    logic [40:0] product_real;
    logic [40:0] product_imag;
    logic        carry_real;
    logic        carry_imag;

    prefix_adder #(
        .WIDTH (41)
    ) u_add_real (
        .operand_a (real_sum),
        .operand_b (real_carry),
        .carry_in  (1'b0),
        .sum       (product_real),
        .carry_out (carry_real)
    );

    prefix_adder #(
        .WIDTH (41)
    ) u_add_imag (
        .operand_a (imag_sum),
        .operand_b (imag_carry),
        .carry_in  (1'b0),
        .sum       (product_imag),
        .carry_out (carry_imag)
    );

    logic [19:0] next_real;
    logic [19:0] next_imag;

    // saturate to Q1.19
    always_comb begin
        if (product_real[40:38] == {3{product_real[40]}}) begin
            next_real = product_real[38:19];
        end else begin
            next_real = product_real[40] ? 20'h80000 : 20'h7ffff;
        end
        if (product_imag[40:38] == {3{product_imag[40]}}) begin
            next_imag = product_imag[38:19];
        end else begin
            next_imag = product_imag[40] ? 20'h80000 : 20'h7ffff;
        end
    end

    logic [11:0] writeback_select;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            writeback_select[entry] = stage3_valid & (stage3_index == 4'(entry));
        end
    end

    always_ff @(posedge clk) begin
        writeback_value <= {next_imag, next_real};
    end

    // ------------------------------------------------------------------------
    // R4: write-back enable
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writeback_enable <= '0;
        end else begin
            writeback_enable <= writeback_select;
        end
    end

    assign busy = pass_start | (|read_select) | operand_valid | stage2_valid | stage3_valid | (|writeback_enable);

endmodule
