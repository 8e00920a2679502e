// ----------------------------------------------------------------------------
// tap_writer.sv
// Tap stream register, slot framing and store writes
// ----------------------------------------------------------------------------

module tap_writer #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_sync_n,

    input  logic [63:0] s_axis_tap_tdata,
    input  logic        s_axis_tap_tvalid,
    input  logic        s_axis_tap_tlast,
    output logic        s_axis_tap_tready,

    output logic        store_write_enable,
    output logic [9:0]  store_write_place,
    output logic [63:0] store_write_data,

    output logic [1:0]  slot_full,
    input  logic [1:0][1:0] slot_leave,
    output logic        tap_framing_event
);

    localparam int SYMBOL_RECORDS = 12 * LANES;
    localparam logic [8:0] LAST_RECORD = 9'(14 * SYMBOL_RECORDS - 1);
    localparam logic [5:0] LAST_OFFSET = 6'(SYMBOL_RECORDS - 1);
    localparam logic [9:0] SYMBOL_STEP = 10'(36 - SYMBOL_RECORDS + 1);

    logic        accept;
    logic        input_valid;
    logic [63:0] input_data;
    logic        input_last;

    assign accept = s_axis_tap_tvalid && s_axis_tap_tready;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        input_data <= s_axis_tap_tdata;
        input_last <= s_axis_tap_tlast;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= accept;
    end

    // ------------------------------------------------------------------------
    // Slot framing
    // ------------------------------------------------------------------------

    localparam logic [8:0] LATE_LIMIT = 9'd255;

    logic       write_slot;
    logic [7:0] late_slots;
    logic [8:0] record;
    logic [5:0] offset;
    logic [9:0] place;
    logic       discarding;

    logic       write_slot_next;
    logic [8:0] record_next;
    logic [5:0] offset_next;
    logic [9:0] place_next;
    logic       discarding_next;
    logic [1:0] slot_full_next;
    logic [8:0] late_next;
    logic       framing_next;
    logic       storing;

    assign storing = input_valid && !discarding;

    always_comb begin
        write_slot_next = write_slot;
        record_next = record;
        offset_next = offset;
        place_next = place;
        discarding_next = discarding;
        slot_full_next = slot_full;
        framing_next = 1'b0;

        // Each time the loader leaves a slot that is not full, a slot period
        // has passed without its slot, so one slot still to complete is
        // dropped for it. A full slot left is emptied first.
        late_next = {1'b0, late_slots};
        for (int slot = 0; slot < 2; slot++) begin
            if (slot_leave[slot] != '0 && slot_full[slot]) begin
                slot_full_next[slot] = 1'b0;
                late_next = late_next + 9'(slot_leave[slot]) - 9'd1;
            end else begin
                late_next = late_next + 9'(slot_leave[slot]);
            end
        end

        if (input_valid && discarding) begin
            if (input_last) begin
                discarding_next = 1'b0;
                record_next = '0;
                offset_next = '0;
                place_next = {write_slot, 9'd0};
            end
        end else if (storing) begin
            if (record == LAST_RECORD) begin
                record_next = '0;
                offset_next = '0;
                if (input_last) begin
                    if (late_next != '0)
                        late_next = late_next - 9'd1;
                    else
                        slot_full_next[write_slot] = 1'b1;
                    write_slot_next = !write_slot;
                    place_next = {!write_slot, 9'd0};
                end else begin
                    framing_next = 1'b1;
                    discarding_next = 1'b1;
                    place_next = {write_slot, 9'd0};
                end
            end else if (input_last) begin
                framing_next = 1'b1;
                record_next = '0;
                offset_next = '0;
                place_next = {write_slot, 9'd0};
            end else begin
                record_next = record + 9'd1;
                if (offset == LAST_OFFSET) begin
                    offset_next = '0;
                    place_next = place + SYMBOL_STEP;
                end else begin
                    offset_next = offset + 6'd1;
                    place_next = place + 10'd1;
                end
            end
        end

        if (!rst_n) begin
            write_slot_next = 1'b0;
            record_next = '0;
            offset_next = '0;
            place_next = '0;
            discarding_next = 1'b0;
            slot_full_next = '0;
            late_next = '0;
            framing_next = 1'b0;
        end

        if (late_next > LATE_LIMIT)
            late_next = LATE_LIMIT;
    end

    always_ff @(posedge clk) begin
        write_slot <= write_slot_next;
        record <= record_next;
        offset <= offset_next;
        place <= place_next;
        discarding <= discarding_next;
        slot_full <= slot_full_next;
        late_slots <= late_next[7:0];
        tap_framing_event <= framing_next;
    end

    // ------------------------------------------------------------------------
    // Store write
    // ------------------------------------------------------------------------

    assign store_write_enable = storing && rst_n;
    assign store_write_place = place;
    assign store_write_data = input_data;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A beat taken at this edge as the last record of the slot may switch
    // the writer to a full slot, so ready drops for one cycle after it.
    logic closing_beat;

    assign closing_beat = accept && !discarding_next && record_next == LAST_RECORD;

    always_ff @(posedge clk) begin
        if (!rst_n)
            s_axis_tap_tready <= 1'b0;
        else
            s_axis_tap_tready <= rst_sync_n && !slot_full_next[write_slot_next] && !closing_beat;
    end

endmodule
