// Antenna slice testbench

module cfr_slice_tb;

    localparam int LATENCY = 324;
    localparam string LEVEL_FOLDER = "slice";
    localparam int STIM_BITS = 60;
    localparam int EXPECT_BITS = 56;
    localparam int SWEEP_STEP = 1;
    localparam int CANDIDATE_DELAY = 28;

    `include "cfr_bench_setup.svh"

    // slice ports
    logic [31:0]  in_iq = '0;
    logic         in_valid = 1'b0;
    logic         in_first = 1'b0;
    logic [31:0]  out_iq;
    logic         out_valid;
    logic         out_first;
    logic [214:0] candidate;
    logic [199:0] beam = '0;
    logic [1:0]   slot_sync = '0;
    logic [15:0]  ring_in_data;
    logic         ring_in_valid;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic [16:0]  through_east_in = '0;
    logic [16:0]  through_east_out;
    logic [16:0]  through_west_in = '0;
    logic [16:0]  through_west_out;
    logic [2:0]   slice_id = '0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [3:0]   scan_in = '0;
    logic [3:0]   scan_out;

    cfr_slice dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .in_iq            (in_iq),
        .in_valid         (in_valid),
        .in_first         (in_first),
        .out_iq           (out_iq),
        .out_valid        (out_valid),
        .out_first        (out_first),
        .candidate        (candidate),
        .beam             (beam),
        .slot_sync        (slot_sync),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .through_east_in  (through_east_in),
        .through_east_out (through_east_out),
        .through_west_in  (through_west_in),
        .through_west_out (through_west_out),
        .slice_id         (slice_id),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    `include "cfr_bench_ring.svh"

    `include "cfr_bench_tasks.svh"

    `include "cfr_slice_skew.svh"

    // candidate and broadcast files
    logic [239:0] cand_line [RING_LINES];
    logic [223:0] beam_line [RING_LINES];
    int n_cand = 0;
    int n_beam = 0;
    int at_cand = 0;
    int at_beam = 0;

    // generated stream for the reset sweep
    logic [33:0]  history [HISTORY];
    bit           slot_bank = 1'b0;
    bit           live_held = 1'b0;
    logic [214:0] cand_value [int];
    logic [214:0] cand_care [int];
    bit           cand_must [int];
    bit           cand_seen [int];

    function automatic void drive_generated();
        int position;
        in_valid = 1'b0;
        in_first = 1'b0;
        in_iq = 32'($urandom);
        if (generate_on && cycle >= generate_from) begin
            position = (cycle - generate_from) % 10;
            if (position < 8) begin
                in_valid = 1'b1;
                in_first = position == 0;
                in_iq = peak.exists(cycle) ? peak[cycle] : background();
            end
        end
        if (!rst_n)
            live_held = 1'b0;
        slot_sync = {live_held, 1'b0};
        if (cycle == slot_at) begin
            live_held = slot_bank;
            slot_sync = {slot_bank, 1'b1};
        end
        note_first(in_first);
        history[cycle % HISTORY] = {in_valid, in_first, in_iq};
        drive_feedthrough();
    endfunction

    function automatic void compare_generated(int source, bit quiet, bit lenient);
        logic [33:0] sent;
        sent = source >= 0 ? history[source % HISTORY] : '0;
        if (quiet) begin
            if (out_valid !== 1'b0 || out_first !== 1'b0)
                fail($sformatf("out_valid %b out_first %b after reset, expected 0", out_valid, out_first));
        end else if (!(lenient && out_valid === 1'b0 && out_first === 1'b0)) begin
            if (out_valid !== sent[33] || out_first !== sent[32])
                fail($sformatf("out_valid %b out_first %b, expected %b %b for the sample of cycle %0d", out_valid,
                               out_first, sent[33], sent[32], source));
            else if (out_valid && out_iq !== sent[31:0])
                fail($sformatf("out_iq %08h, expected %08h", out_iq, sent[31:0]));
        end
        if (cand_value.exists(cycle)) begin
            cand_seen[cycle] = candidate[214] === 1'b1;
            if (candidate[214] === 1'b1 && (candidate & cand_care[cycle]) !== (cand_value[cycle] & cand_care[cycle]))
                fail($sformatf("candidate %054h, expected %054h under %054h", candidate, cand_value[cycle],
                               cand_care[cycle]));
            if (candidate[214] !== 1'b1 && cand_must[cycle])
                fail("candidate missing");
        end else if (candidate[214] !== 1'b0) begin
            fail($sformatf("unexpected candidate %054h", candidate));
        end
        check_feedthrough();
    endfunction

    function automatic void drive_case();
        int position;
        position = stream_position(stream_line, n_stream, at_stream);
        in_valid = position[0];
        in_first = position[1];
        in_iq = '0;
        slot_sync[0] = 1'b0;
        beam = '0;
        if (at_stim < n_stim && int'(stim[at_stim][59:36]) == cycle) begin
            slot_sync = stim[at_stim][35:34];
            in_iq = stim[at_stim][31:0];
            at_stim++;
        end
        if (at_beam < n_beam && int'(beam_line[at_beam][223:200]) == cycle) begin
            beam = beam_line[at_beam][199:0];
            at_beam++;
        end
        drive_feedthrough();
    endfunction

    function automatic void check_case();
        int position;
        logic [31:0] sample;
        bit listed;
        position = stream_position(out_stream_line, n_out_stream, at_out_stream);
        sample = '0;
        if (at_expect < n_expect && int'(expect_line[at_expect][55:32]) == cycle) begin
            sample = expect_line[at_expect][31:0];
            at_expect++;
            if (position == 0)
                fail("expected sample outside the output stream");
        end
        if (cycle != rst_from) begin
            if (out_valid !== position[0] || out_first !== position[1])
                fail($sformatf("out_valid %b out_first %b, expected %b %b", out_valid, out_first, position[0],
                               position[1]));
            else if (out_valid && out_iq !== sample)
                fail($sformatf("out_iq %08h, expected %08h", out_iq, sample));
        end
        listed = at_cand < n_cand && int'(cand_line[at_cand][239:216]) == cycle;
        if (cycle != rst_from) begin
            if (listed && candidate !== cand_line[at_cand][214:0])
                fail($sformatf("candidate %054h, expected %054h", candidate, cand_line[at_cand][214:0]));
            if (!listed && candidate[214] !== 1'b0)
                fail($sformatf("unexpected candidate %054h", candidate));
        end
        if (listed)
            at_cand++;
        check_feedthrough();
    endfunction

    // Feedthroughs carry a fresh random word in every cycle.
    logic [16:0] east_sent = '0;
    logic [16:0] west_sent = '0;

    function automatic void check_feedthrough();
        if (through_east_out !== east_sent || through_west_out !== west_sent)
            fail("feedthrough output differs from its input");
    endfunction

    function automatic void drive_feedthrough();
        east_sent = 17'($urandom);
        west_sent = 17'($urandom);
        through_east_in = east_sent;
        through_west_in = west_sent;
    endfunction

`ifdef CFR_PROBES
    // Checks on the ring node's registers
    // Build with -DCFR_PROBES to add them. Signoff's builds leave them out,
    // because its netlists and mutants have no such hierarchy.
    `include "cfr_bench_probes.svh"

    if (1) begin : g_node_probe
        `CFR_NODE_PROBE(dut.u_ring_node, 0)
    end

    final
        $display("probes: %0d holds of ring_ok, %0d transfers finished in a ring reset, %0d request toggles on the edge where ring_ok fell",
                 holds, finished_in_reset, same_edge);
`endif

    task automatic load_case();
        if (!load_sample_tables())
            return;
        n_cand = params[5];
        n_beam = params[6];
        slice_id = params[10][2:0];
        `CFR_READ_TABLE("cand.hex", cand_line, n_cand)
        `CFR_READ_TABLE("beam.hex", beam_line, n_beam)
        load_ring_tables();
        post_packets();
        $display("loaded %s: %0d sample lines, %0d output lines, %0d candidates, %0d broadcasts, %0d packets, %0d ring resets",
                 folder, n_stim, n_expect, n_cand, n_beam, n_ring, n_ring_rst);
    endtask

    task automatic run_case();
        load_case();
        if (errors != 0)
            return;
        play_case();
        if (at_cand != n_cand)
            fail($sformatf("%0d of %0d candidates reached", at_cand, n_cand));
        if (ring_resets != n_ring_rst)
            fail($sformatf("%0d of %0d ring resets applied", ring_resets, n_ring_rst));
        if (ring.outstanding() != 0)
            fail($sformatf("%0d ring packets still outstanding", ring.outstanding()));
        if (test == "workload" && best_cycles > 0) begin
            $display("FIGURE samples_per_kcycle %0d", best_samples * 1000 / best_cycles);
            $display("FIGURE cycles %0d", end_cycle);
        end
    endtask

    // reset sweep of the slice

    // Read registers of this slice
    task automatic read_status(int addresses[4], int count, output logic [15:0] values[4]);
        read_registers('{4{int'(slice_id)}}, addresses, count, values);
    endtask

    function automatic int window_close(int start, int window);
        return start + 10 * (8 * window + 7) + 7 + CANDIDATE_DELAY;
    endfunction

    // Place a peak in a window of the slot that starts at cycle start, and
    // say whether its candidate is forbidden (0), allowed (1) or required (2).
    function automatic void plan_peak(int start, int window, int offset, int antenna, int magnitude, bit bank,
                                      int outcome);
        int at;
        int closes;
        logic [15:0] value;
        logic [214:0] expected;
        logic [214:0] care;
        at = start + 10 * (8 * window + offset) + antenna;
        value = 16'(magnitude);
        case (window % 4)
            0: peak[at] = {value, 16'h0000};
            1: peak[at] = {16'h0000, -value};
            2: peak[at] = {-value, 16'h0000};
            default: peak[at] = {16'h0000, value};
        endcase
        if (outcome == 0)
            return;
        closes = window_close(start, window);
        expected = '0;
        expected[214] = 1'b1;
        expected[213] = bank;
        expected[212:211] = 2'(window);
        expected[210:208] = 3'(offset);
        expected[207:192] = 16'((longint'(magnitude) * magnitude) >> 16);
        care = '0;
        care[214:192] = '1;
        cand_value[closes] = expected;
        cand_care[closes] = care;
        cand_must[closes] = outcome == 2;
        cand_seen[closes] = 1'b0;
    endfunction

    task automatic sweep_one(int mode, int offset);
        int status_address[4];
        logic [15:0] earlier[4];
        logic [15:0] later[4];
        int low;
        int high;
        int start;
        int dropped;
        int refused;
        bit accepted;
        bit executed;
        int node_id;
        node_id = int'(slice_id);
        low = 3000 + 7 * offset;
        high = 8000 + 3 * offset;
        status_address = '{12'h302, 12'h301, 12'h303, 12'h300};

        // Start from a clean clk domain with bank 0 live.
        clean_reset();
        read_status(status_address, 3, earlier);
        if (earlier[1] !== 16'h0000 || earlier[2][2:0] !== 3'b000)
            fail($sformatf("refused count %0d and status %03b after rst_n, expected 0 and 000", earlier[1],
                           earlier[2][2:0]));

        // Cut the threshold write of bank 1 and write again after the resets.
        cut_threshold_write(node_id, mode, offset, 0, low, high, accepted);

        // Make bank 1 live and place one peak in each of the first two windows.
        start = generate_from + 10 * ((cycle - generate_from) / 10 + 3);
        slot_at = start + 3;
        slot_bank = 1'b1;
        if (mode == MODE_RING) begin
            plan_peak(start, 0, 3, 5, low + 1, 1'b1, 1);
            plan_peak(start, 1, 6, 2, low, 1'b1, 0);
        end else begin
            plan_peak(start, 0, 3, 5, (low + high) / 2, 1'b1, 0);
            plan_peak(start, 1, 6, 2, high + 1, 1'b1, 1);
        end
        until_cycle(window_close(start, 1) + 1);
        slot_at = NEVER;

        // Read the counters, the status and the node number.
        read_status(status_address, 4, later);
        if (later[2][2:0] !== 3'b011)
            fail($sformatf("status %03b after the change to bank 1, expected 011", later[2][2:0]));
        if (later[3] !== 16'(node_id))
            fail($sformatf("node number %0d, expected %0d", later[3], node_id));
        // The refused count is cleared by rst_n and the dropped count by ring_rst_n.
        dropped = int'(mode == MODE_CLK ? 8'(later[0] - earlier[0]) : later[0][7:0]);
        refused = int'(later[1][7:0]);

        // Judge the outcome of the writes.
        executed = cand_seen[window_close(start, mode == MODE_RING ? 0 : 1)];
        judge_counts(mode, refused, dropped, accepted);
        if (mode == MODE_CLK && (executed && dropped > 1 || !executed && (dropped < 1 || dropped > 2)))
            fail($sformatf("%0d writes dropped, but the write after reset was %s", dropped,
                           executed ? "executed" : "not executed"));
        if (mode == MODE_BOTH && dropped != (executed ? 0 : 1))
            fail($sformatf("dropped count %0d, but the write after reset was %s", dropped,
                           executed ? "executed" : "not executed"));
        $display("sweep %s offset %0d: threshold %0d %s, first packet after reset %s, dropped %0d, refused %0d",
                 mode == MODE_CLK ? "rst_n" : mode == MODE_RING ? "ring_rst_n" : "both", offset,
                 mode == MODE_RING ? low : high, executed ? "taken" : "not taken", accepted ? "passed on" : "lost",
                 dropped, refused);
        $display("  dropped %0d to %0d, refused %0d to %0d, rst_n low from %0d to %0d", earlier[0], later[0],
                 earlier[1], later[1], rst_from, rst_to - 1);
    endtask

    // Read addresses that the slice does not make readable, which return zero
    task automatic read_unmapped();
        int addresses[4];
        logic [15:0] values[4];
        addresses = '{12'h304, 12'h305, 12'h200, 12'h000};
        read_status(addresses, 4, values);
        for (int i = 0; i < 4; i++)
            if (values[i] !== 16'h0000)
                fail($sformatf("read of %03h returned %04h, expected 0", addresses[i], values[i]));
        $display("reads of %03h, %03h, %03h and %03h returned %04h %04h %04h %04h", addresses[0], addresses[1],
                 addresses[2], addresses[3], values[0], values[1], values[2], values[3]);
    endtask

    task automatic run_sweep();
        playback = 1'b0;
        ring.hops = 1;
        slice_id = 3'(seed % 8);
        sweep_modes();

        // Bypass the synchronizers once, then read unmapped addresses
        bypassed_reset();
        read_unmapped();
        status_skew();
        write_skew();
        end_sweep();
    endtask

endmodule
