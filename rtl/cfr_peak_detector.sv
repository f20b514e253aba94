// Peak detector and sorter

module cfr_peak_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  phase_next,
    input  logic        restart,
    input  logic [31:0] sample,
    input  logic        sample_valid,
    input  logic [2:0]  offset,
    input  logic        window_on,
    input  logic        window_bank,
    input  logic [1:0]  window_tag,
    input  logic [15:0] window_threshold,
    input  logic [2:0]  pulse_offset,
    input  logic        tap_load,
    input  logic [2:0]  tap_slot,
    input  logic [27:0] tap_value,
    input  logic [7:0]  coef_ready,
    output logic [2:0]  coef_antenna,
    input  logic [31:0] coef,
    output logic        start,
    output logic        closing,
    output logic [15:0] win_i,
    output logic [15:0] win_q,
    output logic [31:0] win_s,
    output logic [2:0]  win_antenna,
    output logic [2:0]  win_offset,
    output logic        win_bank,
    output logic [1:0]  win_tag
);

    localparam int KEPT = 8;

    typedef struct packed {
        logic        valid;
        logic        pending;
        logic [15:0] rank;
        logic [31:0] power;
        logic [31:0] sample;
        logic [2:0]  offset;
        logic [2:0]  antenna;
    } entry_t;

    // Clip a 20-bit value to 16 bits
    function automatic logic [15:0] saturate(input logic [19:0] value);
        if (value[19:15] == {5{value[19]}}) begin
            return value[15:0];
        end else begin
            return {value[19], {15{!value[19]}}};
        end
    endfunction

    // Delay the P1 value so that a closing list stays readable
    // The next window's first sample reaches the list three cycles after the
    // last correction of the closing window, which the tournament needs.
    logic [3:0][31:0] delay_sample;
    logic [3:0]       delay_valid;

    always_ff @(posedge clk) begin
        delay_sample <= {delay_sample[2:0], sample};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[2:0], sample_valid};
        end
    end

    // Recode the delayed value for its square
    logic [47:0] rank_digits;
    logic [47:0] rank_digits_next;

    cfr_booth_encode #(.YW(16)) u_rank_encode_i (
        .y      (delay_sample[2][31:16]),
        .digits (rank_digits_next[47:24])
    );

    cfr_booth_encode #(.YW(16)) u_rank_encode_q (
        .y      (delay_sample[2][15:0]),
        .digits (rank_digits_next[23:0])
    );

    always_ff @(posedge clk) begin
        rank_digits <= rank_digits_next;
    end

    // Power of the P1 value
    logic [31:0]      rank_power;
    logic [1:0][31:0] stage_sample;
    logic [1:0]       stage_valid;

    cfr_power u_rank_power (
        .clk      (clk),
        .sample_i (delay_sample[3][31:16]),
        .sample_q (delay_sample[3][15:0]),
        .digits_i (rank_digits[47:24]),
        .digits_q (rank_digits[23:0]),
        .power    (rank_power)
    );

    always_ff @(posedge clk) begin
        stage_sample <= {stage_sample[0], delay_sample[3]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[0], delay_valid[3]};
        end
    end

    // Hold the window labels one cycle longer
    // The slice shows period n from phase 4 to phase 3 of the next period,
    // and antenna 7 reaches the list in phase 4.
    logic [2:0]  label_offset;
    logic        label_on;
    logic        label_bank;
    logic [1:0]  label_tag;
    logic [15:0] label_threshold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            label_offset <= '0;
            label_on <= 1'b0;
        end else begin
            label_offset <= offset;
            label_on <= window_on;
        end
    end

    always_ff @(posedge clk) begin
        label_bank <= window_bank;
        label_tag <= window_tag;
        label_threshold <= window_threshold;
    end

    // Place of the sample in its window
    // Antenna k reaches the list in phase k + 7. Both are decoded from the
    // next phase, so the list sees them straight from flops. A restart marks
    // phase 0, which is antenna 3 of the list.
    logic       present_count;
    logic [2:0] antenna_count;
    logic       present;
    logic [2:0] antenna;
    logic       window_start;
    logic       window_last;
    logic       issue_last;

    always_ff @(posedge clk) begin
        present_count <= phase_next >= 4'd7 || phase_next <= 4'd4;
        antenna_count <= 3'((phase_next >= 4'd7) ? phase_next - 4'd7 : phase_next + 4'd3);
    end
    assign present = restart || present_count;
    assign antenna = restart ? 3'd3 : antenna_count;
    assign window_start = present && antenna == 3'd0 && label_offset == 3'd0;
    assign window_last = present && antenna == 3'd7 && label_offset == 3'd7;
    assign issue_last = present && antenna == 3'd1 && label_offset == 3'd7;

    entry_t arrival;

    always_comb begin
        arrival.valid = present && stage_valid[1] && label_on;
        arrival.pending = label_offset != 3'd7;
        arrival.rank = rank_power[31:16];
        arrival.power = rank_power;
        arrival.sample = stage_sample[1];
        arrival.offset = label_offset;
        arrival.antenna = antenna;
    end

    // Window state of the list
    logic       list_on;
    logic       list_bank;
    logic [1:0] list_tag;
    logic       issue_stop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_on <= 1'b0;
            issue_stop <= 1'b0;
        end else begin
            if (window_start) begin
                list_on <= label_on;
            end
            if (window_start) begin
                issue_stop <= 1'b0;
            end else if (issue_last) begin
                issue_stop <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (window_start) begin
            list_bank <= label_bank;
            list_tag <= label_tag;
        end
    end

    // Taps of the pulse armed in the window's last period, as radix-4 digits
    logic [6:0][41:0] taps;
    logic [41:0]      tap_digits;
    logic             taps_ready;

    cfr_booth_encode #(.YW(14)) u_tap_encode_i (
        .y      (tap_value[27:14]),
        .digits (tap_digits[41:21])
    );

    cfr_booth_encode #(.YW(14)) u_tap_encode_q (
        .y      (tap_value[13:0]),
        .digits (tap_digits[20:0])
    );

    always_ff @(posedge clk) begin
        if (tap_load) begin
            taps[tap_slot] <= tap_digits;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taps_ready <= 1'b0;
        end else if (tap_load && tap_slot == 3'd6) begin
            taps_ready <= 1'b1;
        end else if (issue_last) begin
            taps_ready <= 1'b0;
        end
    end

    // Pick the highest kept sample that still needs its correction
    // Only samples up to three periods after the pulse's own offset are
    // covered by taps 0 to 23.
    // Offsets that the pulse covers, o' <= o + 3
    logic [7:0] covered;

    always_ff @(posedge clk) begin
        for (int o = 0; o < 8; o++) begin
            covered[o] <= o <= int'(pulse_offset) + 3;
        end
    end

    entry_t [KEPT-1:0] list;
    logic [KEPT-1:0]   eligible;
    logic [KEPT-1:0]   chosen;
    logic              issue;
    logic [31:0]       pick_sample;
    logic [2:0]        pick_offset;
    logic [2:0]        pick_antenna;

    always_comb begin
        for (int i = 0; i < KEPT; i++) begin
            eligible[i] = list[i].valid && list[i].pending && coef_ready[list[i].antenna] && covered[list[i].offset];
        end
        eligible = taps_ready && !issue_stop ? eligible : '0;
        chosen = eligible & -eligible;
        issue = |eligible;
        pick_sample = '0;
        pick_offset = '0;
        pick_antenna = '0;
        for (int i = 0; i < KEPT; i++) begin
            if (chosen[i]) begin
                pick_sample = list[i].sample;
                pick_offset = list[i].offset;
                pick_antenna = list[i].antenna;
            end
        end
    end

    assign coef_antenna = pick_antenna;

    // Take the operands of one correction
    logic        correct_valid;
    logic [31:0] correct_coef;
    logic [41:0] correct_tap;
    logic [31:0] correct_sample;
    logic [5:0]  correct_id;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            correct_valid <= 1'b0;
        end else begin
            correct_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        correct_coef <= issue ? coef : '0;
        correct_tap <= issue ? taps[pick_offset] : '0;
        correct_sample <= pick_sample;
        correct_id <= {pick_offset, pick_antenna};
    end

    // Multiply by the tap
    logic [18:0]      tap_i;
    logic [18:0]      tap_q;
    logic [1:0]       product_valid;
    logic [1:0][31:0] product_sample;
    logic [1:0][5:0]  product_id;

    cfr_tap_multiply u_product (
        .clk   (clk),
        .coef  (correct_coef),
        .tap   (correct_tap),
        .tap_i (tap_i),
        .tap_q (tap_q)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= '0;
        end else begin
            product_valid <= {product_valid[0], correct_valid};
        end
    end

    always_ff @(posedge clk) begin
        product_sample <= {product_sample[0], correct_sample};
        product_id <= {product_id[0], correct_id};
    end

    // Subtract the tap, y' = sat16(y1 - d), and recode y' for its square
    // In the cycle before A^2 is due, the recoded half threshold is taken
    // instead. A^2 = 4 h^2 + (4 h + 1) l with h = A >> 1 and l = A & 1,
    // which keeps the squarer at 16 signed bits.
    logic             limit_due;
    logic             limit_now;
    logic [19:0]      lowered_i;
    logic [19:0]      lowered_q;
    logic [31:0]      lowered;
    logic [15:0]      half_threshold;
    logic [31:0]      square_next;
    logic [47:0]      digits_next;
    logic             fixed_valid;
    logic [31:0]      fixed_sample;
    logic [47:0]      fixed_digits;
    logic [5:0]       fixed_id;

    assign limit_due = present && antenna == 3'd6 && label_offset == 3'd0;
    assign lowered_i = 20'(signed'(product_sample[1][31:16])) - 20'(signed'(tap_i));
    assign lowered_q = 20'(signed'(product_sample[1][15:0])) - 20'(signed'(tap_q));
    assign lowered = {saturate(lowered_i), saturate(lowered_q)};
    assign half_threshold = {1'b0, label_threshold[15:1]};
    assign square_next = limit_due ? {half_threshold, 16'd0} : lowered;

    cfr_booth_encode #(.YW(16)) u_square_encode_i (
        .y      (square_next[31:16]),
        .digits (digits_next[47:24])
    );

    cfr_booth_encode #(.YW(16)) u_square_encode_q (
        .y      (square_next[15:0]),
        .digits (digits_next[23:0])
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fixed_valid <= 1'b0;
            limit_now <= 1'b0;
        end else begin
            fixed_valid <= product_valid[1] && !limit_due;
            limit_now <= limit_due;
        end
    end

    always_ff @(posedge clk) begin
        fixed_sample <= square_next;
        fixed_digits <= digits_next;
        fixed_id <= product_id[1];
    end

    // Square the corrected value or the half threshold
    logic [31:0]      fixed_power;
    logic [1:0]       square_valid;
    logic [3:0]       square_limit;
    logic [1:0][31:0] square_sample;
    logic [1:0][5:0]  square_id;
    logic [15:0]      limit_threshold;

    cfr_power u_fixed_power (
        .clk      (clk),
        .sample_i (fixed_sample[31:16]),
        .sample_q (fixed_sample[15:0]),
        .digits_i (fixed_digits[47:24]),
        .digits_q (fixed_digits[23:0]),
        .power    (fixed_power)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= '0;
            square_limit <= '0;
        end else begin
            square_valid <= {square_valid[0], fixed_valid};
            square_limit <= {square_limit[2:0], limit_now};
        end
    end

    always_ff @(posedge clk) begin
        square_sample <= {square_sample[0], fixed_sample};
        square_id <= {square_id[0], fixed_id};
        if (limit_due) begin
            limit_threshold <= label_threshold;
        end
    end

    // Keep A^2 of the window's bank
    // Its sum is spread over two cycles, because nothing waits for it.
    logic [31:0] limit_square;
    logic [18:0] limit_low;
    logic [31:0] limit;

    always_ff @(posedge clk) begin
        if (square_limit[1]) begin
            limit_square <= fixed_power;
        end
        if (square_limit[2]) begin
            limit_low <= {1'b0, limit_square[15:0], 2'b00} + (limit_threshold[0] ? {2'd0, limit_threshold[15:1], 2'b01} : 19'd0);
        end
        if (square_limit[3]) begin
            limit <= {limit_square[29:16] + {13'd0, limit_low[18]}, limit_low[17:0]};
        end
    end

    // Write corrections back, clear issued flags, insert the new sample
    entry_t [KEPT-1:0] kept;
    entry_t [KEPT-1:0] list_next;
    logic   [KEPT-1:0] greater;

    always_comb begin
        for (int i = 0; i < KEPT; i++) begin
            kept[i] = list[i];
            if (chosen[i]) begin
                kept[i].pending = 1'b0;
            end
            if (square_valid[1] && {list[i].offset, list[i].antenna} == square_id[1]) begin
                kept[i].sample = square_sample[1];
                kept[i].power = fixed_power;
            end
            greater[i] = !list[i].valid || arrival.rank > list[i].rank;
        end
        for (int i = 0; i < KEPT; i++) begin
            list_next[i] = kept[i];
            if (arrival.valid && greater[i]) begin
                if (i == 0) begin
                    list_next[i] = arrival;
                end else if (!greater[i - 1]) begin
                    list_next[i] = arrival;
                end else begin
                    list_next[i] = kept[i - 1];
                end
            end
        end
        if (window_start) begin
            for (int i = 1; i < KEPT; i++) begin
                list_next[i].valid = 1'b0;
            end
            list_next[0] = arrival;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < KEPT; i++) begin
            list[i].power <= list_next[i].power;
            list[i].rank <= list_next[i].rank;
            list[i].sample <= list_next[i].sample;
            list[i].offset <= list_next[i].offset;
            list[i].antenna <= list_next[i].antenna;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < KEPT; i++) begin
                list[i].valid <= 1'b0;
                list[i].pending <= 1'b0;
            end
        end else begin
            for (int i = 0; i < KEPT; i++) begin
                list[i].valid <= list_next[i].valid;
                list[i].pending <= list_next[i].pending;
            end
        end
    end

    // Pick the largest power, the earlier sample on a tie
    // One tournament level a cycle over the settled list.
    function automatic logic beats(input logic [38:0] a, input logic [38:0] b);
        if (!a[38]) begin
            return 1'b0;
        end else if (!b[38]) begin
            return 1'b1;
        end else if (a[37:6] != b[37:6]) begin
            return a[37:6] > b[37:6];
        end else begin
            return a[5:0] < b[5:0];
        end
    endfunction

    function automatic logic [38:0] key(input entry_t a);
        return {a.valid, a.power, a.offset, a.antenna};
    endfunction

    logic [2:0]        close_step;
    logic [3:0]        first_pick;
    logic [1:0]        second_pick;
    entry_t [3:0]      first_round;
    entry_t [1:0]      second_round;
    logic [1:0][38:0]  second_key;
    logic [1:0][38:0]  second_key_next;
    logic              final_pick;
    logic [1:0]        above;
    entry_t            winner;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_step <= '0;
        end else begin
            close_step <= {close_step[1:0], window_last && list_on};
        end
    end

    assign closing = close_step[2];

    // First level from the list, second from the first picks
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            first_round[m] = first_pick[m] ? list[2 * m + 1] : list[2 * m];
        end
        for (int r = 0; r < 2; r++) begin
            second_key_next[r] = beats(key(first_round[2 * r + 1]), key(first_round[2 * r]))
                ? key(first_round[2 * r + 1]) : key(first_round[2 * r]);
            second_round[r] = second_pick[r] ? first_round[2 * r + 1] : first_round[2 * r];
        end
    end

    always_ff @(posedge clk) begin
        if (close_step[0]) begin
            for (int m = 0; m < 4; m++) begin
                first_pick[m] <= beats(key(list[2 * m + 1]), key(list[2 * m]));
            end
        end
        if (close_step[1]) begin
            for (int r = 0; r < 2; r++) begin
                second_pick[r] <= beats(key(first_round[2 * r + 1]), key(first_round[2 * r]));
            end
            second_key <= second_key_next;
        end
    end

    // Final level on the held keys, and the threshold on both finalists
    always_comb begin
        final_pick = beats(second_key[1], second_key[0]);
        for (int r = 0; r < 2; r++) begin
            above[r] = second_key[r][38] && second_key[r][37:6] > limit;
        end
        winner = final_pick ? second_round[1] : second_round[0];
    end

    // Hold the winner for the projection and the candidate
    always_ff @(posedge clk) begin
        if (close_step[2]) begin
            win_i <= winner.sample[31:16];
            win_q <= winner.sample[15:0];
            win_s <= winner.power;
            win_antenna <= winner.antenna;
            win_offset <= winner.offset;
            win_bank <= list_bank;
            win_tag <= list_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= close_step[2] && above[final_pick];
        end
    end

endmodule
