// Spine

module cfr_spine #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 ring_clk,
    input  logic                 ring_rst_n,
    input  logic                 scan_mode,
    input  logic                 in_slot,
    input  logic [7:0][214:0]    candidates,
    output logic [7:0][199:0]    beams,
    output logic [7:0][1:0]      slot_syncs,
    input  logic [15:0]          ring_in_data,
    input  logic                 ring_in_valid,
    output logic [15:0]          ring_out_data,
    output logic                 ring_out_valid
);

    localparam logic [12:0] RESET_WINDOWS = 13'd7680;
    localparam logic [9:0] BUSY_CYCLES = 10'd640;
    localparam logic [6:0] LAST_PHASE = 7'd79;

    // A window's candidate reaches the centre's compare 28 cycles after the
    // window's last cycle, which is cycle 27 of the following window.
    localparam logic [6:0] DECIDE_PHASE = 7'd27;

    logic          clk_rst_n;
    logic          ring_reset_n;

    logic          cfg_valid;
    logic [15:0]   cfg_addr;
    logic [31:0]   cfg_data;
    logic          commit_valid;
    logic          commit_bank;

    logic [15:0]   mu0;
    logic [15:0]   mu1;
    logic [12:0]   slot_windows;
    logic [15:0]   last_peak;
    logic          slot_long;

    logic          in_slot_q;
    logic          running;
    logic [6:0]    phase;
    logic [12:0]   window_count;
    logic [12:0]   closed_window;
    logic          window_closed;
    logic          decide;

    logic          live_bank;
    logic          next_live;
    logic          pending_valid;
    logic          pending_bank;
    logic [9:0]    busy_count;
    logic          busy;
    logic [7:0]    pulse_count;
    logic          pulse;

    logic [3:0][214:0] row_candidates;
    logic [1:0][214:0] half_candidates;
    logic [199:0]      broadcast;
    logic [1:0]        centre_slot;
    logic [1:0][199:0] half_beams;
    logic [1:0][1:0]   half_slots;
    logic [3:0][199:0] row_beams;
    logic [3:0][1:0]   row_slots;

    // Synchronize both resets

    cfr_reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (clk_rst_n)
    );

    cfr_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_reset_n)
    );

    // Ring node

    cfr_ring_node #(
        .SPINE (1'b1)
    ) u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_reset_n),
        .node_id        (4'd8),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .cfg_ready      (1'b1),
        .live_bank      (live_bank),
        .busy           (busy),
        .commit_pending (pending_valid),
        .pulse_count    (pulse_count),
        .cfg_valid      (cfg_valid),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .commit_valid   (commit_valid),
        .commit_bank    (commit_bank)
    );

    // Step sizes and slot length

    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            mu0 <= 16'd0;
            mu1 <= 16'd0;
            slot_windows <= RESET_WINDOWS;
        end else if (cfg_valid) begin
            case (cfg_addr)
                16'h0200: mu0 <= cfg_data[15:0];
                16'h0201: mu1 <= cfg_data[15:0];
                16'h0210: slot_windows <= cfg_data[12:0];
                default: ;
            endcase
        end
    end

    // Precompute the last peak period that keeps a pulse inside the slot
    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            last_peak <= {RESET_WINDOWS, 3'd0} - 16'd12;
            slot_long <= 1'b1;
        end else begin
            last_peak <= {slot_windows, 3'd0} - 16'd12;
            slot_long <= slot_windows >= 13'd2;
        end
    end

    // Count windows from in_slot

    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            in_slot_q <= 1'b0;
        end else begin
            in_slot_q <= in_slot;
        end
    end

    // The registered in_slot is high in cycle 1 of the slot, so the count
    // restarts at cycle 2.
    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            running <= 1'b0;
            phase <= 7'd0;
            window_count <= 13'd0;
        end else if (in_slot_q) begin
            running <= 1'b1;
            phase <= 7'd2;
            window_count <= 13'd0;
        end else if (running) begin
            if (phase == LAST_PHASE) begin
                phase <= 7'd0;
                if (window_count != 13'h1fff) begin
                    window_count <= window_count + 13'd1;
                end
            end else begin
                phase <= phase + 7'd1;
            end
        end
    end

    // Keep the number of the window that closed last
    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            window_closed <= 1'b0;
            closed_window <= 13'd0;
        end else if (running && !in_slot_q && phase == LAST_PHASE) begin
            window_closed <= 1'b1;
            closed_window <= window_count;
        end
    end

    assign decide = running && window_closed && phase == DECIDE_PHASE;

    // Live bank, commits and busy

    assign next_live = pending_valid ? pending_bank : live_bank;

    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            live_bank <= 1'b0;
            pending_valid <= 1'b0;
            pending_bank <= 1'b0;
            busy <= 1'b0;
            busy_count <= 10'd0;
        end else begin
            if (in_slot_q) begin
                live_bank <= next_live;
            end
            if (commit_valid) begin
                pending_valid <= 1'b1;
                pending_bank <= commit_bank;
            end else if (in_slot_q) begin
                pending_valid <= 1'b0;
            end
            if (in_slot_q && next_live != live_bank) begin
                busy <= 1'b1;
                busy_count <= BUSY_CYCLES - 10'd1;
            end else if (busy_count != 10'd0) begin
                busy_count <= busy_count - 10'd1;
            end else begin
                busy <= 1'b0;
            end
        end
    end

    // Count broadcast pulses
    always_ff @(posedge clk) begin
        if (!clk_rst_n) begin
            pulse_count <= 8'd0;
        end else if (pulse) begin
            pulse_count <= pulse_count + 8'd1;
        end
    end

    // Send the slot strobe with the bank of the slot that starts
    assign centre_slot = {in_slot_q ? next_live : live_bank, in_slot_q};

    // Row stations, west slice first

    for (genvar r = 0; r < 4; r++) begin : g_row
        cfr_spine_station u_row (
            .clk              (clk),
            .rst_n            (clk_rst_n),
            .first_candidate  (candidates[2 * r]),
            .second_candidate (candidates[2 * r + 1]),
            .candidate        (row_candidates[r]),
            .beam_in          (half_beams[r / 2]),
            .slot_in          (half_slots[r / 2]),
            .beam             (row_beams[r]),
            .slot_out         (row_slots[r])
        );
    end

    // Half stations, lower row first

    for (genvar h = 0; h < 2; h++) begin : g_half
        cfr_spine_station u_half (
            .clk              (clk),
            .rst_n            (clk_rst_n),
            .first_candidate  (row_candidates[2 * h]),
            .second_candidate (row_candidates[2 * h + 1]),
            .candidate        (half_candidates[h]),
            .beam_in          (broadcast),
            .slot_in          (centre_slot),
            .beam             (half_beams[h]),
            .slot_out         (half_slots[h])
        );
    end

    // Centre

    cfr_spine_centre #(
        .LANES (LANES)
    ) u_centre (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .south_candidate (half_candidates[0]),
        .north_candidate (half_candidates[1]),
        .decide          (decide),
        .window          (closed_window),
        .last_peak       (last_peak),
        .slot_long       (slot_long),
        .mu0             (mu0),
        .mu1             (mu1),
        .broadcast       (broadcast),
        .pulse           (pulse)
    );

    // Both slices of a row take that row's station

    for (genvar s = 0; s < 8; s++) begin : g_slice
        assign beams[s] = row_beams[s / 2];
        assign slot_syncs[s] = row_slots[s / 2];
    end

endmodule
