// Kernel lane

module cfr_kernel_lane #(
    parameter int DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  phase,
    input  logic [7:0]  period,
    input  logic        load,
    input  logic [7:0]  load_peak,
    input  logic        load_bank,
    input  logic        coef_valid,
    input  logic [2:0]  coef_antenna,
    input  logic [31:0] coef,
    input  logic [2:0]  read_antenna,
    output logic [31:0] read_coef,
    input  logic        tap_read,
    input  logic [4:0]  tap_index,
    output logic [27:0] tap_data,
    input  logic        kernel_write,
    input  logic [5:0]  kernel_address,
    input  logic [27:0] kernel_data,
    output logic [31:0] first_coef,
    output logic [41:0] first_kernel,
    output logic [18:0] second_i,
    output logic [18:0] second_q,
    output logic        active
);

    // Pulse entries
    logic [1:0][7:0][31:0] coefs;
    logic [1:0][7:0]       peak;
    logic [1:0]            bank;
    logic [1:0]            live_first;
    logic [1:0]            live_second;
    logic                  current;

    // Tap index of each entry for the next period at P1 and at P2
    // P1 applies from arming (t = 27 - o) to tap 23, P2 from tap 0 to the
    // last tap before arming (26 - o) or to tap 23.
    logic [7:0]       first_period;
    logic [7:0]       second_period;
    logic [1:0][7:0]  first_tap;
    logic [1:0][7:0]  second_tap;
    logic [1:0][7:0]  second_last;
    logic [1:0]       first_apply;
    logic [1:0]       second_apply;
    logic [1:0]       first_done;
    logic [1:0]       second_done;

    assign first_period = period + 8'd1;
    assign second_period = period + 8'd1 - 8'(DEPTH);

    for (genvar e = 0; e < 2; e++) begin : g_entry
        assign first_tap[e] = first_period - peak[e] + 8'd12;
        assign second_tap[e] = second_period - peak[e] + 8'd12;
        assign second_last[e] = (peak[e][2:0] <= 3'd3) ? 8'd23 : 8'd26 - {5'd0, peak[e][2:0]};
        assign first_apply[e] = live_first[e] && first_tap[e] <= 8'd23 && first_tap[e] >= 8'd27 - {5'd0, peak[e][2:0]};
        assign second_apply[e] = live_second[e] && second_tap[e] <= second_last[e];
        assign first_done[e] = first_tap[e] >= 8'd23;
        assign second_done[e] = second_tap[e] == second_last[e];
    end

    // Load a pulse, retire finished ones
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_first <= '0;
            live_second <= '0;
            current <= 1'b0;
        end else begin
            if (phase == 4'd4) begin
                live_first <= live_first & ~first_done;
            end
            if (phase == 4'd6) begin
                live_second <= live_second & ~second_done;
            end
            if (load) begin
                current <= !current;
                live_first[!current] <= 1'b1;
                live_second[!current] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            peak[!current] <= load_peak;
            bank[!current] <= load_bank;
        end
        if (coef_valid) begin
            coefs[current][coef_antenna] <= coef;
        end
    end

    assign read_coef = coefs[current][read_antenna];

    // Choose the entry of each point for the next period
    logic first_on;
    logic second_on;
    logic first_entry;
    logic second_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_on <= 1'b0;
            second_on <= 1'b0;
            first_entry <= 1'b0;
            second_entry <= 1'b0;
        end else begin
            if (phase == 4'd4) begin
                first_on <= |first_apply;
                first_entry <= first_apply[1];
            end
            if (phase == 4'd6) begin
                second_on <= |second_apply;
                second_entry <= second_apply[1];
            end
        end
    end

    // Schedule kernel reads one cycle ahead
    // P1 reads in phase 5, P2 in phase 7, the detector's taps in the phases
    // that the slice gives it, and ring writes take phase 9.
    logic       read_enable;
    logic [5:0] read_address;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= (phase == 4'd4 && |first_apply) || (phase == 4'd6 && |second_apply) || tap_read;
        end
    end

    always_ff @(posedge clk) begin
        if (phase == 4'd4) begin
            read_address <= {bank[first_apply[1]], first_tap[first_apply[1]][4:0]};
        end else if (phase == 4'd6) begin
            read_address <= {bank[second_apply[1]], second_tap[second_apply[1]][4:0]};
        end else begin
            read_address <= {bank[current], tap_index};
        end
    end

    // Kernel memory
    logic [27:0] kernel_read;

    cfr_coef_ram u_kernel (
        .clk        (clk),
        .enable     (read_enable || kernel_write),
        .write      (kernel_write),
        .address    (kernel_write ? kernel_address : read_address),
        .write_data (kernel_data),
        .read_data  (kernel_read)
    );

    assign tap_data = kernel_read;

    // Hold the tap of each point for a period, as radix-4 digits
    logic [41:0] kernel_digits;
    logic [41:0] second_kernel;

    cfr_booth_encode #(.YW(14)) u_encode_i (
        .y      (kernel_read[27:14]),
        .digits (kernel_digits[41:21])
    );

    cfr_booth_encode #(.YW(14)) u_encode_q (
        .y      (kernel_read[13:0]),
        .digits (kernel_digits[20:0])
    );

    // The reset clears both, since the slice ORs every lane's P1 tap into
    // one multiplier and an idle lane must drive zero.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_kernel <= '0;
            second_kernel <= '0;
        end else begin
            if (phase == 4'd6) begin
                first_kernel <= first_on ? kernel_digits : '0;
            end
            if (phase == 4'd8) begin
                second_kernel <= second_on ? kernel_digits : '0;
            end
        end
    end

    // Pick c[k] just ahead of antenna k
    // P1 loads antenna k in phase k - 4 and P2 in phase k - 2. The slice
    // multiplies for P1, because at most one pulse of all lanes is at P1.
    logic [2:0]  first_antenna;
    logic [2:0]  second_antenna;
    logic [31:0] second_coef;

    assign first_antenna = 3'((phase >= 4'd6) ? phase - 4'd6 : phase + 4'd4);
    assign second_antenna = 3'((phase >= 4'd8) ? phase - 4'd8 : phase + 4'd2);

    always_ff @(posedge clk) begin
        first_coef <= first_on ? coefs[first_entry][first_antenna] : '0;
        second_coef <= second_on ? coefs[second_entry][second_antenna] : '0;
    end

    // Multiply and round for P2
    cfr_tap_multiply u_second (
        .clk   (clk),
        .coef  (second_coef),
        .tap   (second_kernel),
        .tap_i (second_i),
        .tap_q (second_q)
    );

    // Keep the clock running until the pipeline has drained
    logic [4:0] drain;
    logic       busy;

    assign busy = |live_first || |live_second || load || coef_valid || tap_read || kernel_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain <= '0;
        end else if (busy) begin
            drain <= 5'd20;
        end else if (drain != 5'd0) begin
            drain <= drain - 5'd1;
        end
    end

    assign active = busy || drain != 5'd0;

endmodule
