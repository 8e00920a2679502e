// ----------------------------------------------------------------------------
// recursion_loop_tb.sv
// Measured read to write-back distance of each tap
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module recursion_loop_tb;

    localparam int ENTRIES = 12;
    localparam int PASSES  = 8;

    // start to start distances of the passes, back to back and spaced
    localparam int SPACING [PASSES] = '{12, 12, 12, 19, 12, 40, 12, 12};

    // ------------------------------------------------------------------------
    // Lane and tap file
    // ------------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        pass_start;
    logic        pass_buffer;
    logic [11:0] read_select;
    logic [39:0] read_value;
    logic [39:0] read_step;
    logic [6:0]  read_meta;
    logic [11:0] writeback_enable;
    logic [39:0] writeback_value;
    logic [47:0] head_out;
    logic        weight_enable;
    logic        weight_file;
    logic        weight_buffer;
    logic [2:0]  weight_index;
    logic [31:0] weight_data;
    logic        busy;
    logic [11:0] load_value_enable;
    logic [39:0] load_value;
    logic [6:0]  load_meta;
    logic [11:0] load_step_enable;
    logic [39:0] load_step;

    recursion_lane u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .pass_start       (pass_start),
        .pass_buffer      (pass_buffer),
        .read_select      (read_select),
        .read_value       (read_value),
        .read_step        (read_step),
        .read_meta        (read_meta),
        .writeback_enable (writeback_enable),
        .writeback_value  (writeback_value),
        .head_in          (48'd0),
        .head_out         (head_out),
        .weight_enable    (weight_enable),
        .weight_file      (weight_file),
        .weight_buffer    (weight_buffer),
        .weight_index     (weight_index),
        .weight_data      (weight_data),
        .busy             (busy)
    );

    tap_file u_taps (
        .clk               (clk),
        .scan_en           (1'b0),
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
            #0.5;
            clk = ~clk;
        end
    end

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Recursion formula
    // ------------------------------------------------------------------------

    function automatic logic [19:0] saturate20(longint x);
        if (x > 524287)
            return 20'h7ffff;
        if (x < -524288)
            return 20'h80000;
        return x[19:0];
    endfunction

    function automatic longint part(logic [39:0] word, logic upper);
        logic signed [19:0] bits;
        bits = upper ? word[39:20] : word[19:0];
        return longint'(bits);
    endfunction

    function automatic logic [39:0] recursion_step(logic [39:0] value, logic [39:0] step);
        longint product_real;
        longint product_imag;
        product_real = part(value, 0) * part(step, 0) - part(value, 1) * part(step, 1);
        product_imag = part(value, 0) * part(step, 1) + part(value, 1) * part(step, 0);
        return {saturate20((product_imag + 262144) >>> 19), saturate20((product_real + 262144) >>> 19)};
    endfunction

    // ------------------------------------------------------------------------
    // Read and write-back monitor
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          reads = 0;
    int          writebacks = 0;
    localparam int OPEN = 4;

    int          open_reads [ENTRIES];
    int          read_cycle [ENTRIES][OPEN];
    logic [39:0] read_word [ENTRIES][OPEN];
    logic [39:0] step_word [ENTRIES][OPEN];
    bit          written [ENTRIES];
    logic [39:0] written_word [ENTRIES];
    int          loop_min [ENTRIES];
    int          loop_max [ENTRIES];
    int          loop_count [ENTRIES];

    task automatic report(input string what);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, what);
    endtask

    // A write-back belongs to the oldest read of its entry still open.
    always @(posedge clk) begin : monitor
        int          loop;
        logic [39:0] expected;
        if (rst_n) begin
            if (!$onehot0(read_select))
                report($sformatf("read_select %b is not one-hot", read_select));
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (read_select[entry]) begin
                    reads++;
                    if (open_reads[entry] != 0)
                        report($sformatf("entry %0d read again before its write-back", entry));
                    else if (written[entry] && read_value !== written_word[entry])
                        report($sformatf("entry %0d read %h, last written %h", entry, read_value, written_word[entry]));
                    if (open_reads[entry] < OPEN) begin
                        read_cycle[entry][open_reads[entry]] = cycle;
                        read_word[entry][open_reads[entry]] = read_value;
                        step_word[entry][open_reads[entry]] = read_step;
                        open_reads[entry]++;
                    end
                end
                if (writeback_enable[entry]) begin
                    writebacks++;
                    if (open_reads[entry] == 0)
                        report($sformatf("entry %0d written back without a read", entry));
                    else begin
                        loop = cycle - read_cycle[entry][0] + 1;
                        expected = recursion_step(read_word[entry][0], step_word[entry][0]);
                        for (int slot = 1; slot < OPEN; slot++) begin
                            read_cycle[entry][slot-1] = read_cycle[entry][slot];
                            read_word[entry][slot-1] = read_word[entry][slot];
                            step_word[entry][slot-1] = step_word[entry][slot];
                        end
                        open_reads[entry]--;
                        if (loop_count[entry] == 0 || loop < loop_min[entry])
                            loop_min[entry] = loop;
                        if (loop > loop_max[entry])
                            loop_max[entry] = loop;
                        loop_count[entry]++;
                        if (writeback_value !== expected)
                            report($sformatf("entry %0d written back %h, expected %h", entry, writeback_value,
                                             expected));
                        written[entry] = 1'b1;
                        written_word[entry] = writeback_value;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic idle();
        pass_start = 1'b0;
        load_value_enable = '0;
        load_step_enable = '0;
        load_value = 40'({$urandom(), $urandom()});
        load_step = 40'({$urandom(), $urandom()});
        load_meta = 7'($urandom());
    endtask

    // values below 0.5 and steps near the unit circle keep most results
    // clear of saturation
    function automatic logic [19:0] random_part(int range);
        return 20'(int'($urandom() % (2 * range)) - range);
    endfunction

    initial begin : sequence_main
        int loop_worst;
        int passes_seen;

        rst_n = 1'b0;
        pass_buffer = 1'b0;
        idle();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // load
        for (int entry = 0; entry < ENTRIES; entry++) begin
            load_value_enable = 12'd1 << entry;
            load_step_enable = 12'd1 << entry;
            load_value = {random_part(262144), random_part(262144)};
            load_step = {random_part(370000), random_part(370000)};
            load_meta = {3'(entry), 4'b0101};
            @(negedge clk);
        end
        idle();
        repeat (3) @(negedge clk);

        // passes
        for (int pass = 0; pass < PASSES; pass++) begin
            pass_start = 1'b1;
            pass_buffer = 1'(pass);
            @(negedge clk);
            pass_start = 1'b0;
            repeat (SPACING[pass] - 1) @(negedge clk);
        end
        repeat (24) @(negedge clk);

        // figures
        loop_worst = 0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            $display("entry %2d: loop %0d to %0d cycles over %0d passes", entry, loop_min[entry], loop_max[entry],
                     loop_count[entry]);
            if (loop_count[entry] != PASSES)
                report($sformatf("entry %0d written back %0d times in %0d passes", entry, loop_count[entry], PASSES));
            if (loop_max[entry] > loop_worst)
                loop_worst = loop_max[entry];
        end
        if (reads != ENTRIES * PASSES || writebacks != ENTRIES * PASSES)
            report($sformatf("%0d reads and %0d write-backs, expected %0d of each", reads, writebacks,
                             ENTRIES * PASSES));
        $display("FIGURE loop_cycles %0d", loop_worst);
        if (errors == 0)
            $display("LOOP PASS");
        else
            $display("LOOP FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin : watchdog
        #2000;
        $display("LOOP FAIL (watchdog)");
        $finish;
    end

endmodule
