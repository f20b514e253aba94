// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_CYCLES = 64;
    localparam int RING_RESET_CYCLES = 4;
    localparam int ACT_EDGES = 2;

    // Clocks, asynchronous to each other
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    always #0.4069 clk = !clk;
    initial begin
        #3.3;
        forever #5 ring_clk = !ring_clk;
    end

    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

`ifdef LEVEL_TOP
    localparam int SLICES = 8;
    localparam int CLK_CONTROLS = 5 * SLICES;

    logic [255:0] in_iq = '0;
    logic [7:0]   in_valid = '0;
    logic [7:0]   in_first = '0;
    logic         in_slot = 1'b0;
    logic [7:0]   out_valid;
    logic [7:0]   out_first;
    logic         ring_out_valid;

    cfr_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_iq          (in_iq),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_slot        (in_slot),
        .out_iq         (),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (16'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (34'd0),
        .scan_out       ()
    );

    // Ports, and the loop strobes at the ports of every slice instance
    // The netlist flattens the generate scopes into escaped instance names, which a genvar
    // cannot build, so every slice is listed.
    logic [CLK_CONTROLS-1:0] clk_controls;
    string clk_names [CLK_CONTROLS];

    assign clk_controls[SLICES-1:0] = out_valid;
    assign clk_controls[2 * SLICES - 1:SLICES] = out_first;

    assign clk_controls[2 * SLICES + 0] = dut.\g_slice[0].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 1] = dut.\g_slice[1].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 2] = dut.\g_slice[2].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 3] = dut.\g_slice[3].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 4] = dut.\g_slice[4].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 5] = dut.\g_slice[5].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 6] = dut.\g_slice[6].u_slice .candidate[214];
    assign clk_controls[2 * SLICES + 7] = dut.\g_slice[7].u_slice .candidate[214];

    assign clk_controls[3 * SLICES + 0] = dut.\g_slice[0].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 1] = dut.\g_slice[1].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 2] = dut.\g_slice[2].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 3] = dut.\g_slice[3].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 4] = dut.\g_slice[4].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 5] = dut.\g_slice[5].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 6] = dut.\g_slice[6].u_slice .beam[199];
    assign clk_controls[3 * SLICES + 7] = dut.\g_slice[7].u_slice .beam[199];

    assign clk_controls[4 * SLICES + 0] = dut.\g_slice[0].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 1] = dut.\g_slice[1].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 2] = dut.\g_slice[2].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 3] = dut.\g_slice[3].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 4] = dut.\g_slice[4].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 5] = dut.\g_slice[5].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 6] = dut.\g_slice[6].u_slice .slot_sync[0];
    assign clk_controls[4 * SLICES + 7] = dut.\g_slice[7].u_slice .slot_sync[0];

    initial begin
        for (int s = 0; s < SLICES; s++) begin
            clk_names[s] = $sformatf("out_valid[%0d]", s);
            clk_names[SLICES + s] = $sformatf("out_first[%0d]", s);
            clk_names[2 * SLICES + s] = $sformatf("slice %0d candidate[214]", s);
            clk_names[3 * SLICES + s] = $sformatf("slice %0d beam[199]", s);
            clk_names[4 * SLICES + s] = $sformatf("slice %0d slot_sync[0]", s);
        end
    end
`else
    localparam int SLICES = 1;
    localparam int CLK_CONTROLS = 5;

    logic [31:0]  in_iq = '0;
    logic [0:0]   in_valid = '0;
    logic [0:0]   in_first = '0;
    logic [1:0]   slot_sync = '0;
    logic         out_valid;
    logic         out_first;
    logic [214:0] candidate;
    logic         ring_out_valid;
    logic [16:0]  through_east_out;
    logic [16:0]  through_west_out;

    cfr_slice dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .in_iq            (in_iq),
        .in_valid         (in_valid[0]),
        .in_first         (in_first[0]),
        .out_iq           (),
        .out_valid        (out_valid),
        .out_first        (out_first),
        .candidate        (candidate),
        .beam             (200'd0),
        .slot_sync        (slot_sync),
        .ring_in_data     (16'd0),
        .ring_in_valid    (1'b0),
        .ring_out_data    (),
        .ring_out_valid   (ring_out_valid),
        .through_east_in  (17'd0),
        .through_east_out (through_east_out),
        .through_west_in  (17'd0),
        .through_west_out (through_west_out),
        .slice_id         (3'd3),
        .scan_en          (1'b0),
        .scan_mode        (1'b0),
        .scan_in          (4'd0),
        .scan_out         ()
    );

    // The feedthrough valids have no clock, so they are sampled with clk
    logic [CLK_CONTROLS-1:0] clk_controls;
    string clk_names [CLK_CONTROLS];

    assign clk_controls = {through_west_out[16], through_east_out[16], candidate[214], out_first, out_valid};

    initial begin
        clk_names[0] = "out_valid";
        clk_names[1] = "out_first";
        clk_names[2] = "candidate[214]";
        clk_names[3] = "through_east_out[16]";
        clk_names[4] = "through_west_out[16]";
    end
`endif

    // Sample stream on every slice, one slot strobe after the release
    // Cycles 0 to 7 of each ten-cycle period carry a sample, and the stream runs through the reset.
    int cycle = 0;
    int slot_cycle = -1;

    always @(negedge clk) begin
        int phase;
        phase = cycle % 10;
        for (int s = 0; s < SLICES; s++) begin
            in_valid[s] <= phase < 8;
            in_first[s] <= phase == 0;
            in_iq[32 * s +: 32] <= $urandom;
        end
`ifdef LEVEL_TOP
        in_slot <= cycle == slot_cycle;
`else
        slot_sync[0] <= cycle == slot_cycle + 3;
`endif
        cycle <= cycle + 1;
    end

    // Check every control output once a cycle of its clock
    realtime clk_check_from = 1.0e12;
    realtime ring_check_from = 1.0e12;
    int      clk_samples = 0;
    int      ring_samples = 0;
    int      clk_unknown [CLK_CONTROLS];
    int      clk_high [CLK_CONTROLS];
    realtime clk_first_unknown [CLK_CONTROLS];
    int      ring_unknown = 0;
    int      ring_high = 0;
    realtime ring_first_unknown = 0.0;

    always @(negedge clk) begin
        if ($realtime >= clk_check_from) begin
            clk_samples++;
            for (int k = 0; k < CLK_CONTROLS; k++) begin
                if ($isunknown(clk_controls[k])) begin
                    if (clk_unknown[k] == 0) begin
                        clk_first_unknown[k] = $realtime;
                    end
                    clk_unknown[k]++;
                end else if (clk_controls[k]) begin
                    clk_high[k]++;
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if ($realtime >= ring_check_from) begin
            ring_samples++;
            if ($isunknown(ring_out_valid)) begin
                if (ring_unknown == 0) begin
                    ring_first_unknown = $realtime;
                end
                ring_unknown++;
            end else if (ring_out_valid) begin
                ring_high++;
            end
        end
    end

    // Reset both domains at their minimum lengths, then run
    initial begin
        bit skip_reset;
        int run_cycles;
        int failed;

        $timeformat(-9, 3, " ns", 0);
        skip_reset = $test$plusargs("skip_reset");
        if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
            run_cycles = 400;
        end
        for (int k = 0; k < CLK_CONTROLS; k++) begin
            clk_unknown[k] = 0;
            clk_high[k] = 0;
        end
        $display("four_state: %0d clk-domain controls and ring_out_valid from an all-X start", CLK_CONTROLS);
        if (skip_reset) begin
            $display("four_state: +skip_reset given, the resets stay released");
        end

        #2.1;
        if (!skip_reset) begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            $display("four_state: resets asserted at %0t", $realtime);
        end
        fork
            begin
                repeat (ACT_EDGES) @(posedge clk);
                clk_check_from = $realtime;
                repeat (RESET_CYCLES - ACT_EDGES) @(posedge clk);
                @(negedge clk);
                if (!skip_reset) begin
                    rst_n = 1'b1;
                    $display("four_state: rst_n released after %0d clk cycles at %0t", RESET_CYCLES, $realtime);
                end
            end
            begin
                repeat (ACT_EDGES) @(posedge ring_clk);
                ring_check_from = $realtime;
                repeat (RING_RESET_CYCLES - ACT_EDGES) @(posedge ring_clk);
                @(negedge ring_clk);
                if (!skip_reset) begin
                    ring_rst_n = 1'b1;
                    $display("four_state: ring_rst_n released after %0d ring_clk cycles at %0t",
                             RING_RESET_CYCLES, $realtime);
                end
            end
        join

        // Start a slot on the first period boundary 20 cycles after the release
        slot_cycle = cycle + 20 + (10 - (cycle + 20) % 10) % 10;
        for (int done = 1; done <= run_cycles; done++) begin
            @(posedge clk);
            if (done % 100 == 0 && done < run_cycles) begin
                $display("four_state: %0d clk cycles after the release", done);
            end
        end
        $display("four_state: ran %0d clk cycles after the release, slot strobe in cycle %0d",
                 run_cycles, slot_cycle);

        // Report every checked output
        failed = 0;
        for (int k = 0; k < CLK_CONTROLS; k++) begin
            if (clk_unknown[k] > 0) begin
                failed++;
                $display("  %-26s clk       %5d cycles  X or Z in %5d, first at %0t  FAIL",
                         clk_names[k], clk_samples, clk_unknown[k], clk_first_unknown[k]);
            end else begin
                $display("  %-26s clk       %5d cycles  high in %5d, never X or Z  PASS",
                         clk_names[k], clk_samples, clk_high[k]);
            end
        end
        if (ring_unknown > 0) begin
            failed++;
            $display("  %-26s ring_clk  %5d cycles  X or Z in %5d, first at %0t  FAIL",
                     "ring_out_valid", ring_samples, ring_unknown, ring_first_unknown);
        end else begin
            $display("  %-26s ring_clk  %5d cycles  high in %5d, never X or Z  PASS",
                     "ring_out_valid", ring_samples, ring_high);
        end

        if (failed > 0) begin
            $display("FOUR-STATE FAIL (%0d of %0d outputs)", failed, CLK_CONTROLS + 1);
        end else begin
            $display("FOUR-STATE PASS (%0d outputs)", CLK_CONTROLS + 1);
        end
        $finish;
    end

endmodule
