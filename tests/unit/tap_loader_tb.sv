// ----------------------------------------------------------------------------
// tap_loader_tb.sv
// Tap loader marks, values, steps and timing
// ----------------------------------------------------------------------------

module tap_loader_tb #(
    parameter int LANES = 2
);

    localparam int RECORDS = 12 * LANES;
    localparam int LOAD_LIMIT = 12 * LANES + 10;
    localparam int RANDOM_LOADS = 400;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic               write_enable = 1'b0;
    logic [9:0]         write_place = '0;
    logic [63:0]        write_data = '0;
    logic               store_read_enable;
    logic [9:0]         store_read_place;
    logic [63:0]        store_read_data;

    logic               load_start = 1'b0;
    logic               load_slot = 1'b0;
    logic [3:0]         load_symbol = '0;
    logic               load_busy;
    logic               load_done;
    logic               table_busy;
    logic               table_read_enable;
    logic [7:0]         table_read_address;
    logic [63:0]        table_read_data;
    logic [RECORDS-1:0] load_value_enable;
    logic [39:0]        load_value;
    logic [6:0]         load_meta;
    logic [RECORDS-1:0] load_step_enable;
    logic [39:0]        load_step;
    logic               pair_order_event;

    tap_store u_tap_store (
        .clk          (clk),
        .write_enable (write_enable),
        .write_place  (write_place),
        .write_data   (write_data),
        .read_enable  (store_read_enable),
        .read_place   (store_read_place),
        .read_data    (store_read_data)
    );

    tap_loader #(
        .LANES (LANES)
    ) u_tap_loader (
        .clk                (clk),
        .rst_n              (rst_n),
        .load_start         (load_start),
        .load_slot          (load_slot),
        .load_symbol        (load_symbol),
        .load_busy          (load_busy),
        .load_done          (load_done),
        .store_read_enable  (store_read_enable),
        .store_read_place   (store_read_place),
        .store_read_data    (store_read_data),
        .table_busy         (table_busy),
        .table_read_enable  (table_read_enable),
        .table_read_address (table_read_address),
        .table_read_data    (table_read_data),
        .load_value_enable  (load_value_enable),
        .load_value         (load_value),
        .load_meta          (load_meta),
        .load_step_enable   (load_step_enable),
        .load_step          (load_step),
        .pair_order_event   (pair_order_event)
    );

    // ------------------------------------------------------------------------
    // Rotation table model
    // ------------------------------------------------------------------------

    logic [63:0] rotation [256];

    always_ff @(posedge clk) begin
        if (table_read_enable)
            table_read_data <= rotation[table_read_address];
        else
            table_read_data <= 'x;
    end

    // ------------------------------------------------------------------------
    // Tap file write capture
    // ------------------------------------------------------------------------

    int          errors = 0;
    int          cycle = 0;
    int          value_writes [RECORDS];
    int          step_writes [RECORDS];
    logic [39:0] written_value [RECORDS];
    logic [6:0]  written_meta [RECORDS];
    logic [39:0] written_step [RECORDS];
    int          order_events = 0;
    int          table_reads_outside = 0;
    int          start_cycle = 0;
    int          done_cycle = 0;
    int          last_table_read = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            for (int entry = 0; entry < RECORDS; entry++) begin
                if (load_value_enable[entry]) begin
                    value_writes[entry] <= value_writes[entry] + 1;
                    written_value[entry] <= load_value;
                    written_meta[entry] <= load_meta;
                end
                if (load_step_enable[entry]) begin
                    step_writes[entry] <= step_writes[entry] + 1;
                    written_step[entry] <= load_step;
                end
            end
            if (pair_order_event)
                order_events <= order_events + 1;
            if (table_read_enable) begin
                last_table_read <= cycle;
                if (!table_busy)
                    table_reads_outside <= table_reads_outside + 1;
            end
            if (load_start && !table_busy)
                table_reads_outside <= table_reads_outside + 1;
            if (load_done)
                done_cycle <= cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Reference marks
    // ------------------------------------------------------------------------

    logic [63:0] records [RECORDS];
    logic [6:0]  expected_meta [RECORDS];
    int          expected_breaks;

    // Each valid record either joins the run of the last counted record,
    // opens a pair's only run, or breaks the rule.
    task automatic reference_marks();
        bit pair_has_run [16];
        int last_counted;
        int run_first_lane;
        bit run_crossed;
        bit lane_counted [4];

        foreach (pair_has_run[p])
            pair_has_run[p] = 0;
        foreach (lane_counted[l])
            lane_counted[l] = 0;
        last_counted = -1;
        run_first_lane = 0;
        run_crossed = 0;
        expected_breaks = 0;

        for (int r = 0; r < RECORDS; r++) begin
            int       lane;
            int       last_lane;
            bit       joins;
            bit       counted;
            bit       head;
            bit       start;
            bit [3:0] pair;

            lane = r / 12;
            pair = records[r][43:40];
            joins = 0;
            counted = 0;
            head = 0;
            start = 0;

            if (records[r][44]) begin
                if (last_counted >= 0 && records[last_counted][43:40] == pair) begin
                    last_lane = last_counted / 12;
                    if (lane == last_lane)
                        joins = 1;
                    else if (lane == last_lane + 1 && !run_crossed && !lane_counted[lane])
                        joins = 1;
                end

                if (joins) begin
                    counted = 1;
                    if (lane != last_counted / 12)
                        run_crossed = 1;
                    head = lane != run_first_lane;
                end else if (!pair_has_run[pair]) begin
                    counted = 1;
                    start = 1;
                    pair_has_run[pair] = 1;
                    run_first_lane = lane;
                    run_crossed = 0;
                end else begin
                    expected_breaks++;
                end

                if (counted) begin
                    last_counted = r;
                    lane_counted[lane] = 1;
                end
            end

            expected_meta[r] = {records[r][43:40], start, head, counted};
        end
    endtask

    // ------------------------------------------------------------------------
    // Store and load
    // ------------------------------------------------------------------------

    // The SRAM model ORs on write, so every word is zeroed here first and
    // then written once through the store port.
    task automatic clear_store();
        for (int word = 0; word < 256; word++) begin
            u_tap_store.u_sram0.u_ram.mem[word] = '0;
            u_tap_store.u_sram1.u_ram.mem[word] = '0;
            u_tap_store.u_sram2.u_ram.mem[word] = '0;
            u_tap_store.u_sram3.u_ram.mem[word] = '0;
        end
    endtask

    task automatic write_records(input bit slot, input int symbol);
        for (int r = 0; r < RECORDS; r++) begin
            @(negedge clk);
            write_enable = 1'b1;
            write_place = 10'(slot * 512 + symbol * 36 + r);
            write_data = records[r];
        end
        @(negedge clk);
        write_enable = 1'b0;
    endtask

    task automatic check_load(input string name, input bit slot, input int symbol);
        int length;
        int mistakes;

        mistakes = 0;
        clear_store();
        write_records(slot, symbol);
        reference_marks();

        for (int entry = 0; entry < RECORDS; entry++) begin
            value_writes[entry] = 0;
            step_writes[entry] = 0;
        end
        order_events = 0;
        table_reads_outside = 0;

        @(negedge clk);
        load_start = 1'b1;
        load_slot = slot;
        load_symbol = 4'(symbol);
        start_cycle = cycle;
        @(negedge clk);
        load_start = 1'b0;
        load_slot = 1'bx;
        load_symbol = 'x;

        while (!load_done) begin
            @(negedge clk);
            if (cycle - start_cycle > 4 * LOAD_LIMIT)
                break;
        end
        repeat (4) @(negedge clk);

        length = done_cycle - start_cycle;
        if (length > LOAD_LIMIT || length <= 0) begin
            $display("FAIL: %s load took %0d cycles, limit %0d", name, length, LOAD_LIMIT);
            mistakes++;
        end
        if (table_busy || load_busy) begin
            $display("FAIL: %s busy after the load", name);
            mistakes++;
        end
        if (table_reads_outside != 0) begin
            $display("FAIL: %s table read or load start with table_busy low", name);
            mistakes++;
        end
        if (last_table_read >= done_cycle) begin
            $display("FAIL: %s table read after load_done", name);
            mistakes++;
        end

        for (int entry = 0; entry < RECORDS; entry++) begin
            logic [39:0] value;
            logic [39:0] step;

            value = {{1{records[entry][31]}}, records[entry][31:16], 3'd0,
                     {1{records[entry][15]}}, records[entry][15:0], 3'd0};
            step = rotation[records[entry][39:32]][39:0];

            if (value_writes[entry] != 1 || step_writes[entry] != 1) begin
                $display("FAIL: %s entry %0d written %0d value and %0d step times", name, entry,
                         value_writes[entry], step_writes[entry]);
                mistakes++;
            end else begin
                if (written_value[entry] !== value) begin
                    $display("FAIL: %s entry %0d value %h, expected %h", name, entry, written_value[entry], value);
                    mistakes++;
                end
                if (written_step[entry] !== step) begin
                    $display("FAIL: %s entry %0d step %h, expected %h", name, entry, written_step[entry], step);
                    mistakes++;
                end
                if (written_meta[entry] !== expected_meta[entry]) begin
                    $display("FAIL: %s entry %0d meta %b, expected %b", name, entry, written_meta[entry], expected_meta[entry]);
                    mistakes++;
                end
            end
        end

        if (order_events != expected_breaks) begin
            $display("FAIL: %s %0d pair order events, expected %0d", name, order_events, expected_breaks);
            mistakes++;
        end

        errors += mistakes;
    endtask

    // ------------------------------------------------------------------------
    // Record builders
    // ------------------------------------------------------------------------

    function automatic logic [63:0] tap(input bit valid, input int layer, input int port);
        logic [63:0] word;

        word = {$urandom, $urandom};
        word[63:45] = '0;
        word[44] = valid;
        word[43:42] = 2'(layer);
        word[41:40] = 2'(port);
        return word;
    endfunction

    task automatic fill_padding();
        for (int r = 0; r < RECORDS; r++)
            records[r] = tap(0, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    int loads = 0;

    initial begin
        for (int d = 0; d < 256; d++)
            rotation[d] = {24'd0, 20'($urandom), 20'($urandom)};

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // every record padding
        fill_padding();
        check_load("padding", 0, 0);
        loads++;

        // one pair per lane, entries full
        for (int r = 0; r < RECORDS; r++)
            records[r] = tap(1, r / 12, r / 12);
        check_load("lane pairs", 1, 13);
        loads++;

        // a pair split over every lane boundary at every point
        for (int boundary = 1; boundary < LANES; boundary++) begin
            for (int split = 1; split <= 7; split++) begin
                fill_padding();
                for (int k = 0; k < split; k++)
                    records[12 * boundary - split + k] = tap(1, 2, 1);
                for (int k = 0; k < 8 - split; k++)
                    records[12 * boundary + k] = tap(1, 2, 1);
                records[12 * boundary - split - 1] = tap(1, 0, 3);
                records[12 * boundary + 8 - split] = tap(1, 3, 3);
                check_load($sformatf("split %0d at lane %0d", split, boundary), boundary % 2, split);
                loads++;
            end
        end

        // three pairs of eight over two lanes
        fill_padding();
        for (int r = 0; r < 24; r++)
            records[r] = tap(1, r / 8, 2);
        check_load("three pairs of eight", 0, 7);
        loads++;

        // a pair that leaves and comes back
        fill_padding();
        records[0] = tap(1, 1, 1);
        records[1] = tap(1, 2, 2);
        records[2] = tap(1, 1, 1);
        records[3] = tap(1, 2, 2);
        check_load("return to a closed pair", 1, 4);
        loads++;

        // padding inside a run and before the next lane's first counted record
        fill_padding();
        records[9] = tap(1, 3, 0);
        records[11] = tap(1, 3, 0);
        records[15] = tap(1, 3, 0);
        records[16] = tap(1, 3, 0);
        records[18] = tap(1, 1, 0);
        check_load("padding inside a run", 0, 12);
        loads++;

        // a run that reaches a lane not next to its own
        if (LANES >= 3) begin
            fill_padding();
            records[10] = tap(1, 0, 0);
            records[11] = tap(1, 0, 0);
            records[24] = tap(1, 0, 0);
            check_load("skipped lane", 1, 2);
            loads++;

            fill_padding();
            records[11] = tap(1, 0, 2);
            for (int r = 12; r < 24; r++)
                records[r] = tap(1, 0, 2);
            records[24] = tap(1, 0, 2);
            records[25] = tap(1, 1, 2);
            check_load("second crossing", 0, 9);
            loads++;
        end

        // random records drawn from few pairs
        for (int load = 0; load < RANDOM_LOADS; load++) begin
            int pairs;

            pairs = 1 + int'($urandom_range(5));
            for (int r = 0; r < RECORDS; r++) begin
                int choice;

                choice = int'($urandom_range(pairs - 1));
                records[r] = tap($urandom_range(7) != 0, choice % 4, (choice * 3) % 4);
            end
            check_load($sformatf("random %0d", load), $urandom_range(1), int'($urandom_range(13)));
            loads++;
        end

        if (errors == 0)
            $display("PASS: tap_loader_tb, LANES %0d, %0d loads", LANES, loads);
        else
            $display("FAIL: tap_loader_tb, LANES %0d, %0d errors in %0d loads", LANES, errors, loads);
        $finish;
    end

endmodule
