// Antenna slice

module cfr_slice #(
    parameter int DEPTH = 32,
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [31:0]  in_iq,
    input  logic         in_valid,
    input  logic         in_first,
    output logic [31:0]  out_iq,
    output logic         out_valid,
    output logic         out_first,
    output logic [214:0] candidate,
    input  logic [199:0] beam,
    input  logic [1:0]   slot_sync,
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid,
    input  logic [16:0]  through_east_in,
    output logic [16:0]  through_east_out,
    input  logic [16:0]  through_west_in,
    output logic [16:0]  through_west_out,
    input  logic [2:0]   slice_id,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // Clip a 22-bit value to 16 bits
    function automatic logic [15:0] saturate(input logic [21:0] value);
        if (value[21:15] == {7{value[21]}}) begin
            return value[15:0];
        end else begin
            return {value[21], {15{!value[21]}}};
        end
    endfunction

    // Feedthroughs and scan ends
    // The flow stitches the chains and drives scan_out.
    assign through_east_out = through_east_in;
    assign through_west_out = through_west_in;
    assign scan_out = '0;

    // Reset synchronizers
    logic reset_n;
    logic ring_reset_n;

    cfr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (reset_n)
    );

    cfr_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_reset_n)
    );

    // Register the sample port
    // in_first is kept for two cycles without reset, so that a stream that
    // starts while the synchronizer still holds the reset keeps its phase.
    logic [31:0] in_sample;
    logic        in_sample_valid;
    logic        in_start;
    logic        in_start_before;

    always_ff @(posedge clk) begin
        in_sample <= in_iq;
        in_start <= in_first;
        in_start_before <= in_start;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_sample_valid <= 1'b0;
        end else begin
            in_sample_valid <= in_valid;
        end
    end

    // Phase of the registered sample, 0 to 9
    // The counters step without in_first, and the registered in_first forces
    // their outputs to phase 0, so that the port drives flops only.
    function automatic logic [3:0] step_phase(input logic [3:0] value, input logic start,
                                              input logic start_before);
        if (start) begin
            return 4'd1;
        end else if (start_before) begin
            return 4'd2;
        end else if (value == 4'd9) begin
            return 4'd0;
        end else begin
            return value + 4'd1;
        end
    endfunction

    logic [3:0] phase_count;
    logic [3:0] phase;
    logic [3:0] phase_next;

    assign phase = in_start ? 4'd0 : phase_count;
    assign phase_next = step_phase(phase, in_start, in_start_before);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase_count <= 4'd0;
        end else begin
            phase_count <= phase_next;
        end
    end

    // Give every unit its own phase counter
    // Each copy counts from its own value, so synthesis cannot merge them
    // into one flop that drives the whole slice.
    logic [LANES-1:0][3:0] lane_count;
    logic [LANES-1:0][3:0] lane_phase;
    logic [3:0]            delay_count;
    logic [3:0]            delay_phase;
    logic [3:0]            detector_count;
    logic [3:0]            detector_phase;
    logic [3:0]            detector_phase_next;

    assign detector_phase = in_start ? 4'd0 : detector_count;
    assign detector_phase_next = reset_n ? step_phase(detector_phase, in_start, in_start_before) : 4'd0;

    always_ff @(posedge clk) begin
        detector_count <= detector_phase_next;
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_phase[l] = in_start ? 4'd0 : lane_count[l];
        end
    end
    assign delay_phase = in_start ? 4'd0 : delay_count;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lane_count <= '0;
            delay_count <= 4'd0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                lane_count[l] <= step_phase(lane_phase[l], in_start, in_start_before);
            end
            delay_count <= step_phase(delay_phase, in_start, in_start_before);
        end
    end

    // Decode phases one cycle early
    // A restart forces phase 0 in the decoded cycle, which none of these marks.
    logic phase_3_count;
    logic phase_7_count;
    logic phase_9_count;
    logic history_count;
    logic at_phase_3;
    logic at_phase_7;
    logic at_phase_9;
    logic history_step;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase_3_count <= 1'b0;
            phase_7_count <= 1'b0;
            phase_9_count <= 1'b0;
            history_count <= 1'b0;
        end else begin
            phase_3_count <= phase_next == 4'd3;
            phase_7_count <= phase_next == 4'd7;
            phase_9_count <= phase_next == 4'd9;
            history_count <= phase_next == 4'd9;
        end
    end
    assign at_phase_3 = phase_3_count && !in_start;
    assign at_phase_7 = phase_7_count && !in_start;
    assign at_phase_9 = phase_9_count && !in_start;
    assign history_step = history_count && !in_start;

    // Register the slot strobe, three cycles after the period starts
    logic slot_strobe;
    logic slot_bank;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_strobe <= 1'b0;
            slot_bank <= 1'b0;
        end else begin
            slot_strobe <= slot_sync[0];
            slot_bank <= slot_sync[1];
        end
    end

    // Count periods, windows and banks
    // The count of period n is shown from phase 4 of period n to phase 3 of
    // period n + 1; its low three bits are the offset in the window.
    logic [7:0] period;
    logic [1:0] window_tag;
    logic       windows_on;
    logic       window_closed;
    logic       live_bank;
    logic [3:0] busy_windows;
    logic       busy;
    logic       period_step;
    logic       window_step;
    logic [7:0] period_next;
    logic       windows_on_next;

    assign period_step = at_phase_3;
    assign window_step = period_step && (slot_strobe || period[2:0] == 3'd7);
    assign busy = busy_windows != 4'd0;

    always_comb begin
        period_next = period;
        windows_on_next = windows_on;
        if (period_step) begin
            if (slot_strobe) begin
                period_next = {period[7:3] + 5'd1, 3'd0};
                windows_on_next = 1'b1;
            end else begin
                period_next = period + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            period <= '0;
            window_tag <= '0;
            windows_on <= 1'b0;
            window_closed <= 1'b0;
            live_bank <= 1'b0;
            busy_windows <= '0;
        end else begin
            period <= period_next;
            windows_on <= windows_on_next;
            if (period_step && windows_on && period[2:0] == 3'd7) begin
                window_closed <= 1'b1;
            end
            if (period_step) begin
                if (slot_strobe) begin
                    window_tag <= '0;
                    live_bank <= slot_bank;
                end else if (period[2:0] == 3'd7) begin
                    window_tag <= window_tag + 2'd1;
                end
                if (slot_strobe && slot_bank != live_bank) begin
                    busy_windows <= 4'd8;
                end else if (window_step && busy) begin
                    busy_windows <= busy_windows - 4'd1;
                end
            end
        end
    end

    // Register ring
    logic        cfg_valid;
    logic [15:0] cfg_addr;
    logic [31:0] cfg_data;
    logic        cfg_ready;
    logic        commit_valid;
    logic        commit_bank;

    cfr_ring_node #(
        .SPINE (1'b0)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .node_id        ({1'b0, slice_id}),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .clk            (clk),
        .rst_n          (reset_n),
        .cfg_ready      (cfg_ready),
        .live_bank      (live_bank),
        .busy           (busy),
        .commit_pending (1'b0),
        .pulse_count    (8'd0),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .commit_valid   (commit_valid),
        .commit_bank    (commit_bank)
    );

    // Decode ring writes
    // Kernel writes wait for phase 9, which no lane uses for a read. The
    // address must also have been held for a cycle, so that the lane clock
    // gates can open from a register.
    logic weight_address;
    logic kernel_address;
    logic threshold_address;
    logic weight_write;
    logic kernel_write;
    logic kernel_slot;
    logic kernel_slot_count;
    logic kernel_slot_next;

    assign weight_address = cfg_addr[15:7] == 9'd0;
    assign kernel_address = cfg_addr[15:6] == 10'h004;
    assign threshold_address = cfg_addr[15:1] == 15'h0100;
    assign kernel_slot_next = kernel_address && phase_next == 4'd9;
    assign cfg_ready = !kernel_address || kernel_slot;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            kernel_slot_count <= 1'b0;
        end else begin
            kernel_slot_count <= kernel_slot_next;
        end
    end
    assign kernel_slot = kernel_slot_count && !in_start;
    assign weight_write = cfg_valid && weight_address;
    assign kernel_write = cfg_valid && kernel_address;

    // Thresholds of both banks
    logic [1:0][15:0] threshold;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            threshold <= {2{16'hFFFF}};
        end else if (cfg_valid && threshold_address) begin
            threshold[cfg_addr[0]] <= cfg_data[15:0];
        end
    end

    // Take the broadcast in its one cycle, 35 cycles after the window's last sample
    // Only a window that has closed has a broadcast, so the take waits for the first.
    logic        beam_take;
    logic        pulse_take;
    logic        pulse_bank;
    logic [1:0]  pulse_lane;
    logic [2:0]  pulse_offset;
    logic        pulse_valid;
    logic [7:0]  pulse_peak;
    logic        beam_take_count;
    logic        beam_take_next;

    assign beam_take_next = window_closed && phase_next == 4'd1 && period_next[2:0] == 3'd2;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beam_take_count <= 1'b0;
        end else begin
            beam_take_count <= beam_take_next;
        end
    end
    assign beam_take = beam_take_count && !in_start;

    assign pulse_take = beam_take && beam[199] && beam[193:192] < 2'(LANES);
    assign pulse_peak = {period[7:3] - 5'd1, beam[196:194]};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pulse_valid <= 1'b0;
        end else if (beam_take) begin
            pulse_valid <= pulse_take;
        end
    end

    always_ff @(posedge clk) begin
        if (pulse_take) begin
            pulse_bank <= beam[198];
            pulse_lane <= beam[193:192];
            pulse_offset <= beam[196:194];
        end
    end

    // Clock gates
    // Every enable is a flop set one cycle ahead. A gate stays open for one
    // cycle after its unit goes idle, and opens for every broadcast slot or
    // window close whether a pulse comes or not. Every gate is open while
    // the clk domain is in reset.
    logic beam_busy;
    logic projection_busy;
    logic closing;
    logic beam_open;
    logic projection_open;
    logic beam_clk;
    logic projection_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beam_open <= 1'b1;
            projection_open <= 1'b1;
        end else begin
            beam_open <= beam_busy || beam_take_next;
            projection_open <= projection_busy || closing;
        end
    end

    cfr_clock_gate u_beam_gate (
        .clk     (clk),
        .en      (beam_open),
        .test_en (scan_en),
        .gclk    (beam_clk)
    );

    cfr_clock_gate u_projection_gate (
        .clk     (clk),
        .en      (projection_open),
        .test_en (scan_en),
        .gclk    (projection_clk)
    );

    // Weight memories, bank b copy c in macro 2b + c
    logic       projection_read;
    logic [5:0] projection_address;
    logic       beam_read_0;
    logic [5:0] beam_address_0;
    logic       beam_read_1;
    logic [5:0] beam_address_1;
    logic [3:0][27:0] weight_data;
    logic       winner_bank;

    for (genvar m = 0; m < 4; m++) begin : g_weight
        logic       write;
        logic       projection;
        logic       multiply;
        logic [5:0] address;

        assign write = weight_write && cfg_addr[6] == m[1];
        assign projection = projection_read && m[0] == 1'b0 && winner_bank == m[1];
        assign multiply = (m[0] ? beam_read_1 : beam_read_0) && pulse_bank == m[1];

        always_comb begin
            if (write) begin
                address = cfg_addr[5:0];
            end else if (projection) begin
                address = projection_address;
            end else if (m[0]) begin
                address = beam_address_1;
            end else begin
                address = beam_address_0;
            end
        end

        cfr_coef_ram u_ram (
            .clk        (clk),
            .enable     (write || projection || multiply),
            .write      (write),
            .address    (address),
            .write_data (cfg_data[27:0]),
            .read_data  (weight_data[m])
        );
    end

    // Beam-to-antenna multiply
    // Its start is the take cycle, and its beam registers are the slice's
    // beam register, so the broadcast is registered once.
    logic        coef_valid;
    logic [2:0]  coef_antenna;
    logic [15:0] coef_i;
    logic [15:0] coef_q;

    cfr_beam_multiply u_beam_multiply (
        .clk          (beam_clk),
        .rst_n        (reset_n),
        .start        (pulse_take),
        .beta         (beam[191:0]),
        .w0_en        (beam_read_0),
        .w0_addr      (beam_address_0),
        .w0_data      (weight_data[{pulse_bank, 1'b0}]),
        .w1_en        (beam_read_1),
        .w1_addr      (beam_address_1),
        .w1_data      (weight_data[{pulse_bank, 1'b1}]),
        .coef_valid   (coef_valid),
        .coef_antenna (coef_antenna),
        .coef_i       (coef_i),
        .coef_q       (coef_q),
        .busy         (beam_busy)
    );

    // Track which c[k] of the pulse have arrived
    logic [7:0] coef_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            coef_ready <= '0;
        end else if (pulse_take) begin
            coef_ready <= '0;
        end else if (coef_valid) begin
            coef_ready[coef_antenna] <= 1'b1;
        end
    end

    // Fetch the pulse's taps for the detector in the period after the take
    // Offsets 0 to 6 of the closing window need taps 20 - o to 26 - o.
    logic       tap_request;
    logic [2:0] tap_slot;
    logic [4:0] tap_index;
    logic [1:0] tap_wait;
    logic [1:0][2:0] tap_wait_slot;

    always_comb begin
        tap_request = pulse_valid && period[2:0] == 3'd3;
        tap_slot = 3'd0;
        case (phase)
            4'd5: tap_slot = 3'd0;
            4'd7: tap_slot = 3'd1;
            4'd9: tap_slot = 3'd2;
            4'd0: tap_slot = 3'd3;
            4'd1: tap_slot = 3'd4;
            4'd2: tap_slot = 3'd5;
            4'd3: tap_slot = 3'd6;
            default: tap_request = 1'b0;
        endcase
        tap_index = 5'(5'd20 + {2'd0, tap_slot} - {2'd0, pulse_offset});
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tap_wait <= '0;
        end else begin
            tap_wait <= {tap_wait[0], tap_request};
        end
    end

    always_ff @(posedge clk) begin
        tap_wait_slot <= {tap_wait_slot[0], tap_slot};
    end

    // Kernel lanes
    logic [LANES-1:0][31:0] first_coef;
    logic [LANES-1:0][41:0] first_kernel;
    logic [LANES-1:0][18:0] second_i;
    logic [LANES-1:0][18:0] second_q;
    logic [LANES-1:0][31:0] lane_coef;
    logic [LANES-1:0][27:0] lane_tap;
    logic [LANES-1:0]       lane_active;
    logic [2:0]             detector_antenna;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic mine;
        logic mine_next;
        logic load;
        logic coef_write;
        logic tap_read;
        logic open;
        logic lane_clk;

        assign mine = pulse_lane == 2'(l);
        assign mine_next = pulse_take ? beam[193:192] == 2'(l) : mine;
        assign load = pulse_take && beam[193:192] == 2'(l);
        assign coef_write = coef_valid && mine;
        assign tap_read = tap_request && mine;

        // Open for the lane's own work, its c[k], a take or a kernel write
        // Tap reads fall while the loaded pulse keeps the lane active.
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                open <= 1'b1;
            end else begin
                open <= lane_active[l] || (beam_busy && mine_next) || beam_take_next || kernel_slot_next;
            end
        end

        cfr_clock_gate u_gate (
            .clk     (clk),
            .en      (open),
            .test_en (scan_en),
            .gclk    (lane_clk)
        );

        cfr_kernel_lane #(
            .DEPTH (DEPTH)
        ) u_lane (
            .clk            (lane_clk),
            .rst_n          (reset_n),
            .phase          (lane_phase[l]),
            .period         (period),
            .load           (load),
            .load_peak      (pulse_peak),
            .load_bank      (beam[198]),
            .coef_valid     (coef_write),
            .coef_antenna   (coef_antenna),
            .coef           ({coef_i, coef_q}),
            .read_antenna   (detector_antenna),
            .read_coef      (lane_coef[l]),
            .tap_read       (tap_read),
            .tap_index      (tap_index),
            .tap_data       (lane_tap[l]),
            .kernel_write   (kernel_write),
            .kernel_address ({cfg_addr[5], cfg_addr[4:0]}),
            .kernel_data    (cfg_data[27:0]),
            .first_coef     (first_coef[l]),
            .first_kernel   (first_kernel[l]),
            .second_i       (second_i[l]),
            .second_q       (second_q[l]),
            .active         (lane_active[l])
        );
    end

    // One multiplier serves P1 for every lane
    // Pulses of different windows never meet at P1, so at most one lane
    // drives nonzero operands and an OR selects it.
    logic        first_clk;
    logic [31:0] first_coef_any;
    logic [41:0] first_kernel_any;
    logic [31:0] first_operand;
    logic [41:0] first_tap;
    logic [18:0] first_i;
    logic [18:0] first_q;
    logic        first_open;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_open <= 1'b1;
        end else begin
            first_open <= |lane_active;
        end
    end

    cfr_clock_gate u_first_gate (
        .clk     (clk),
        .en      (first_open),
        .test_en (scan_en),
        .gclk    (first_clk)
    );

    always_comb begin
        first_coef_any = '0;
        first_kernel_any = '0;
        for (int l = 0; l < LANES; l++) begin
            first_coef_any = first_coef_any | first_coef[l];
            first_kernel_any = first_kernel_any | first_kernel[l];
        end
    end

    always_ff @(posedge first_clk) begin
        first_operand <= first_coef_any;
        if (!reset_n) begin
            first_tap <= '0;
        end else if (at_phase_7) begin
            first_tap <= first_kernel_any;
        end
    end

    cfr_tap_multiply u_first_multiply (
        .clk   (first_clk),
        .coef  (first_operand),
        .tap   (first_tap),
        .tap_i (first_i),
        .tap_q (first_q)
    );

    // Sum the P2 taps of all lanes
    logic signed [20:0] second_sum_i;
    logic signed [20:0] second_sum_q;
    logic signed [20:0] second_total_i;
    logic signed [20:0] second_total_q;

    always_comb begin
        second_sum_i = '0;
        second_sum_q = '0;
        for (int l = 0; l < LANES; l++) begin
            second_sum_i = second_sum_i + 21'(signed'(second_i[l]));
            second_sum_q = second_sum_q + 21'(signed'(second_q[l]));
        end
    end

    always_ff @(posedge clk) begin
        second_total_i <= second_sum_i;
        second_total_q <= second_sum_q;
    end

    // P1, the armed pulses
    logic [31:0] first_point;
    logic        first_point_valid;

    always_ff @(posedge clk) begin
        first_point[31:16] <= saturate(22'(signed'(in_sample[31:16])) - 22'(signed'(first_i)));
        first_point[15:0] <= saturate(22'(signed'(in_sample[15:0])) - 22'(signed'(first_q)));
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_point_valid <= 1'b0;
        end else begin
            first_point_valid <= in_sample_valid;
        end
    end

    // Delay line
    logic [31:0] delayed;

    cfr_delay_line #(
        .DEPTH (DEPTH)
    ) u_delay_line (
        .clk     (clk),
        .rst_n   (reset_n),
        .phase   (delay_phase),
        .sample  (first_point),
        .delayed (delayed)
    );

    // P2, the taps owed to samples that passed P1 before arming
    always_ff @(posedge clk) begin
        out_iq[31:16] <= saturate(22'(signed'(delayed[31:16])) - 22'(second_total_i));
        out_iq[15:0] <= saturate(22'(signed'(delayed[15:0])) - 22'(second_total_q));
    end

    // Delay the valid flags by whole periods
    // A period counts as valid by its antenna 7. The first one after a reset
    // may have lost antennas to the reset, and those stay invalid.
    logic             period_valid;
    logic [DEPTH-1:0] valid_history;
    logic             awaiting_first;
    logic [2:0]       first_antenna;
    logic             output_partial;
    logic             output_period;
    logic [2:0]       output_antenna;
    logic             output_kept;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            period_valid <= 1'b0;
            valid_history <= '0;
            awaiting_first <= 1'b1;
            first_antenna <= '0;
            output_partial <= 1'b1;
        end else begin
            if (at_phase_7) begin
                period_valid <= in_sample_valid;
            end
            if (history_step) begin
                valid_history <= {valid_history[DEPTH-2:0], period_valid};
            end
            if (awaiting_first && in_sample_valid) begin
                awaiting_first <= 1'b0;
                first_antenna <= 3'(phase);
            end
            if (at_phase_9 && valid_history[DEPTH-1]) begin
                output_partial <= 1'b0;
            end
        end
    end

    assign output_period = phase >= 4'd2 && valid_history[DEPTH-1];
    assign output_antenna = 3'(phase - 4'd2);
    assign output_kept = !output_partial || output_antenna >= first_antenna;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= output_period && output_kept;
            out_first <= output_period && output_kept && phase == 4'd2;
        end
    end

    // Peak detector
    logic        start;
    logic [15:0] win_i;
    logic [15:0] win_q;
    logic [31:0] win_s;
    logic [2:0]  win_antenna;
    logic [2:0]  win_offset;
    logic [1:0]  win_tag;

    cfr_peak_detector u_detector (
        .clk              (clk),
        .rst_n            (reset_n),
        .phase_next       (detector_phase_next),
        .restart          (in_start),
        .sample           (first_point),
        .sample_valid     (first_point_valid),
        .offset           (period[2:0]),
        .window_on        (windows_on),
        .window_bank      (live_bank),
        .window_tag       (window_tag),
        .window_threshold (threshold[live_bank]),
        .pulse_offset     (pulse_offset),
        .tap_load         (tap_wait[1]),
        .tap_slot         (tap_wait_slot[1]),
        .tap_value        (lane_tap[pulse_lane]),
        .coef_ready       (coef_ready),
        .coef_antenna     (detector_antenna),
        .coef             (lane_coef[pulse_lane]),
        .start            (start),
        .closing          (closing),
        .win_i            (win_i),
        .win_q            (win_q),
        .win_s            (win_s),
        .win_antenna      (win_antenna),
        .win_offset       (win_offset),
        .win_bank         (winner_bank),
        .win_tag          (win_tag)
    );

    // Projection
    logic         projection_done;
    logic [191:0] projection_coef;

    cfr_projection u_projection (
        .clk         (projection_clk),
        .rst_n       (reset_n),
        .start       (start),
        .win_i       (win_i),
        .win_q       (win_q),
        .win_s       (win_s),
        .win_antenna (win_antenna),
        .threshold   (threshold[winner_bank]),
        .w_en        (projection_read),
        .w_addr      (projection_address),
        .w_data      (weight_data[{winner_bank, 1'b0}]),
        .done        (projection_done),
        .busy        (projection_busy),
        .coef        (projection_coef)
    );

    // Candidate register, on the ungated clock
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            candidate[214] <= 1'b0;
        end else begin
            candidate[214] <= projection_done;
        end
    end

    always_ff @(posedge clk) begin
        if (projection_done) begin
            candidate[213:0] <= {winner_bank, win_tag, win_offset, win_s[31:16], projection_coef};
        end
    end

endmodule
