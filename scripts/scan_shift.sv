// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
    localparam int CHAINS = 34;
`else
    localparam int CHAINS = 4;
`endif
    localparam int PATTERN = 512;
    localparam int SPARE = 64;
    localparam int STEPS_MAX = 16384;

    // Both clocks shift at 100 MHz
    logic clock = 1'b0;
    always #5 clock = !clock;

    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
    cfr_top dut (
        .clk            (clock),
        .rst_n          (1'b1),
        .in_iq          (256'd0),
        .in_valid       (8'd0),
        .in_first       (8'd0),
        .in_slot        (1'b0),
        .out_iq         (),
        .out_valid      (),
        .out_first      (),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .ring_in_data   (16'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    cfr_slice dut (
        .clk              (clock),
        .rst_n            (1'b1),
        .ring_clk         (clock),
        .ring_rst_n       (1'b1),
        .in_iq            (32'd0),
        .in_valid         (1'b0),
        .in_first         (1'b0),
        .out_iq           (),
        .out_valid        (),
        .out_first        (),
        .candidate        (),
        .beam             (200'd0),
        .slot_sync        (2'd0),
        .ring_in_data     (16'd0),
        .ring_in_valid    (1'b0),
        .ring_out_data    (),
        .ring_out_valid   (),
        .through_east_in  (17'd0),
        .through_east_out (),
        .through_west_in  (17'd0),
        .through_west_out (),
        .slice_id         (3'd0),
        .scan_en          (1'b1),
        .scan_mode        (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );
`endif

    logic [31:0] lengths [CHAINS];
    bit sent [CHAINS][STEPS_MAX];
    bit seen [CHAINS][STEPS_MAX];

    initial begin
        string lengths_file;
        int steps;
        int failed;

        // Read the expected chain lengths
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN FAIL: no +lengths file");
            $finish;
        end
        $readmemh(lengths_file, lengths);
        steps = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] == 0 || ^lengths[chain] === 1'bx) begin
                $display("SCAN FAIL: no length for chain %0d in %s", chain, lengths_file);
                $finish;
            end
            if (lengths[chain] > steps) begin
                steps = lengths[chain];
            end
        end
        steps += PATTERN + SPARE;
        if (steps > STEPS_MAX) begin
            $display("SCAN FAIL: %0d shift cycles exceed the bench's %0d", steps, STEPS_MAX);
            $finish;
        end

        // Start each pattern with 0011 pairs, then random bits
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int step = 0; step < steps; step++) begin
                sent[chain][step] = step < 16 ? 1'((step >> 1) & 1) : 1'($urandom);
            end
        end

        // Shift, sampling every scan_out before driving the next bit
        $display("scan_shift: %0d chains, %0d shift cycles at 100 MHz", CHAINS, steps);
        for (int step = 0; step < steps; step++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][step] = scan_out[chain];
                scan_in[chain] = sent[chain][step];
            end
            if (step % 1000 == 999) begin
                $display("scan_shift: %0d cycles shifted", step + 1);
            end
        end

        // Find where each pattern comes back and with which polarity
        // Every scan flop drives the next one from QN, so a chain of odd length inverts.
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found;
            bit inverted;
            bit passed;

            found = -1;
            inverted = 1'b0;
            for (int delay = 0; delay + PATTERN <= steps && found < 0; delay++) begin
                for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
                    bit match;
                    match = 1'b1;
                    for (int bit_index = 0; bit_index < PATTERN && match; bit_index++) begin
                        match = seen[chain][delay + bit_index] == (sent[chain][bit_index] ^ 1'(polarity));
                    end
                    if (match) begin
                        found = delay;
                        inverted = 1'(polarity);
                    end
                end
            end

            passed = found == int'(lengths[chain]) && inverted == lengths[chain][0];
            if (!passed) begin
                failed++;
            end
            if (found < 0) begin
                $display("chain %2d  length %5s  expected %5d  inverted -    expected %-3s  FAIL (pattern never returned)",
                         chain, "-", lengths[chain], lengths[chain][0] ? "yes" : "no");
            end else begin
                $display("chain %2d  length %5d  expected %5d  inverted %-3s  expected %-3s  %s",
                         chain, found, lengths[chain], inverted ? "yes" : "no",
                         lengths[chain][0] ? "yes" : "no", passed ? "PASS" : "FAIL");
            end
        end

        if (failed > 0) begin
            $display("SCAN FAIL (%0d of %0d chains)", failed, CHAINS);
        end else begin
            $display("SCAN PASS (%0d chains)", CHAINS);
        end
        $finish;
    end

endmodule
