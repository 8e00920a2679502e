// ----------------------------------------------------------------------------
// tap_writer_tb.sv
// Tap writer slots, lost slot periods and TREADY
// ----------------------------------------------------------------------------

module tap_writer_tb #(
    parameter int LANES = 2
);

    localparam int SYMBOL_RECORDS = 12 * LANES;
    localparam int SLOT_RECORDS   = 14 * SYMBOL_RECORDS;
    localparam int LOST_LIMIT     = 255;
    localparam int READY_WAIT     = 2000;
    localparam int FAIL_LINES     = 40;

    logic clk = 1'b0;

    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Two synchronizer stages, then the logic reset one edge later
    logic reset_in = 1'b0;
    logic sync_first = 1'b0;
    logic rst_sync_n = 1'b0;
    logic rst_n = 1'b0;

    always_ff @(posedge clk) begin
        sync_first <= reset_in;
        rst_sync_n <= sync_first;
        rst_n <= rst_sync_n;
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    logic [63:0]     tdata = '0;
    logic            tvalid = 1'b0;
    logic            tlast = 1'b0;
    logic            tready;
    logic            store_write_enable;
    logic [9:0]      store_write_place;
    logic [63:0]     store_write_data;
    logic [1:0]      slot_full;
    logic [1:0][1:0] slot_leave = '0;
    logic            tap_framing_event;

    tap_writer #(
        .LANES (LANES)
    ) u_tap_writer (
        .clk                (clk),
        .rst_n              (rst_n),
        .rst_sync_n         (rst_sync_n),
        .s_axis_tap_tdata   (tdata),
        .s_axis_tap_tvalid  (tvalid),
        .s_axis_tap_tlast   (tlast),
        .s_axis_tap_tready  (tready),
        .store_write_enable (store_write_enable),
        .store_write_place  (store_write_place),
        .store_write_data   (store_write_data),
        .slot_full          (slot_full),
        .slot_leave         (slot_leave),
        .tap_framing_event  (tap_framing_event)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int errors = 0;
    int cycle = 0;

    always_ff @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(input string text);
        if (errors < FAIL_LINES)
            $display("FAIL: cycle %0d %s", cycle, text);
        errors++;
    endfunction

    function automatic logic [63:0] record_word(input int tag, input int record);
        return {16'h7A9B ^ 16'(tag * 40503), 16'(tag), 16'(record * 977), 16'(record)};
    endfunction

    function automatic logic [9:0] record_place(input bit slot, input int record);
        int symbol;
        int lane;
        int entry;

        symbol = record / SYMBOL_RECORDS;
        lane = record % SYMBOL_RECORDS / 12;
        entry = record % 12;
        return 10'({slot, 9'(symbol * 36 + lane * 12 + entry)});
    endfunction

    // ------------------------------------------------------------------------
    // Writer reference and monitors
    // ------------------------------------------------------------------------

    // The reference knows only the records taken: the slot that the writer
    // fills turns at each slot's last record, kept or dropped.
    bit          writer_slot = 1'b0;
    int          record = 0;
    int          slots_completed = 0;
    bit          last_taken = 1'b0;
    bit          quiet = 1'b0;
    logic [9:0]  place_queue [$];
    logic [63:0] data_queue [$];

    always @(posedge clk) begin
        logic expected_ready;

        // TREADY as it left its flop at the previous edge
        if (quiet) begin
            expected_ready = !last_taken && !slot_full[writer_slot];
            if (tready !== expected_ready)
                fail($sformatf("TREADY %b, expected %b (slot %0d full %b, last record taken %b)", tready,
                               expected_ready, writer_slot, slot_full, last_taken));
        end else if (!rst_n && tready !== 1'b0) begin
            fail("TREADY high in reset");
        end

        if (store_write_enable) begin
            if (place_queue.size() == 0) begin
                fail($sformatf("store write at %0d with no record taken", store_write_place));
            end else begin
                if (store_write_place !== place_queue[0] || store_write_data !== data_queue[0])
                    fail($sformatf("store write %h at %0d, expected %h at %0d", store_write_data,
                                   store_write_place, data_queue[0], place_queue[0]));
                void'(place_queue.pop_front());
                void'(data_queue.pop_front());
            end
        end

        if (rst_n && tap_framing_event)
            fail("TAP_FRAMING event on a framed slot");

        quiet = rst_n && rst_sync_n;
        last_taken = 1'b0;
        if (!rst_n) begin
            writer_slot = 1'b0;
            record = 0;
            place_queue.delete();
            data_queue.delete();
        end else if (tvalid && tready) begin
            place_queue.push_back(record_place(writer_slot, record));
            data_queue.push_back(tdata);
            if (record == SLOT_RECORDS - 1) begin
                if (!tlast)
                    fail("last record sent without TLAST");
                last_taken = 1'b1;
                writer_slot = !writer_slot;
                slots_completed++;
                record = 0;
            end else begin
                record++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    task automatic idle(input int count);
        repeat (count) @(negedge clk);
    endtask

    // One slot of records, TLAST on the last. TREADY seen at a falling edge
    // is the one that the next rising edge takes the record with.
    task automatic send_slot(input string name, input int tag);
        int start;

        for (int r = 0; r < SLOT_RECORDS; r++) begin
            @(negedge clk);
            tvalid = 1'b1;
            tdata = record_word(tag, r);
            tlast = r == SLOT_RECORDS - 1;
            start = cycle;
            while (!tready && cycle - start < READY_WAIT)
                @(negedge clk);
            if (!tready) begin
                fail($sformatf("%s, record %0d not taken in %0d cycles", name, r, READY_WAIT));
                tvalid = 1'b0;
                return;
            end
        end
        @(negedge clk);
        tvalid = 1'b0;
        tlast = 1'b0;
    endtask

    logic [1:0] expected_full = '0;

    task automatic check_full(input string name);
        if (slot_full !== expected_full)
            fail($sformatf("%s, slot_full %b, expected %b", name, slot_full, expected_full));
    endtask

    // A kept slot is marked full, a dropped one is not, and either way the
    // writer goes on to the other slot.
    task automatic send_checked(input string name, input int tag, input bit kept);
        bit    slot;
        int    completed;
        string outcome;

        slot = writer_slot;
        completed = slots_completed;
        send_slot(name, tag);
        idle(2);
        if (slots_completed != completed + 1)
            fail($sformatf("%s, slot not completed", name));
        outcome = "dropped";
        if (kept) begin
            expected_full[slot] = 1'b1;
            outcome = "kept";
        end
        check_full($sformatf("%s, %s into slot %0d", name, outcome, slot));
    endtask

    task automatic leave(input int count0, input int count1);
        @(negedge clk);
        slot_leave = {2'(count1), 2'(count0)};
        @(negedge clk);
        slot_leave = '0;
        idle(1);
    endtask

    // Offers a record with both slots full and checks that it waits
    task automatic check_blocked(input string name);
        @(negedge clk);
        tvalid = 1'b1;
        tdata = record_word(999, 0);
        tlast = 1'b0;
        repeat (20) begin
            @(negedge clk);
            if (tready)
                fail($sformatf("%s, TREADY with slot %0d full", name, writer_slot));
        end
        tvalid = 1'b0;
    endtask

    task automatic core_reset();
        @(negedge clk);
        reset_in = 1'b0;
        idle(10);
        reset_in = 1'b1;
        idle(4);
        expected_full = '0;
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    initial begin
        int tag;

        tag = 1;
        idle(4);
        reset_in = 1'b1;
        idle(6);
        if (!tready)
            fail("TREADY low after reset");
        check_full("after reset");

        // both slots filled, then the writer waits on slot 0
        send_checked("first slot", tag++, 1'b1);
        send_checked("second slot", tag++, 1'b1);
        check_blocked("both full");

        // full slot left once: emptied, nothing lost
        leave(1, 0);
        expected_full[0] = 1'b0;
        check_full("slot 0 left full");
        send_checked("after a full slot left", tag++, 1'b1);

        // full slot left twice: emptied, one period lost
        leave(0, 2);
        expected_full[1] = 1'b0;
        check_full("slot 1 left full twice");
        send_checked("one lost, first", tag++, 1'b0);
        check_blocked("dropped into slot 1, slot 0 full");
        leave(1, 0);
        expected_full[0] = 1'b0;
        send_checked("one lost, second", tag++, 1'b1);

        // a full slot left once and an empty one twice in the same cycle
        leave(1, 2);
        expected_full[0] = 1'b0;
        check_full("slot 0 full once, slot 1 empty twice");
        send_checked("two lost, first", tag++, 1'b0);
        send_checked("two lost, second", tag++, 1'b0);
        send_checked("two lost, third", tag++, 1'b1);
        send_checked("two lost, fourth", tag++, 1'b1);

        // ------------------------------------------------------------------------
        // Lost periods saturate at 255
        // ------------------------------------------------------------------------

        leave(1, 1);
        expected_full = '0;
        check_full("both slots left full");
        for (int i = 0; i < 130; i++)
            leave(2, 0);
        for (int i = 0; i < LOST_LIMIT; i++)
            send_checked($sformatf("saturated, slot %0d", i + 1), tag++, 1'b0);
        send_checked($sformatf("saturated, slot %0d", LOST_LIMIT + 1), tag++, 1'b1);
        send_checked($sformatf("saturated, slot %0d", LOST_LIMIT + 2), tag++, 1'b1);

        // ------------------------------------------------------------------------
        // Core reset clears lost periods
        // ------------------------------------------------------------------------

        leave(2, 2);
        leave(2, 2);
        expected_full = '0;
        check_full("six periods lost");
        core_reset();
        check_full("after a core reset");
        if (writer_slot != 1'b0)
            fail("reference not at slot 0 after the core reset");
        send_checked("after a core reset, first", tag++, 1'b1);
        send_checked("after a core reset, second", tag++, 1'b1);

        idle(4);
        if (place_queue.size() != 0)
            fail($sformatf("%0d records taken but not written", place_queue.size()));
        if (errors == 0)
            $display("PASS: tap_writer_tb, %0d slots", slots_completed);
        else
            $display("FAIL: tap_writer_tb, %0d errors", errors);
        $finish;
    end

endmodule
