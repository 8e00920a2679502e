// ----------------------------------------------------------------------------
// recursion_lane_tb.sv
// Recursion lane and tap file against the formulas
// ----------------------------------------------------------------------------

module recursion_lane_tb;

    localparam int ENTRIES = 12;
    localparam int PASSES = 300;
    localparam int RING = 64;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        pass_start;
    logic        pass_buffer;
    logic [11:0] read_select;
    logic [39:0] read_value;
    logic [39:0] read_step;
    logic [6:0]  read_meta;
    logic [11:0] writeback_enable;
    logic [39:0] writeback_value;
    logic [47:0] head_in;
    logic [47:0] head_out;
    logic        weight_enable;
    logic        weight_file;
    logic        weight_buffer;
    logic [2:0]  weight_index;
    logic [31:0] weight_data;
    logic        weight_clip;
    logic        busy;
    logic [11:0] load_value_enable;
    logic [39:0] load_value;
    logic [6:0]  load_meta;
    logic [11:0] load_step_enable;
    logic [39:0] load_step;

    recursion_lane u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .pass_start       (pass_start),
        .pass_buffer      (pass_buffer),
        .read_select      (read_select),
        .read_value       (read_value),
        .read_step        (read_step),
        .read_meta        (read_meta),
        .writeback_enable (writeback_enable),
        .writeback_value  (writeback_value),
        .head_in          (head_in),
        .head_out         (head_out),
        .weight_enable    (weight_enable),
        .weight_file      (weight_file),
        .weight_buffer    (weight_buffer),
        .weight_index     (weight_index),
        .weight_data      (weight_data),
        .weight_clip      (weight_clip),
        .busy             (busy)
    );

    tap_file u_taps (
        .clk               (clk),
        .scan_en           (scan_en),
        .read_select       (read_select),
        .read_value        (read_value),
        .read_step         (read_step),
        .read_meta         (read_meta),
        .writeback_enable  (writeback_enable),
        .writeback_value   (writeback_value),
        .load_value_enable (load_value_enable),
        .load_value        (load_value),
        .load_meta         (load_meta),
        .load_step_enable  (load_step_enable),
        .load_step         (load_step)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #5;
            clk = ~clk;
        end
    end

    int cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    logic [39:0] model_value [ENTRIES];
    logic [39:0] model_step [ENTRIES];
    logic [6:0]  model_meta [ENTRIES];
    logic [23:0] model_run_real;
    logic [23:0] model_run_imag;

    function automatic logic [19:0] saturate20(longint x);
        if (x > 524287) begin
            return 20'h7ffff;
        end
        if (x < -524288) begin
            return 20'h80000;
        end
        return x[19:0];
    endfunction

    function automatic logic [15:0] saturate16(longint x);
        if (x > 32767) begin
            return 16'h7fff;
        end
        if (x < -32768) begin
            return 16'h8000;
        end
        return x[15:0];
    endfunction

    function automatic longint part(logic [39:0] word, logic upper);
        logic signed [19:0] bits;
        bits = upper ? word[39:20] : word[19:0];
        return longint'(bits);
    endfunction

    function automatic longint part24(logic [23:0] bits);
        return longint'(signed'(bits));
    endfunction

    // v' = sat20((v*s + 2^18) >>> 19) per part
    function automatic logic [39:0] recursion_step(logic [39:0] value, logic [39:0] step);
        longint product_real;
        longint product_imag;
        product_real = part(value, 0) * part(step, 0) - part(value, 1) * part(step, 1);
        product_imag = part(value, 0) * part(step, 1) + part(value, 1) * part(step, 0);
        return {saturate20((product_imag + 262144) >>> 19), saturate20((product_real + 262144) >>> 19)};
    endfunction

    // w = sat16((S + 8) >>> 4) per part
    function automatic logic [31:0] pair_weight(longint sum_real, longint sum_imag);
        return {saturate16((sum_imag + 8) >>> 4), saturate16((sum_real + 8) >>> 4)};
    endfunction

    // Clip causes of a weight write: bits 0 and 1 the real part above and
    // below its range, 2 and 3 the imaginary part, 4 and 5 a part exactly at
    // 0x7fff or 0x8000 with no part clipped.
    function automatic logic [5:0] weight_clip_kind(longint sum_real, longint sum_imag);
        longint      rounded [2];
        logic [5:0]  kind;

        rounded[0] = (sum_real + 8) >>> 4;
        rounded[1] = (sum_imag + 8) >>> 4;
        kind = '0;
        for (int p = 0; p < 2; p++) begin
            kind[2*p] = rounded[p] > 32767;
            kind[2*p+1] = rounded[p] < -32768;
        end
        if (kind[3:0] == '0) begin
            for (int p = 0; p < 2; p++) begin
                kind[4] = kind[4] | (rounded[p] == 32767);
                kind[5] = kind[5] | (rounded[p] == -32768);
            end
        end
        return kind;
    endfunction

    // ------------------------------------------------------------------------
    // Expected events, by cycle
    // ------------------------------------------------------------------------

    logic        expect_weight [RING];
    logic [36:0] expect_weight_word [RING];
    logic [5:0]  expect_clip_kind [RING];
    logic [11:0] expect_writeback [RING];
    logic [39:0] expect_writeback_value [RING];
    logic        expect_head [RING];
    logic [47:0] expect_head_value [RING];
    logic        drive_head [RING];
    logic [47:0] drive_head_value [RING];
    int          busy_until;

    int errors;
    int weight_writes;
    int final_writes;
    int head_final_writes;
    int writebacks;
    int value_saturations;
    int weight_saturations;
    int clip_kinds [6];
    int back_to_back;
    int meta_hits [ENTRIES*8];

    task automatic report_error(input string what);
        errors++;
        if (errors <= 20) begin
            $display("FAIL: cycle %0d: %s", cycle, what);
        end
    endtask

    task automatic check_cycle();
        int slot;
        slot = cycle % RING;

        if (weight_enable !== expect_weight[slot]) begin
            report_error($sformatf("weight_enable %b, expected %b", weight_enable, expect_weight[slot]));
        end else if (expect_weight[slot]) begin
            weight_writes++;
            if ({weight_file, weight_buffer, weight_index, weight_data} !== expect_weight_word[slot]) begin
                report_error($sformatf("weight port %h, expected %h", {weight_file, weight_buffer, weight_index, weight_data}, expect_weight_word[slot]));
            end
        end

        // the clip flag goes with the write of a saturated weight, and only then
        if (weight_clip !== (expect_weight[slot] && expect_clip_kind[slot][3:0] != '0)) begin
            report_error($sformatf("weight_clip %b with weight_enable %b, clip kind %b", weight_clip, expect_weight[slot], expect_clip_kind[slot]));
        end else if (expect_weight[slot]) begin
            for (int kind = 0; kind < 6; kind++) begin
                if (expect_clip_kind[slot][kind]) begin
                    clip_kinds[kind]++;
                end
            end
        end

        if (writeback_enable !== expect_writeback[slot]) begin
            report_error($sformatf("writeback_enable %h, expected %h", writeback_enable, expect_writeback[slot]));
        end else if (expect_writeback[slot] != '0) begin
            writebacks++;
            if (writeback_value !== expect_writeback_value[slot]) begin
                report_error($sformatf("writeback_value %h, expected %h", writeback_value, expect_writeback_value[slot]));
            end
        end

        if (expect_head[slot] && head_out !== expect_head_value[slot]) begin
            report_error($sformatf("head_out %h, expected %h", head_out, expect_head_value[slot]));
        end

        if (busy !== (cycle <= busy_until)) begin
            report_error($sformatf("busy %b", busy));
        end

        expect_weight[slot] = 1'b0;
        expect_clip_kind[slot] = '0;
        expect_writeback[slot] = '0;
        expect_head[slot] = 1'b0;
        drive_head[slot] = 1'b0;
    endtask

    // end of the current cycle, start of the next with idle inputs
    task automatic next_cycle();
        int slot;
        #1;
        check_cycle();
        @(negedge clk);
        slot = cycle % RING;
        pass_start = 1'b0;
        pass_buffer = 1'($urandom());
        load_value_enable = '0;
        load_step_enable = '0;
        load_value = 40'({$urandom(), $urandom()});
        load_step = 40'({$urandom(), $urandom()});
        load_meta = 7'($urandom());
        head_in = drive_head[slot] ? drive_head_value[slot] : 48'({$urandom(), $urandom()});
    endtask

    // ------------------------------------------------------------------------
    // Pass issue
    // ------------------------------------------------------------------------

    function automatic int slot_of(int offset);
        return (cycle + offset) % RING;
    endfunction

    function automatic logic [23:0] random_head_part();
        case ($urandom() % 4)
            0: return '0;
            1: return 24'($urandom());
            2: return 24'(signed'(20'($urandom())));
            default: return (($urandom() % 2) != 0 ? 24'hffffff : 24'h000000) ^ 24'($urandom() % 4096);
        endcase
    endfunction

    // pass_start is driven in this cycle, so P = cycle + 1
    task automatic issue_pass();
        logic        buffer;
        logic [47:0] head_value;
        logic [23:0] head_real;
        logic [23:0] head_imag;
        logic [3:0]  last_pair;
        logic        seen_run;
        logic [39:0] next_value [ENTRIES];
        logic        counted;
        logic        head;
        logic        start;
        logic [31:0] weight;

        buffer = 1'($urandom());
        pass_start = 1'b1;
        pass_buffer = buffer;
        if (cycle < busy_until - 4) begin
            report_error("pass issued too early");
        end
        if (cycle == busy_until - 4) begin
            back_to_back++;
        end

        head_value = {random_head_part(), random_head_part()};
        drive_head[slot_of(14)] = 1'b1;
        drive_head_value[slot_of(14)] = head_value;

        head_real = '0;
        head_imag = '0;
        seen_run = 1'b0;
        last_pair = '0;

        for (int entry = 0; entry < ENTRIES; entry++) begin
            counted = model_meta[entry][0];
            head = model_meta[entry][1];
            start = model_meta[entry][2];
            meta_hits[entry*8 + int'({start, head, counted})]++;

            next_value[entry] = recursion_step(model_value[entry], model_step[entry]);
            if (next_value[entry][19:0] == 20'h7ffff || next_value[entry][19:0] == 20'h80000) begin
                value_saturations++;
            end
            expect_writeback[slot_of(entry + 5)] = 12'd1 << entry;
            expect_writeback_value[slot_of(entry + 5)] = next_value[entry];

            if (counted && head) begin
                head_real = head_real + 24'(signed'(model_value[entry][19:0]));
                head_imag = head_imag + 24'(signed'(model_value[entry][39:20]));
            end

            if (counted && !head) begin
                if (start) begin
                    model_run_real = 24'(signed'(model_value[entry][19:0]));
                    model_run_imag = 24'(signed'(model_value[entry][39:20]));
                end else begin
                    model_run_real = model_run_real + 24'(signed'(model_value[entry][19:0]));
                    model_run_imag = model_run_imag + 24'(signed'(model_value[entry][39:20]));
                end
                seen_run = 1'b1;
                last_pair = model_meta[entry][6:3];
                if (entry < ENTRIES - 1) begin
                    weight = pair_weight(part24(model_run_real), part24(model_run_imag));
                    expect_weight[slot_of(entry + 4)] = 1'b1;
                    expect_weight_word[slot_of(entry + 4)] = {last_pair[3], buffer, last_pair[2:0], weight};
                    expect_clip_kind[slot_of(entry + 4)] = weight_clip_kind(part24(model_run_real), part24(model_run_imag));
                end
            end
        end

        // final write with the next lane's head sum
        if (seen_run) begin
            weight = pair_weight(part24(model_run_real) + part24(head_value[23:0]), part24(model_run_imag) + part24(head_value[47:24]));
            if (weight[15:0] == 16'h7fff || weight[15:0] == 16'h8000) begin
                weight_saturations++;
            end
            final_writes++;
            if (head_value != '0) begin
                head_final_writes++;
            end
            expect_weight[slot_of(15)] = 1'b1;
            expect_weight_word[slot_of(15)] = {last_pair[3], buffer, last_pair[2:0], weight};
            expect_clip_kind[slot_of(15)] = weight_clip_kind(part24(model_run_real) + part24(head_value[23:0]),
                                                             part24(model_run_imag) + part24(head_value[47:24]));
        end

        expect_head[slot_of(14)] = 1'b1;
        expect_head_value[slot_of(14)] = {head_imag, head_real};

        for (int entry = 0; entry < ENTRIES; entry++) begin
            model_value[entry] = next_value[entry];
        end
        busy_until = cycle + 16;
    endtask

    // ------------------------------------------------------------------------
    // Loads
    // ------------------------------------------------------------------------

    function automatic logic [19:0] random_part();
        case ($urandom() % 11)
            0: return 20'h00000;
            1: return 20'h00001;
            2: return 20'hfffff;
            3: return 20'h7ffff;
            4: return 20'h80000;
            5: return 20'h40000;
            6: return 20'($urandom() % 4096) - 20'd2048;
            7: return 20'(signed'(16'($urandom()))) << 3;
            8: return 20'h7fff0 | 20'($urandom() % 8);
            default: return 20'($urandom());
        endcase
    endfunction

    // legal run structure: optional head run, then runs that open with start
    logic [6:0] planned_meta [ENTRIES];

    task automatic legal_meta();
        int head_length;
        int run_left;
        logic [3:0] pair;
        head_length = (($urandom() % 2) != 0) ? int'($urandom() % 9) : 0;
        pair = 4'($urandom());
        run_left = 0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (entry < head_length) begin
                planned_meta[entry] = {pair, 3'b011};
            end else if ($urandom() % 5 == 0) begin
                planned_meta[entry] = {4'($urandom()), 3'b000};
            end else if (run_left == 0) begin
                pair = 4'($urandom());
                run_left = 1 + int'($urandom() % 8);
                planned_meta[entry] = {pair, 3'b101};
                run_left--;
            end else begin
                planned_meta[entry] = {pair, 3'b001};
                run_left--;
            end
        end
    endtask

    // one entry a cycle, value with meta and step apart
    localparam int LEGAL = 0;
    localparam int RANDOM = 1;
    localparam int SWEEP = 2;

    // A sweep gives entry e the flags {start, head, counted} = (e + shift) % 8,
    // so eight sweeps reach every flag pattern at every entry.
    task automatic full_reload(input int kind, input int shift);
        legal_meta();
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (kind == RANDOM) begin
                planned_meta[entry] = 7'($urandom());
            end else if (kind == SWEEP) begin
                planned_meta[entry] = {4'($urandom()), 3'((entry + shift) % 8)};
            end
            load_value_enable = 12'd1 << entry;
            load_value = {random_part(), random_part()};
            load_meta = planned_meta[entry];
            model_value[entry] = load_value;
            model_meta[entry] = load_meta;
            next_cycle();
            load_step_enable = 12'd1 << entry;
            load_step = {random_part(), random_part()};
            model_step[entry] = load_step;
            next_cycle();
        end
    endtask

    // a random entry set written with one word on either port
    task automatic sparse_load();
        logic [11:0] entries;
        entries = 12'($urandom()) & 12'($urandom());
        if (($urandom() % 2) != 0) begin
            load_value_enable = entries;
            load_value = {random_part(), random_part()};
            load_meta = 7'($urandom());
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (entries[entry]) begin
                    model_value[entry] = load_value;
                    model_meta[entry] = load_meta;
                end
            end
        end else begin
            load_step_enable = entries;
            load_step = {random_part(), random_part()};
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (entries[entry]) begin
                    model_step[entry] = load_step;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        errors = 0;
        weight_writes = 0;
        final_writes = 0;
        head_final_writes = 0;
        writebacks = 0;
        value_saturations = 0;
        weight_saturations = 0;
        back_to_back = 0;
        busy_until = -100;
        cycle = 0;
        for (int kind = 0; kind < 6; kind++) begin
            clip_kinds[kind] = 0;
        end
        for (int slot = 0; slot < RING; slot++) begin
            expect_weight[slot] = 1'b0;
            expect_clip_kind[slot] = '0;
            expect_writeback[slot] = '0;
            expect_head[slot] = 1'b0;
            drive_head[slot] = 1'b0;
        end
        for (int hit = 0; hit < ENTRIES * 8; hit++) begin
            meta_hits[hit] = 0;
        end

        scan_en = 1'b0;
        rst_n = 1'b0;
        @(negedge clk);
        pass_start = 1'b0;
        pass_buffer = 1'b0;
        load_value_enable = '0;
        load_step_enable = '0;
        head_in = '0;
        repeat (4) begin
            next_cycle();
        end
        rst_n = 1'b1;
        next_cycle();

        // first pass needs a run that opens with start
        full_reload(LEGAL, 0);

        for (int pass = 0; pass < PASSES; pass++) begin
            int choice;
            choice = pass == 0 ? 0 : int'($urandom() % 8);
            if (pass >= 1 && pass <= 8) begin
                choice = 4;
            end
            while (cycle < busy_until - 4) begin
                next_cycle();
            end
            if (choice == 1) begin
                full_reload(($urandom() % 3) == 0 ? RANDOM : LEGAL, 0);
            end else if (choice == 2) begin
                while (cycle <= busy_until) begin
                    next_cycle();
                end
                repeat (1 + $urandom() % 4) begin
                    sparse_load();
                    next_cycle();
                end
            end else if (choice == 4) begin
                full_reload(SWEEP, pass - 1);
            end else if (choice == 3) begin
                repeat ($urandom() % 6) begin
                    next_cycle();
                end
            end
            if (choice == 1 || choice == 2 || choice == 4) begin
                while (cycle <= busy_until) begin
                    next_cycle();
                end
            end
            issue_pass();
            next_cycle();
        end

        repeat (20) begin
            next_cycle();
        end

        // coverage of the scenarios the checks rely on
        for (int hit = 0; hit < ENTRIES * 8; hit++) begin
            if (meta_hits[hit] == 0) begin
                report_error($sformatf("entry %0d never saw {start, head, counted} = %b", hit / 8, 3'(hit % 8)));
            end
        end
        if (value_saturations == 0 || weight_saturations == 0 || head_final_writes == 0 || back_to_back == 0) begin
            report_error("a saturation, head or back-to-back case was never reached");
        end
        for (int kind = 0; kind < 6; kind++) begin
            if (clip_kinds[kind] == 0) begin
                report_error($sformatf("weight clip case %0d was never reached", kind));
            end
        end

        $display("recursion_lane_tb: %0d passes, %0d back to back, %0d weight writes (%0d final, %0d with head_in), %0d write-backs, %0d v' saturated, %0d final weights saturated",
                 PASSES, back_to_back, weight_writes, final_writes, head_final_writes, writebacks, value_saturations, weight_saturations);
        $display("recursion_lane_tb: weight clips %0d real high, %0d real low, %0d imaginary high, %0d imaginary low, %0d unclipped at 0x7fff, %0d at 0x8000",
                 clip_kinds[0], clip_kinds[1], clip_kinds[2], clip_kinds[3], clip_kinds[4], clip_kinds[5]);
        if (errors == 0) begin
            $display("PASS: recursion_lane_tb");
        end else begin
            $display("FAIL: recursion_lane_tb, %0d errors", errors);
            $fatal(1, "mismatches found");
        end
        $finish;
    end

endmodule
