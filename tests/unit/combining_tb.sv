// ----------------------------------------------------------------------------
// combining_tb.sv
// Sample input to sum output unit testbench
// ----------------------------------------------------------------------------

module combining_tb;

    localparam int BEATS      = 300;
    localparam int LATENCY    = 16;
    localparam int BEAT_GAP   = 12;
    localparam int SYMBOL_GAP = 80;

    // ------------------------------------------------------------------------
    // Clock and resets
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_sync_n = 1'b0;
    logic rst_n;

    always #1 clk = ~clk;

    // Second reset stage, so rst_n follows rst_sync_n by one edge
    always_ff @(posedge clk) begin
        rst_n <= rst_sync_n;
    end

    int cycle = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic [127:0] s_axis_smp_tdata;
    logic [4:0]   s_axis_smp_tuser;
    logic         s_axis_smp_tvalid;
    logic         s_axis_smp_tlast;
    logic         s_axis_smp_tready;

    logic         beat_valid;
    logic [4:0]   beat_user;
    logic         beat_last;
    logic [127:0] relay [2];

    logic [1:0]   write_enable [2];
    logic [1:0]   write_buffer [2];
    logic [5:0]   write_index [2];
    logic [63:0]  write_data [2];
    logic [1:0]   clear;
    logic         read_buffer;
    logic [255:0] read_data [2];

    logic         copy;
    logic         zero;
    logic [4:0]   shift;
    logic         sum_last;
    logic [1:0]   sum_valid;
    logic [1:0]   lane_last;
    logic [79:0]  sum_data [2];
    logic [1:0]   sum_clip;

    logic [159:0] m_axis_sum_tdata;
    logic         m_axis_sum_tvalid;
    logic         m_axis_sum_tlast;

    sample_input u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .rst_sync_n        (rst_sync_n),
        .s_axis_smp_tdata  (s_axis_smp_tdata),
        .s_axis_smp_tuser  (s_axis_smp_tuser),
        .s_axis_smp_tvalid (s_axis_smp_tvalid),
        .s_axis_smp_tlast  (s_axis_smp_tlast),
        .s_axis_smp_tready (s_axis_smp_tready),
        .beat_valid        (beat_valid),
        .beat_user         (beat_user),
        .beat_last         (beat_last),
        .relay0            (relay[0]),
        .relay1            (relay[1])
    );

    for (genvar c = 0; c < 2; c++) begin : g_lane
        weight_file u_weights (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (1'b0),
            .write_enable (write_enable[c]),
            .write_buffer (write_buffer[c]),
            .write_index  (write_index[c]),
            .write_data   (write_data[c]),
            .clear        (clear),
            .read_buffer  (read_buffer),
            .read_data    (read_data[c])
        );

        combining_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .copy      (copy),
            .zero      (zero),
            .last      (beat_last),
            .weights   (read_data[c]),
            .shift     (shift),
            .samples   (relay[c]),
            .sum_valid (sum_valid[c]),
            .sum_last  (lane_last[c]),
            .sum_data  (sum_data[c]),
            .sum_clip  (sum_clip[c])
        );
    end

    sum_output u_output (
        .clk               (clk),
        .rst_n             (rst_n),
        .rst_sync_n        (rst_sync_n),
        .sum_valid         (sum_valid[0]),
        .sum_last          (sum_last),
        .sum_data          ({sum_data[1], sum_data[0]}),
        .m_axis_sum_tdata  (m_axis_sum_tdata),
        .m_axis_sum_tvalid (m_axis_sum_tvalid),
        .m_axis_sum_tlast  (m_axis_sum_tlast)
    );

    // The sequencer's flag path from the lanes' clip to STATUS, with its
    // other inputs idle
    logic [7:0]   flag_clear;
    logic [7:0]   status;

    sequencer u_flags (
        .clk                (clk),
        .rst_n              (rst_n),
        .beat_valid         (1'b0),
        .beat_user          (5'd0),
        .beat_last          (1'b0),
        .combine_copy       (),
        .combine_zero       (),
        .combine_buffer     (),
        .combine_shift      (),
        .combine_last       (),
        .weight_clear       (),
        .pass_start         (),
        .pass_buffer        (),
        .lanes_busy         (1'b0),
        .load_start         (),
        .load_slot          (),
        .load_symbol        (),
        .load_busy          (1'b0),
        .load_done          (1'b0),
        .config_subcarriers (12'd1),
        .config_shift       (5'd0),
        .slot_full          (2'b00),
        .slot_leave         (),
        .tap_framing_event  (1'b0),
        .pair_order_event   (1'b0),
        .sum_clip           (sum_clip),
        .weight_clip        (2'b00),
        .status_clear       (flag_clear),
        .status             (status),
        .state              ()
    );

    // Three-lane weight file, checked on its own
    logic [2:0]   wide_enable;
    logic [2:0]   wide_buffer;
    logic [8:0]   wide_index;
    logic [95:0]  wide_data;
    logic [1:0]   wide_clear;
    logic         wide_read_buffer;
    logic [255:0] wide_read_data;

    weight_file #(
        .LANES (3)
    ) u_wide_weights (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .write_enable (wide_enable),
        .write_buffer (wide_buffer),
        .write_index  (wide_index),
        .write_data   (wide_data),
        .clear        (wide_clear),
        .read_buffer  (wide_read_buffer),
        .read_data    (wide_read_data)
    );

    // ------------------------------------------------------------------------
    // Sequencer stand-in
    // ------------------------------------------------------------------------

    // Copy is raised in the cycle after beat_valid, so the copy edge is two
    // edges after the accept edge. Zero and shift are held from the accept.
    logic       accept;
    logic       copy_buffer;
    logic       held_zero;
    logic [4:0] held_shift;
    logic       offer_zero;
    logic [4:0] offer_shift;

    assign accept = s_axis_smp_tvalid && s_axis_smp_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy        <= 1'b0;
            copy_buffer <= 1'b0;
        end
        else begin
            copy <= beat_valid;
            if (copy)
                copy_buffer <= !copy_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            held_zero  <= offer_zero;
            held_shift <= offer_shift;
        end
    end

    assign read_buffer = copy_buffer;
    assign clear       = copy ? (2'b01 << copy_buffer) : 2'b00;
    assign zero        = held_zero;
    assign shift       = held_shift;
    assign sum_last    = lane_last[0];

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    logic [31:0] shadow [2][2][8];
    logic [31:0] wide_shadow [2][8];

    function automatic logic [19:0] clip(input longint value);
        if (value > 524287)
            return 20'h7ffff;
        else if (value < -524288)
            return 20'h80000;
        else
            return value[19:0];
    endfunction

    function automatic longint scale(input longint value, input int amount);
        longint rounded;

        rounded = value;
        if (amount > 0)
            rounded = value + (longint'(1) << (amount - 1));
        return rounded >>> amount;
    endfunction

    // Clip causes of a layer: bits 0 and 1 the real part above and below
    // the 20-bit range, 2 and 3 the imaginary part, 4 and 5 a part exactly
    // at 0x7ffff or 0x80000.
    function automatic logic [5:0] clip_kind(input longint scaled_real, input longint scaled_imag);
        logic [5:0] kind;

        kind[0] = scaled_real > 524287;
        kind[1] = scaled_real < -524288;
        kind[2] = scaled_imag > 524287;
        kind[3] = scaled_imag < -524288;
        kind[4] = scaled_real == 524287 || scaled_imag == 524287;
        kind[5] = scaled_real == -524288 || scaled_imag == -524288;
        return kind;
    endfunction

    function automatic logic [39:0] layer_sum(
        input logic [255:0] weights,
        input logic [127:0] samples,
        input int           layer,
        input int           amount,
        output logic [5:0]  kind
    );
        longint real_sum;
        longint imag_sum;
        longint wr;
        longint wi;
        longint xr;
        longint xi;

        real_sum = 0;
        imag_sum = 0;
        for (int p = 0; p < 4; p++) begin
            wr = longint'(signed'(weights[(layer*4+p)*32 +: 16]));
            wi = longint'(signed'(weights[(layer*4+p)*32+16 +: 16]));
            xr = longint'(signed'(samples[p*32 +: 16]));
            xi = longint'(signed'(samples[p*32+16 +: 16]));
            real_sum = real_sum + wr * xr - wi * xi;
            imag_sum = imag_sum + wr * xi + wi * xr;
        end
        kind = clip_kind(scale(real_sum, amount), scale(imag_sum, amount));
        return {clip(scale(imag_sum, amount)), clip(scale(real_sum, amount))};
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int           errors = 0;
    int           accepted = 0;
    int           delivered = 0;

    int           accept_edge [$];
    logic [127:0] accept_data [$];
    logic [4:0]   accept_user [$];
    logic         accept_last [$];
    logic         accept_zero [$];
    logic [4:0]   accept_shift [$];

    int           expect_edge [$];
    logic [159:0] expect_data [$];
    logic         expect_last [$];
    logic         expect_clip [$];

    // Each lane's clip flag leaves with sum_valid, two edges ahead of
    // m_axis_sum_tvalid.
    int           clip_edge [$];
    logic [1:0]   clip_flag [$];
    logic [15:0]  clip_cases [$];

    int           last_accept_edge;
    logic         last_accept_tlast;
    logic         pacing_known;
    logic         sync_low_seen;
    logic         reset_seen = 1'b0;

    int           saturated_high = 0;
    int           saturated_low = 0;
    int           zero_beats = 0;
    int           shift_seen [4] = '{0, 0, 0, 0};
    int           resets_in_traffic = 0;
    int           clip_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int           status_flags_seen = 0;

    // Cases of one lane's beat: clip causes 0 to 3 of either layer, a part
    // exactly at a limit in a beat that does not clip (4 and 5), and a clip
    // of the first layer alone (6) or of the second alone (7).
    function automatic logic [7:0] lane_cases(input logic [5:0] first, input logic [5:0] second);
        logic [7:0] cases;
        logic       clipped;

        clipped = (first[3:0] | second[3:0]) != '0;
        cases[3:0] = first[3:0] | second[3:0];
        cases[5:4] = clipped ? 2'b00 : (first[5:4] | second[5:4]);
        cases[6] = first[3:0] != '0 && second[3:0] == '0;
        cases[7] = first[3:0] == '0 && second[3:0] != '0;
        return cases;
    endfunction

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR edge %0d: %s", cycle, message);
    endtask

    function automatic logic [255:0] pack_buffer(input int file, input int buffer);
        logic [255:0] packed_weights;

        for (int k = 0; k < 8; k++)
            packed_weights[k*32 +: 32] = shadow[file][buffer][k];
        return packed_weights;
    endfunction

    function automatic void count_coverage(input logic [159:0] data);
        for (int part = 0; part < 8; part++) begin
            if (data[part*20 +: 20] == 20'h7ffff)
                saturated_high = saturated_high + 1;
            if (data[part*20 +: 20] == 20'h80000)
                saturated_low = saturated_low + 1;
        end
    endfunction

    // Checks read values from just before the edge, then update the models.
    always @(posedge clk) begin
        logic [255:0] weights;
        logic [159:0] sums;
        logic [5:0]   kind [2];
        logic [1:0]   flags;
        logic [15:0]  cases;
        int           gap;

        // Output beats, their latency and OUTPUT_CLIP. A beat that rst_sync_n
        // keeps off the output can still set the flag one edge before the
        // reset clears it, so STATUS is not judged while rst_n is low.
        if (m_axis_sum_tvalid) begin
            if (expect_edge.size() == 0) begin
                fail("sum beat with none expected");
            end
            else begin
                if (cycle != expect_edge[0])
                    fail($sformatf("sum beat at edge %0d, expected at %0d", cycle, expect_edge[0]));
                if (m_axis_sum_tdata !== expect_data[0])
                    fail($sformatf("sum data %h, expected %h", m_axis_sum_tdata, expect_data[0]));
                if (m_axis_sum_tlast !== expect_last[0])
                    fail("sum tlast mismatch");
                if (status !== {1'b0, expect_clip[0], 6'b0})
                    fail($sformatf("STATUS %b with the sum beat, expected OUTPUT_CLIP %b", status, expect_clip[0]));
                if (status[6])
                    status_flags_seen = status_flags_seen + 1;
                count_coverage(expect_data[0]);
                delivered = delivered + 1;
                void'(expect_edge.pop_front());
                void'(expect_data.pop_front());
                void'(expect_last.pop_front());
                void'(expect_clip.pop_front());
            end
        end
        else if (reset_seen && rst_n && status !== '0) begin
            fail($sformatf("STATUS %b without a sum beat", status));
        end
        if (expect_edge.size() > 0 && cycle > expect_edge[0])
            fail("expected sum beat missing");

        // lane clip flags, with sum_valid
        if (clip_edge.size() > 0 && cycle == clip_edge[0]) begin
            for (int c = 0; c < 2; c++) begin
                if (sum_valid[c] !== 1'b1 || sum_clip[c] !== clip_flag[0][c])
                    fail($sformatf("lane %0d sum_valid %b sum_clip %b, expected clip %b", c, sum_valid[c], sum_clip[c],
                                   clip_flag[0][c]));
                for (int k = 0; k < 8; k++) begin
                    if (clip_cases[0][c*8 + k])
                        clip_seen[k] = clip_seen[k] + 1;
                end
            end
            void'(clip_edge.pop_front());
            void'(clip_flag.pop_front());
            void'(clip_cases.pop_front());
        end
        else if (reset_seen && sum_clip !== 2'b00) begin
            fail($sformatf("sum_clip %b outside its beat's sum_valid edge", sum_clip));
        end

        // TREADY pacing and reset gate
        if (sync_low_seen && s_axis_smp_tready)
            fail("TREADY high after rst_sync_n was sampled low");
        if (!rst_n && accept)
            fail("beat accepted at an edge that resets the design");
        if (pacing_known) begin
            gap = last_accept_tlast ? SYMBOL_GAP : BEAT_GAP;
            if (s_axis_smp_tready && cycle < last_accept_edge + gap)
                fail($sformatf("TREADY high %0d edges after an accept", cycle - last_accept_edge));
            if (!s_axis_smp_tready && rst_n && rst_sync_n && !sync_low_seen && cycle == last_accept_edge + gap)
                fail("TREADY still low at the end of the gap");
        end
        sync_low_seen = !rst_sync_n;

        // accept
        if (accept) begin
            accept_edge.push_back(cycle);
            accept_data.push_back(s_axis_smp_tdata);
            accept_user.push_back(s_axis_smp_tuser);
            accept_last.push_back(s_axis_smp_tlast);
            accept_zero.push_back(offer_zero);
            accept_shift.push_back(offer_shift);
            last_accept_edge  = cycle;
            last_accept_tlast = s_axis_smp_tlast;
            pacing_known      = 1'b1;
            accepted          = accepted + 1;
        end

        // registered beat fields
        if (beat_valid && accept_edge.size() > 0) begin
            if (beat_user !== accept_user[0] || beat_last !== accept_last[0])
                fail("beat_user or beat_last mismatch");
        end

        // copy edge: form the expected sum beat
        if (copy && accept_edge.size() > 0) begin
            if (cycle != accept_edge[0] + 2)
                fail("copy edge out of place");
            if (relay[0] !== accept_data[0] || relay[1] !== accept_data[0])
                fail("relay does not hold the accepted beat");
            for (int c = 0; c < 2; c++) begin
                weights = accept_zero[0] ? '0 : pack_buffer(c, int'(copy_buffer));
                sums[c*80 +: 40]      = layer_sum(weights, accept_data[0], 0, int'(accept_shift[0]), kind[0]);
                sums[c*80 + 40 +: 40] = layer_sum(weights, accept_data[0], 1, int'(accept_shift[0]), kind[1]);
                flags[c] = (kind[0][3:0] | kind[1][3:0]) != '0;
                cases[c*8 +: 8] = lane_cases(kind[0], kind[1]);
            end
            if (accept_zero[0])
                zero_beats = zero_beats + 1;
            case (accept_shift[0])
                5'd0:    shift_seen[0] = shift_seen[0] + 1;
                5'd1:    shift_seen[1] = shift_seen[1] + 1;
                5'd15:   shift_seen[2] = shift_seen[2] + 1;
                5'd31:   shift_seen[3] = shift_seen[3] + 1;
                default: ;
            endcase
            expect_edge.push_back(accept_edge[0] + LATENCY);
            expect_data.push_back(sums);
            expect_last.push_back(accept_last[0]);
            expect_clip.push_back(flags != 2'b00);
            clip_edge.push_back(accept_edge[0] + LATENCY - 2);
            clip_flag.push_back(flags);
            clip_cases.push_back(cases);
            void'(accept_edge.pop_front());
            void'(accept_data.pop_front());
            void'(accept_user.pop_front());
            void'(accept_last.pop_front());
            void'(accept_zero.pop_front());
            void'(accept_shift.pop_front());
        end

        // weight file models, lowest lane first
        if (reset_seen) begin
            for (int c = 0; c < 2; c++) begin
                if (read_data[c] !== pack_buffer(c, int'(read_buffer)))
                    fail($sformatf("weight file %0d read data mismatch", c));
            end
            for (int k = 0; k < 8; k++) begin
                if (wide_read_data[k*32 +: 32] !== wide_shadow[wide_read_buffer][k])
                    fail("three-lane weight file read data mismatch");
            end
        end
        if (rst_n === 1'b0)
            reset_seen = 1'b1;
        for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 8; k++) begin
                for (int c = 0; c < 2; c++) begin
                    if (!rst_n || clear[b]) begin
                        shadow[c][b][k] = '0;
                    end
                    else begin
                        for (int l = 0; l < 2; l++) begin
                            if (write_enable[c][l] && write_buffer[c][l] == 1'(b) && write_index[c][l*3 +: 3] == 3'(k)) begin
                                shadow[c][b][k] = write_data[c][l*32 +: 32];
                                break;
                            end
                        end
                    end
                end
                if (!rst_n || wide_clear[b]) begin
                    wide_shadow[b][k] = '0;
                end
                else begin
                    for (int l = 0; l < 3; l++) begin
                        if (wide_enable[l] && wide_buffer[l] == 1'(b) && wide_index[l*3 +: 3] == 3'(k)) begin
                            wide_shadow[b][k] = wide_data[l*32 +: 32];
                            break;
                        end
                    end
                end
            end
        end

        // reset drops the beats in flight, with one due at this very edge
        if (!rst_n) begin
            while (accept_edge.size() > 0) begin
                void'(accept_edge.pop_front());
                void'(accept_data.pop_front());
                void'(accept_user.pop_front());
                void'(accept_last.pop_front());
                void'(accept_zero.pop_front());
                void'(accept_shift.pop_front());
            end
            while (expect_edge.size() > 0 && expect_edge[$] >= cycle) begin
                void'(expect_edge.pop_back());
                void'(expect_data.pop_back());
                void'(expect_last.pop_back());
                void'(expect_clip.pop_back());
            end
            while (clip_edge.size() > 0 && clip_edge[$] > cycle) begin
                void'(clip_edge.pop_back());
                void'(clip_flag.pop_back());
                void'(clip_cases.pop_back());
            end
            pacing_known = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------

    function automatic logic [15:0] random_part(input int mode);
        case (mode)
            0:       return 16'($urandom);
            1:       return ($urandom % 2 != 0) ? 16'h7fff : 16'h8000;
            default: return 16'($signed($urandom % 64) - 32);
        endcase
    endfunction

    function automatic logic [31:0] random_word(input int mode);
        return {random_part(mode), random_part(mode)};
    endfunction

    // A limit fill gives one layer of a lane the weights 16, 16, 16 and 1,
    // so that the samples below reach a chosen sum exactly.
    localparam int LIMIT_FILL = 3;

    function automatic logic [31:0] limit_weight(input int layer, input int entry);
        if (entry / 4 != layer)
            return 32'd0;
        return (entry % 4 < 3) ? 32'd16 : 32'd1;
    endfunction

    // Each part sums to one of the limits, one past it, or a small value:
    // ports 0 to 2 carry the same share and port 3 the remainder.
    function automatic logic [127:0] limit_samples();
        logic [127:0] samples;
        longint       target;
        longint       share;

        for (int part = 0; part < 2; part++) begin
            case ($urandom % 5)
                0:       target = 524287;
                1:       target = 524288;
                2:       target = -524288;
                3:       target = -524289;
                default: target = longint'($urandom % 2001) - 1000;
            endcase
            share = (target >= 0) ? target / 48 : -((47 - target) / 48);
            for (int p = 0; p < 3; p++)
                samples[p*32 + part*16 +: 16] = 16'(share);
            samples[96 + part*16 +: 16] = 16'(target - 48 * share);
        end
        return samples;
    endfunction

    // ------------------------------------------------------------------------
    // Weight writer
    // ------------------------------------------------------------------------

    // Fills each buffer after its copy. Both ports write random entries, and
    // often the same entry, so the lower port must win.
    logic [1:0] buffer_full;
    logic [1:0] buffer_empty;
    logic       filling;
    logic       fill_buffer;
    int         fill_step;
    int         fill_mode;
    logic [1:0] limit_fill = 2'b00;
    int         limit_layer [2];

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_full  = 2'b00;
            buffer_empty = 2'b11;
        end
        else if (copy) begin
            buffer_full[copy_buffer]  = 1'b0;
            buffer_empty[copy_buffer] = 1'b1;
        end
    end

    always @(negedge clk) begin
        for (int c = 0; c < 2; c++)
            write_enable[c] = '0;

        if (!rst_n) begin
            filling = 1'b0;
        end
        else begin
            if (!filling && buffer_empty != 2'b00) begin
                filling      = 1'b1;
                fill_buffer  = buffer_empty[0] ? 1'b0 : 1'b1;
                fill_step    = 0;
                fill_mode    = ($urandom % 10 < 7) ? 0 : ($urandom % 2 != 0 ? 1 : 2);
                if ($urandom % 4 == 0)
                    fill_mode = LIMIT_FILL;
                limit_fill[fill_buffer] = fill_mode == LIMIT_FILL;
                for (int c = 0; c < 2; c++)
                    limit_layer[c] = $urandom % 3;
                buffer_empty[fill_buffer] = 1'b0;
            end

            // a clear never meets a write of the same buffer
            if (filling && !(copy && copy_buffer == fill_buffer)) begin
                for (int c = 0; c < 2; c++) begin
                    if (fill_mode == LIMIT_FILL) begin
                        for (int l = 0; l < 2; l++) begin
                            write_enable[c][l]        = fill_step < 4;
                            write_buffer[c][l]        = fill_buffer;
                            write_index[c][l*3 +: 3]  = 3'(2 * fill_step + l);
                            write_data[c][l*32 +: 32] = limit_weight(limit_layer[c], 2 * fill_step + l);
                        end
                    end
                    else begin
                        for (int l = 0; l < 2; l++) begin
                            write_enable[c][l]          = ($urandom % 8) != 0;
                            write_buffer[c][l]          = fill_buffer;
                            write_index[c][l*3 +: 3]    = 3'($urandom);
                            write_data[c][l*32 +: 32]   = random_word(fill_mode);
                        end
                        if ($urandom % 3 == 0)
                            write_index[c][5:3] = write_index[c][2:0];
                    end
                end
                fill_step = fill_step + 1;
                if (fill_step == 7) begin
                    filling                  = 1'b0;
                    buffer_full[fill_buffer] = 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Three-lane weight file traffic
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        for (int l = 0; l < 3; l++) begin
            wide_enable[l]         = ($urandom % 2) != 0;
            wide_buffer[l]         = 1'($urandom);
            wide_index[l*3 +: 3]   = 3'($urandom % 3);
            wide_data[l*32 +: 32]  = $urandom;
        end
        wide_read_buffer = 1'($urandom);
        wide_clear       = '0;
        for (int b = 0; b < 2; b++) begin
            if ($urandom % 6 == 0) begin
                wide_clear[b] = 1'b1;
                for (int l = 0; l < 3; l++) begin
                    if (wide_buffer[l] == 1'(b))
                        wide_enable[l] = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample source
    // ------------------------------------------------------------------------

    logic offer_buffer;
    logic accepted_last_edge;
    int   idle;

    always @(posedge clk) begin
        accepted_last_edge = accept;
    end

    always @(posedge clk) begin
        if (!rst_n)
            offer_buffer = 1'b0;
        else if (accept)
            offer_buffer = !offer_buffer;
    end

    task automatic new_offer();
        int mode;
        int pick;

        mode = ($urandom % 10 < 8) ? 0 : 1;
        for (int p = 0; p < 4; p++)
            s_axis_smp_tdata[p*32 +: 32] = random_word(mode);
        s_axis_smp_tuser  = 5'($urandom);
        s_axis_smp_tlast  = ($urandom % 8) == 0;
        offer_zero        = ($urandom % 10) == 0;
        pick              = $urandom % 6;
        case (pick)
            0:       offer_shift = 5'd0;
            1:       offer_shift = 5'd1;
            2:       offer_shift = 5'd15;
            3:       offer_shift = 5'd31;
            default: offer_shift = 5'($urandom);
        endcase
        if (limit_fill[offer_buffer]) begin
            s_axis_smp_tdata = limit_samples();
            offer_shift      = 5'd0;
        end
        s_axis_smp_tvalid = 1'b1;
    endtask

    // OUTPUT_CLIP is cleared in the cycle after it is set, so that every sum
    // beat finds it clear.
    always @(negedge clk) begin
        flag_clear = (status[6] === 1'b1) ? 8'h40 : 8'h00;
    end

    // TVALID stays high across the gaps and across resets, so the pacing and
    // the reset gate of TREADY are what keep beats apart.
    always @(negedge clk) begin
        if (s_axis_smp_tvalid && accepted_last_edge) begin
            s_axis_smp_tvalid = 1'b0;
            idle = ($urandom % 4 == 0) ? ($urandom % 20) : 0;
        end
        if (!s_axis_smp_tvalid) begin
            if (idle > 0)
                idle = idle - 1;
            else if (buffer_full[offer_buffer] && accepted < BEATS)
                new_offer();
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    initial begin
        s_axis_smp_tvalid = 1'b0;
        s_axis_smp_tdata  = '0;
        s_axis_smp_tuser  = '0;
        s_axis_smp_tlast  = 1'b0;
        offer_zero        = 1'b0;
        offer_shift       = '0;
        idle              = 0;
        pacing_known      = 1'b0;
        sync_low_seen     = 1'b0;
        for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 8; k++) begin
                shadow[0][b][k] = 'x;
                shadow[1][b][k] = 'x;
                wide_shadow[b][k] = 'x;
            end
        end

        rst_sync_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_sync_n = 1'b1;

        // two resets in mid-traffic, at random points of a beat
        for (int r = 0; r < 2; r++) begin
            wait (accepted >= (r + 1) * BEATS / 3);
            repeat ($urandom % 13) @(negedge clk);
            rst_sync_n = 1'b0;
            resets_in_traffic = resets_in_traffic + 1;
            repeat (2 + $urandom % 4) @(negedge clk);
            rst_sync_n = 1'b1;
        end

        wait (accepted >= BEATS);
        repeat (LATENCY + 4) @(negedge clk);

        if (accept_edge.size() != 0 || expect_edge.size() != 0)
            fail("beats left in flight at the end");
        if (saturated_high == 0 || saturated_low == 0)
            fail("saturation not reached in both directions");
        if (zero_beats == 0)
            fail("no zero beat");
        for (int i = 0; i < 4; i++) begin
            if (shift_seen[i] == 0)
                fail("a listed shift was never used");
        end
        for (int k = 0; k < 8; k++) begin
            if (clip_seen[k] == 0)
                fail($sformatf("lane clip case %0d never reached", k));
        end
        if (status_flags_seen == 0)
            fail("OUTPUT_CLIP never seen in STATUS");

        $display("beats accepted %0d, sums checked %0d, saturated %0d high %0d low, zero beats %0d, resets %0d",
                 accepted, delivered, saturated_high, saturated_low, zero_beats, resets_in_traffic);
        $display("lane clips %0d real high, %0d real low, %0d imaginary high, %0d imaginary low, %0d unclipped at 0x7ffff, %0d at 0x80000, %0d first layer only, %0d second layer only; OUTPUT_CLIP in STATUS %0d",
                 clip_seen[0], clip_seen[1], clip_seen[2], clip_seen[3], clip_seen[4], clip_seen[5], clip_seen[6],
                 clip_seen[7], status_flags_seen);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL (timeout)");
        $finish;
    end

endmodule
