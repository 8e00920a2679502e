// ----------------------------------------------------------------------------
// sequencer.sv
// Sample framing, symbol loads, passes and buffers
// ----------------------------------------------------------------------------

module sequencer #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        beat_valid,
    input  logic [4:0]  beat_user,
    input  logic        beat_last,

    output logic        combine_copy,
    output logic        combine_zero,
    output logic        combine_buffer,
    output logic [4:0]  combine_shift,
    output logic        combine_last,
    output logic [1:0]  weight_clear,

    output logic        pass_start,
    output logic        pass_buffer,
    input  logic        lanes_busy,

    output logic        load_start,
    output logic        load_slot,
    output logic [3:0]  load_symbol,
    input  logic        load_busy,
    input  logic        load_done,

    input  logic [11:0] config_subcarriers,
    input  logic [4:0]  config_shift,

    input  logic [1:0]  slot_full,
    output logic [1:0][1:0] slot_leave,

    input  logic        tap_framing_event,
    input  logic        pair_order_event,
    input  logic [1:0]  sum_clip,
    input  logic [LANES-1:0] weight_clip,
    input  logic [7:0]  status_clear,
    output logic [7:0]  status,
    output logic [12:0] state
);

    localparam logic [1:0] EMPTY   = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] FULL    = 2'd2;
    localparam logic [1:0] IN_USE  = 2'd3;

    localparam logic [3:0] LAST_SYMBOL = 4'd13;
    localparam logic [3:0] FILL_CYCLES = 4'd15;
    localparam logic [3:0] PASS_GAP    = 4'd11;

    logic             open;
    logic             prepared;
    logic [3:0]       prepared_symbol;
    logic             abandon_pending;
    logic             load_request;
    logic             load_active;
    logic             loader_slot;
    logic [3:0]       loader_symbol;
    logic             loader_entered;
    logic             target_slot;
    logic [3:0]       target_symbol;
    logic             target_entered;
    logic [1:0][1:0]  leave_pending;
    logic [11:0]      symbol_subcarriers;
    logic [4:0]       symbol_shift;

    logic [11:0]      pass_index;
    logic [11:0]      last_index;
    logic             passes_done;
    logic             fill_pointer;
    logic             use_pointer;
    logic [3:0]       pass_wait;

    logic [1:0][1:0]  buffer_state;
    logic [1:0][3:0]  buffer_timer;
    logic [1:0]       buffer_first;
    logic [1:0]       buffer_last;
    logic [1:0][4:0]  buffer_shift;

    // ------------------------------------------------------------------------
    // Framing decision
    // ------------------------------------------------------------------------

    logic       first_subcarrier;
    logic [3:0] beat_symbol;
    logic       first_ready;
    logic       opening;
    logic       skipping;
    logic       early;
    logic       continuing;
    logic       outside;
    logic       uses_buffer;
    logic       closes;
    logic       mismatch;
    logic       abandon;

    assign first_subcarrier = beat_user[0];
    assign beat_symbol = beat_user[4:1];
    assign first_ready = buffer_state[use_pointer] == FULL && buffer_first[use_pointer];

    assign opening = beat_valid && first_subcarrier && !open && prepared && !abandon_pending
                     && prepared_symbol == beat_symbol && first_ready;
    assign skipping = beat_valid && first_subcarrier && !open && !opening;
    assign early = beat_valid && first_subcarrier && open;
    assign continuing = beat_valid && !first_subcarrier && open;
    assign outside = beat_valid && !first_subcarrier && !open;

    assign uses_buffer = opening || continuing;
    assign closes = uses_buffer && buffer_last[use_pointer];
    assign mismatch = beat_valid && beat_last != closes;
    assign abandon = skipping || early;

    // ------------------------------------------------------------------------
    // Pass, load and abandon decisions
    // ------------------------------------------------------------------------

    logic pass_running;
    logic pass_go;
    logic load_go;
    logic cleanup;

    assign pass_running = buffer_state[0] == FILLING || buffer_state[1] == FILLING || pass_start || lanes_busy;

    assign pass_go = prepared && !abandon_pending && !abandon && !passes_done && !load_active
                     && buffer_state[fill_pointer] == EMPTY && pass_wait == '0;

    assign load_go = load_request && !load_active && !load_busy && !prepared && !abandon_pending && !abandon
                     && slot_full[loader_slot] && slot_leave[loader_slot] == '0 && !pass_running;

    assign cleanup = abandon_pending && !pass_running && !load_active && !load_busy;

    // ------------------------------------------------------------------------
    // Abandon position
    // ------------------------------------------------------------------------

    // An abandon's position is formed at its beat, from the position that
    // the running load and the earlier abandons leave, so that pending
    // abandons act in order. The slot left by a move is judged full or not
    // in the tap writer when the clean-up hands it over, with the number of
    // times it was left, since a long load can see a slot left twice. A
    // loader that a symbol 13 moved, by its load or by an abandon naming 13
    // or more, stays marked through later such abandons, their clean-up,
    // the opening of symbol 13 and the load of the new slot's symbol, until
    // that load ends or a beat names a symbol below 13. However many beats
    // name the period's symbol 13, it then crosses one slot boundary.
    logic       base_slot;
    logic [3:0] base_symbol;
    logic       base_entered;
    logic       moves;
    logic       next_slot;
    logic [3:0] next_symbol;

    always_comb begin
        if (abandon_pending) begin
            base_slot = target_slot;
            base_symbol = target_symbol;
            base_entered = target_entered;
        end else if (load_active && loader_symbol == LAST_SYMBOL) begin
            base_slot = !loader_slot;
            base_symbol = '0;
            base_entered = 1'b1;
        end else if (load_active) begin
            base_slot = loader_slot;
            base_symbol = loader_symbol + 4'd1;
            base_entered = loader_entered;
        end else begin
            base_slot = loader_slot;
            base_symbol = loader_symbol;
            base_entered = loader_entered;
        end
    end

    // one symbol 13 crosses one slot boundary
    assign moves = beat_symbol >= LAST_SYMBOL && !base_entered;

    always_comb begin
        if (beat_symbol >= LAST_SYMBOL) begin
            next_slot = moves ? !base_slot : base_slot;
            next_symbol = '0;
        end else begin
            next_slot = base_slot;
            next_symbol = beat_symbol + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            target_slot <= 1'b0;
            target_symbol <= '0;
            target_entered <= 1'b0;
            leave_pending <= '0;
        end else begin
            if (abandon) begin
                target_slot <= next_slot;
                target_symbol <= next_symbol;
                target_entered <= beat_symbol >= LAST_SYMBOL;
            end
            if (cleanup)
                leave_pending <= '0;
            if (abandon && moves)
                leave_pending[base_slot] <= (cleanup ? 2'd0 : leave_pending[base_slot]) + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol and loader position
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            prepared <= 1'b0;
            abandon_pending <= 1'b0;
            load_request <= 1'b1;
            load_active <= 1'b0;
            load_start <= 1'b0;
            loader_slot <= 1'b0;
            loader_symbol <= '0;
            loader_entered <= 1'b0;
            slot_leave <= '0;
        end else begin
            load_start <= load_go;
            slot_leave <= '0;

            if (load_go) begin
                load_active <= 1'b1;
                load_request <= 1'b0;
            end

            // symbol 13 ends the slot
            if (load_done) begin
                load_active <= 1'b0;
                prepared <= 1'b1;
                if (loader_symbol == LAST_SYMBOL) begin
                    loader_slot <= !loader_slot;
                    loader_symbol <= '0;
                    loader_entered <= 1'b1;
                    slot_leave[loader_slot] <= 2'd1;
                end else begin
                    loader_symbol <= loader_symbol + 4'd1;
                    loader_entered <= 1'b0;
                end
            end

            if (cleanup) begin
                prepared <= 1'b0;
                abandon_pending <= 1'b0;
                load_request <= 1'b1;
                loader_slot <= target_slot;
                loader_symbol <= target_symbol;
                loader_entered <= target_entered;
                slot_leave <= leave_pending;
            end

            if (opening)
                open <= !closes;
            if (early || (continuing && closes))
                open <= 1'b0;
            if (closes) begin
                prepared <= 1'b0;
                load_request <= 1'b1;
            end
            if (abandon)
                abandon_pending <= 1'b1;
        end
    end

    // Reset so that STATE is never unknown
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            symbol_subcarriers <= '0;
            symbol_shift <= '0;
            prepared_symbol <= '0;
        end else if (load_go) begin
            symbol_subcarriers <= config_subcarriers;
            symbol_shift <= config_shift;
            prepared_symbol <= loader_symbol;
        end
    end

    assign load_slot = loader_slot;
    assign load_symbol = loader_symbol;

    // ------------------------------------------------------------------------
    // Pass scheduling
    // ------------------------------------------------------------------------

    // N of 0 stands for 4096, which the 12-bit wrap of N-1 gives for free
    assign last_index = symbol_subcarriers - 12'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_start <= 1'b0;
            pass_wait <= '0;
            pass_index <= '0;
            passes_done <= 1'b0;
            fill_pointer <= 1'b0;
            use_pointer <= 1'b0;
        end else begin
            pass_start <= pass_go;

            if (pass_go)
                pass_wait <= PASS_GAP;
            else if (pass_wait != '0)
                pass_wait <= pass_wait - 4'd1;

            if (load_go || cleanup) begin
                pass_index <= '0;
                passes_done <= 1'b0;
                fill_pointer <= 1'b0;
                use_pointer <= 1'b0;
            end else begin
                if (pass_go) begin
                    pass_index <= pass_index + 12'd1;
                    fill_pointer <= !fill_pointer;
                    passes_done <= pass_index == last_index;
                end
                if (uses_buffer)
                    use_pointer <= !use_pointer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            pass_buffer <= 1'b0;
        else if (pass_go)
            pass_buffer <= fill_pointer;
    end

    // ------------------------------------------------------------------------
    // Weight buffer states
    // ------------------------------------------------------------------------

    // A pass fills its buffer up to the edge after P+14, which is the
    // fifteenth edge after pass_start falls.
    for (genvar b = 0; b < 2; b++) begin : buffer
        always_ff @(posedge clk) begin
            if (!rst_n || cleanup) begin
                buffer_state[b] <= EMPTY;
                buffer_first[b] <= 1'b0;
                buffer_last[b] <= 1'b0;
            end else if (pass_go && fill_pointer == b[0]) begin
                buffer_state[b] <= FILLING;
                buffer_first[b] <= pass_index == '0;
                buffer_last[b] <= pass_index == last_index;
            end else if (buffer_state[b] == FILLING && buffer_timer[b] == FILL_CYCLES) begin
                buffer_state[b] <= FULL;
            end else if (uses_buffer && use_pointer == b[0]) begin
                buffer_state[b] <= IN_USE;
            end else if (combine_copy && !combine_zero && combine_buffer == b[0]) begin
                buffer_state[b] <= EMPTY;
                buffer_first[b] <= 1'b0;
                buffer_last[b] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                buffer_timer[b] <= '0;
                buffer_shift[b] <= '0;
            end else if (pass_go && fill_pointer == b[0]) begin
                buffer_timer[b] <= '0;
                buffer_shift[b] <= symbol_shift;
            end else if (buffer_state[b] == FILLING) begin
                buffer_timer[b] <= buffer_timer[b] + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Combining lane control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            combine_copy <= 1'b0;
            combine_last <= 1'b0;
            weight_clear <= '0;
        end else begin
            combine_copy <= beat_valid;
            combine_last <= closes;
            if (cleanup)
                weight_clear <= 2'b11;
            else if (uses_buffer)
                weight_clear <= use_pointer ? 2'b10 : 2'b01;
            else
                weight_clear <= 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            combine_zero <= 1'b1;
            combine_buffer <= 1'b0;
            combine_shift <= '0;
        end else if (beat_valid) begin
            combine_zero <= !uses_buffer;
            combine_buffer <= use_pointer;
            combine_shift <= buffer_shift[use_pointer];
        end
    end

    // ------------------------------------------------------------------------
    // Status flags and state
    // ------------------------------------------------------------------------

    // The combining lanes register their clip with sum_valid, two edges ahead
    // of m_axis_sum_tvalid, so a single relay sets OUTPUT_CLIP at the edge
    // that raises it. The recursion lanes register theirs with weight_enable,
    // and WEIGHT_CLIP follows the weight write by one cycle.
    logic output_clip_relay;
    logic weight_clip_relay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_clip_relay <= 1'b0;
            weight_clip_relay <= 1'b0;
        end else begin
            output_clip_relay <= |sum_clip;
            weight_clip_relay <= |weight_clip;
        end
    end

    // The clear pulse lasts one axil_clk cycle, two core cycles, so only its
    // first core cycle clears. An event in the second cycle then stays set.
    logic [7:0] clear_seen;
    logic [7:0] clear_now;
    logic [7:0] status_set;

    assign clear_now = status_clear & ~clear_seen;
    assign status_set = {weight_clip_relay, output_clip_relay, pair_order_event, tap_framing_event, mismatch, skipping, early, outside};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_seen <= '0;
            status <= '0;
            state <= '0;
        end else begin
            clear_seen <= status_clear;
            status <= (status & ~clear_now) | status_set;
            state <= {loader_symbol, loader_slot, prepared_symbol, prepared && (open || first_ready), open, slot_full};
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Immediate assertions in a plain clocked block are the one form that
    // the simulators and the slang front end all accept.
    always @(posedge clk) begin
        if (rst_n) begin
            // the previous pass went into the other buffer and is 12 or more cycles on
            assert (!pass_start || buffer_state[!pass_buffer] != FILLING || buffer_timer[!pass_buffer] >= 4'd12);
            assert (!pass_start || (!load_active && !load_busy));
            assert (!load_start || (slot_full[load_slot] && !lanes_busy));
            assert (!continuing || buffer_state[use_pointer] == FULL);
            assert (!combine_copy || combine_zero || buffer_state[combine_buffer] == IN_USE);
            assert (!weight_clear[0] || buffer_state[0] != FILLING);
            assert (!weight_clear[1] || buffer_state[1] != FILLING);
            // four abandons at most wait for one load, so a count never wraps
            assert (!(abandon && moves && leave_pending[base_slot] == 2'd3 && !cleanup));
        end
    end

endmodule
