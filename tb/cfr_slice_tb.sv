// Antenna slice testbench

module cfr_slice_tb;

    localparam int LATENCY = 324;
    localparam int LINES = 131072;
    localparam int RING_LINES = 16384;
    localparam logic [31:0] ABSENT = 32'hFFFF_FFFF;
    localparam int NEVER = 32'h7FFF_FFFF;
    localparam int RESET_CYCLES = 64;
    localparam int RING_RESET_CYCLES = 4;
    localparam int CANDIDATE_DELAY = 28;
    localparam int SHOWN = 20;
    localparam int HISTORY = 1024;
    localparam int SETTLE = 64;

    // run selection
    string test = "workload";
    string cases;
    string folder;
    int seed = 1;
    real period_ns = 0.8138;
    int half_ps = 407;
    int ring_phase_ps = 3141;
    bit playback = 1'b1;
    int errors = 0;
    bit finished = 1'b0;

    // clocks and resets
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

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

    cfr_ring_driver ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid)
    );

    // case files
    logic [31:0]  params [32];
    logic [47:0]  stream_line [RING_LINES];
    logic [59:0]  stim [LINES];
    logic [47:0]  out_stream_line [RING_LINES];
    logic [55:0]  expect_line [LINES];
    logic [239:0] cand_line [RING_LINES];
    logic [223:0] beam_line [RING_LINES];
    logic [167:0] ring_line [RING_LINES];
    logic [47:0]  ring_rst_line [RING_LINES];
    int n_stream = 0;
    int n_stim = 0;
    int n_out_stream = 0;
    int n_expect = 0;
    int n_cand = 0;
    int n_beam = 0;
    int n_ring = 0;
    int n_ring_rst = 0;
    int end_cycle = 0;
    int ring_end = 0;

    // playback pointers
    int at_stream = 0;
    int at_stim = 0;
    int at_out_stream = 0;
    int at_expect = 0;
    int at_cand = 0;
    int at_beam = 0;
    int at_ring_rst = 0;

    // reset windows, in clk cycles and ring cycles
    int rst_from = NEVER;
    int rst_to = NEVER;
    int ring_rst_from = NEVER;
    int ring_rst_to = NEVER;

    // timeline
    int origin = RESET_CYCLES;
    int edges = 0;
    int cycle = -1000000;

    // throughput over the longest unbroken stretch of output samples
    longint samples_out = 0;
    int first_out = -1;
    int last_out = -1;
    longint best_samples = 0;
    int best_cycles = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= SHOWN)
            $display("mismatch in cycle %0d: %s", cycle, text);
    endfunction

    always @(posedge clk) begin
        edges = edges + 1;
        cycle = edges - origin;
    end

    // generated stream for the reset sweep

    bit generate_on = 1'b0;
    int generate_from = 0;
    logic [31:0] peak [int];
    logic [33:0] history [HISTORY];
    int last_low = -1;
    int slot_at = NEVER;
    bit slot_bank = 1'b0;
    bit live_held = 1'b0;
    int release_slack = 2;
    logic [214:0] cand_value [int];
    logic [214:0] cand_care [int];
    bit           cand_must [int];
    bit           cand_seen [int];

    function automatic logic [31:0] background();
        logic [15:0] i;
        logic [15:0] q;
        i = 16'($signed(11'($urandom)));
        q = 16'($signed(11'($urandom)));
        return {i, q};
    endfunction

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
        history[cycle % HISTORY] = {in_valid, in_first, in_iq};
    endfunction

    // A sample of the first two cycles after a release may be dropped,
    // because the reset synchronizer holds the pipeline until its second edge.
    // One that does come out must be exact. With scan_mode high the slack is 0.
    function automatic void check_generated();
        int source;
        logic [33:0] sent;
        bit quiet;
        bit lenient;
        source = cycle - LATENCY;
        sent = source >= 0 ? history[source % HISTORY] : '0;
        quiet = source < 0 || last_low >= source;
        lenient = source - last_low <= release_slack;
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
    endfunction

    // playback of a case

    // Where a run of sample periods puts a sample: 0 none, 1 valid, 3 valid and first
    function automatic int stream_position(logic [47:0] lines[RING_LINES], int count, ref int at);
        int start;
        int position;
        while (at < count && cycle >= int'(lines[at][47:24]) + 10 * int'(lines[at][23:0]))
            at++;
        if (at >= count)
            return 0;
        start = int'(lines[at][47:24]);
        if (cycle < start)
            return 0;
        position = (cycle - start) % 10;
        return position == 0 ? 3 : position < 8 ? 1 : 0;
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
    endfunction

    // A stretch ends after three cycles without a sample, and it counts the two
    // empty cycles of its last period.
    function automatic void count_throughput();
        if (out_valid === 1'b1) begin
            if (first_out < 0 || cycle - last_out > 3) begin
                first_out = cycle;
                samples_out = 0;
            end
            samples_out += 1;
            last_out = cycle;
            if (samples_out >= best_samples) begin
                best_samples = samples_out;
                best_cycles = last_out - first_out + 3;
            end
        end
    endfunction

    // per-cycle work

    logic [16:0] east_sent = '0;
    logic [16:0] west_sent = '0;

    always @(negedge clk) begin
        if (cycle >= 0 && !finished) begin
            // compare outputs of this cycle
            if (playback)
                check_case();
            else
                check_generated();
            count_throughput();
            if (through_east_out !== east_sent || through_west_out !== west_sent)
                fail("feedthrough output differs from its input");

            // apply resets
            rst_n = !(cycle >= rst_from && cycle < rst_to);
            if (cycle == 0)
                ring_rst_n = 1'b1;
            if (!rst_n)
                last_low = cycle;

            // apply inputs of this cycle
            if (playback)
                drive_case();
            else
                drive_generated();
            east_sent = 17'($urandom);
            west_sent = 17'($urandom);
            through_east_in = east_sent;
            through_west_in = west_sent;
        end
    end

    // mid-run ring resets, the next one loaded at each release
    int ring_resets = 0;

    always @(negedge ring_clk) begin
        if (ring.now >= ring_rst_from && ring.now < ring_rst_to) begin
            if (ring_rst_n)
                ring_resets++;
            ring_rst_n = 1'b0;
        end else if (ring.now == ring_rst_to) begin
            ring_rst_n = 1'b1;
            if (playback && at_ring_rst < n_ring_rst) begin
                ring_rst_from = int'(ring_rst_line[at_ring_rst][47:24]);
                ring_rst_to = int'(ring_rst_line[at_ring_rst][23:0]);
                at_ring_rst++;
            end
        end
    end

`ifdef CFR_PROBES
    // Checks on the ring node's registers
    // Build with -DCFR_PROBES to add them. Signoff's builds leave them out,
    // because its netlists and mutants have no such hierarchy.

    // On the ring edge where ring_ok falls the request toggle must hold, and no
    // transfer may finish from a ring reset until the clk side sees the ring
    // again (read at the edge that would take it). At some resets the clk
    // side's ring_ok is held high for extra cycles, as a synchronizer that
    // resolves late would: one cycle at resets 2, 6 and 10, two at 3, 7 and 11
    // (counting from 0).
    int hold_extra = 0;
    int holds = 0;
    int finished_in_reset = 0;
    int same_edge = 0;

    always @(negedge clk) begin
        hold_extra = 0;
        if (playback && !ring_rst_n)
            hold_extra = (ring_resets - 1) % 4 == 2 ? 1 : (ring_resets - 1) % 4 == 3 ? 2 : 0;
    end

    `define CFR_NODE_PROBE(node, number) \
        logic ok_before = 1'b0; \
        logic request_before = 1'b0; \
        bit ring_quiet = 1'b0; \
        int held = 0; \
        always @(negedge ring_clk) begin \
            if (ok_before === 1'b1 && node.ring_ok === 1'b0 && node.request !== request_before) begin \
                same_edge++; \
                if (playback) \
                    fail($sformatf("ring node %0d: request toggled from %b on the ring edge where ring_ok fell", \
                                   number, request_before)); \
            end \
            ok_before = node.ring_ok; \
            request_before = node.request; \
        end \
        always @(posedge clk) begin \
            if (playback && !ring_rst_n) \
                ring_quiet = 1'b1; \
            else if (ring_rst_n && node.ring_ok_seen === 1'b1) \
                ring_quiet = 1'b0; \
            if (ring_quiet && cycle >= 0 && node.finish !== 1'b0) begin \
                finished_in_reset++; \
                fail($sformatf("ring node %0d: a transfer finished during ring reset %0d (address %03h)", number, \
                               ring_resets, node.cfg_addr)); \
            end \
        end \
        always @(negedge clk) begin \
            if (held > 0) begin \
                held--; \
                if (held == 0) \
                    release node.u_ring_ok_sync.q; \
            end else if (hold_extra > 0 && node.u_ring_ok_sync.stage1 === 1'b0 && node.u_ring_ok_sync.q === 1'b1) begin \
                force node.u_ring_ok_sync.q = 1'b1; \
                held = hold_extra + 1; \
                holds++; \
            end \
        end

    if (1) begin : g_node_probe
        `CFR_NODE_PROBE(dut.u_ring_node, 0)
    end

    // The reset sweep cuts transfers on purpose, so there a toggle on that edge
    // (a write issued on it) is only counted.
    final
        $display("probes: %0d holds of ring_ok, %0d transfers finished in a ring reset, %0d request toggles on the edge where ring_ok fell",
                 holds, finished_in_reset, same_edge);
`endif

    // case loading

    // Read a table of a case, which may be empty
    `define CFR_READ_TABLE(name, table, count) \
        if (count > $size(table)) \
            fail($sformatf("%s/%s has %0d lines, more than the bench's table", folder, name, count)); \
        else if (count > 0) \
            $readmemh({folder, "/", name}, table, 0, count - 1);

    task automatic load_case();
        $readmemh({folder, "/params.hex"}, params, 0, 22);
        if (params[0] !== 32'd1) begin
            fail($sformatf("%s/params.hex has format %0d, expected 1", folder, params[0]));
            return;
        end
        n_stream = params[1];
        n_stim = params[2];
        n_out_stream = params[3];
        n_expect = params[4];
        n_cand = params[5];
        n_beam = params[6];
        n_ring = params[7];
        end_cycle = params[8];
        ring_end = params[9];
        slice_id = params[10][2:0];
        if (params[11] != ABSENT) begin
            rst_from = params[11];
            rst_to = params[12];
        end
        n_ring_rst = params[22];
        if (params[15] != LATENCY)
            fail($sformatf("case latency %0d, bench expects %0d", params[15], LATENCY));
        ring.hops = params[16];
        `CFR_READ_TABLE("stream.hex", stream_line, n_stream)
        `CFR_READ_TABLE("stim.hex", stim, n_stim)
        `CFR_READ_TABLE("out_stream.hex", out_stream_line, n_out_stream)
        `CFR_READ_TABLE("expect.hex", expect_line, n_expect)
        `CFR_READ_TABLE("cand.hex", cand_line, n_cand)
        `CFR_READ_TABLE("beam.hex", beam_line, n_beam)
        `CFR_READ_TABLE("ring.hex", ring_line, n_ring)
        `CFR_READ_TABLE("ring_rst.hex", ring_rst_line, n_ring_rst)
        if (n_ring_rst > 0) begin
            ring_rst_from = int'(ring_rst_line[0][47:24]);
            ring_rst_to = int'(ring_rst_line[0][23:0]);
            at_ring_rst = 1;
            if (params[13] != 32'(ring_rst_from))
                fail($sformatf("params.hex has the first ring reset in %0d, ring_rst.hex in %0d", params[13],
                               ring_rst_from));
        end
        for (int i = 0; i < n_ring; i++) begin
            logic [167:0] p;
            int id;
            p = ring_line[i];
            id = ring.post(p[143:128], p[127:112], p[111:96], p[95:80], p[79:64], p[63:48], p[47:32], p[31:16],
                           p[15:0], int'(p[167:144]), 1'b0);
        end
        $display("loaded %s: %0d sample lines, %0d output lines, %0d candidates, %0d broadcasts, %0d packets, %0d ring resets",
                 folder, n_stim, n_expect, n_cand, n_beam, n_ring, n_ring_rst);
    endtask

    task automatic run_case();
        load_case();
        if (errors != 0)
            return;
        while (cycle <= end_cycle || ring.now <= ring_end) begin
            @(negedge clk);
            if (cycle % 5000 == 0)
                $display("cycle %0d, %0d errors", cycle, errors + ring.errors);
        end
        finished = 1'b1;
        while (at_stim < n_stim && int'(stim[at_stim][59:36]) > end_cycle)
            at_stim++;
        if (at_expect != n_expect || at_stim != n_stim)
            fail($sformatf("%0d of %0d expected lines and %0d of %0d sample lines reached", at_expect, n_expect,
                           at_stim, n_stim));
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

    // reset sweep: resets cut a threshold write in each cycle of its transfer

    localparam int MODE_CLK = 0;
    localparam int MODE_RING = 1;
    localparam int MODE_BOTH = 2;

    int sweep_from = 0;
    int sweep_to = 100;
    int sweep_step = 1;
    int late_gap = 5;

    // Act 2 ps after a falling clk edge, an even time that no ring edge shares.
    task automatic next_cycle();
        @(negedge clk);
        #0.002;
    endtask

    task automatic until_cycle(int target);
        while (cycle < target)
            next_cycle();
    endtask

    // Ring cycle driven next after this moment
    function automatic int next_ring_cycle();
        return ring_clk ? ring.now : ring.now + 1;
    endfunction

    // Read registers of this slice, all in flight together
    task automatic read_status(int addresses[4], int count, output logic [15:0] values[4]);
        int ids[4];
        for (int i = 0; i < count; i++)
            ids[i] = ring.read(int'(slice_id), addresses[i]);
        for (int i = 0; i < count; i++) begin
            ring.wait_done(ids[i]);
            values[i] = ring.reply[ids[i]];
            if (!ring.arrived[ids[i]])
                fail($sformatf("no answer to the read of %03h", addresses[i]));
        end
    endtask

    // Reset the clk domain alone and restart the stream in the first cycle after
    // it. Status reads lag by up to three ring cycles, so wait five.
    task automatic clean_reset();
        rst_from = cycle + 2;
        rst_to = rst_from + RESET_CYCLES;
        generate_from = rst_to;
        until_cycle(rst_to + SETTLE);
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
        int id;
        int sent;
        int start;
        int dropped;
        int refused;
        bit accepted;
        int early_id;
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

        // Write the threshold of bank 1 and cut its transfer.
        id = ring.write(node_id, 12'h201, 32'(low), -1, mode != MODE_CLK);
        while (ring.sent_at[id] < 0)
            next_cycle();
        sent = cycle;
        until_cycle(sent + offset);
        if (mode != MODE_RING) begin
            rst_n = 1'b0;
            last_low = cycle;
            rst_from = cycle;
            rst_to = cycle + RESET_CYCLES;
            generate_from = rst_to;
        end
        if (mode != MODE_CLK) begin
            ring_rst_n = 1'b0;
            ring_rst_from = ring.now;
            ring_rst_to = ring.now + RING_RESET_CYCLES;
        end

        // Access both ports in the first cycle after each reset. A packet that
        // begins so early may be lost whole, so a second one follows it after
        // the idle ring cycle that a node needs to find a packet's start.
        case (mode)
            MODE_RING: begin
                early_id = ring.write(node_id, 12'h200, 32'h0000_0100, ring_rst_to, 1'b1);
                id = ring.write(node_id, 12'h200, 32'h0000_0200, ring_rst_to + late_gap);
            end
            MODE_BOTH: begin
                early_id = ring.read(node_id, 12'h300, ring_rst_to, 1'b1);
                id = ring.write(node_id, 12'h201, 32'(high), ring_rst_to + late_gap);
                until_cycle(rst_to);
            end
            default: begin
                until_cycle(rst_to);
                id = ring.write(node_id, 12'h201, 32'(high), next_ring_cycle());
                early_id = id;
            end
        endcase
        ring.wait_done(early_id);
        ring.wait_done(id);
        accepted = ring.arrived[early_id];
        if (mode == MODE_BOTH && accepted && ring.reply[early_id] !== 16'(node_id))
            fail($sformatf("node number %0d in the first read after both resets", ring.reply[early_id]));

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
        case (mode)
            MODE_CLK: begin
                executed = cand_seen[window_close(start, 1)];
                if (refused != 0)
                    fail($sformatf("%0d writes refused, expected none", refused));
                if (executed && dropped > 1 || !executed && (dropped < 1 || dropped > 2))
                    fail($sformatf("%0d writes dropped, but the write after reset was %s", dropped,
                                   executed ? "executed" : "not executed"));
            end
            MODE_RING: begin
                executed = cand_seen[window_close(start, 0)];
                if (refused != int'(accepted) + 1)
                    fail($sformatf("%0d writes refused after ring reset, but the first write after it was %s",
                                   refused, accepted ? "passed on" : "lost"));
                if (dropped != 0)
                    fail($sformatf("dropped count %0d after ring reset, expected 0", dropped));
            end
            default: begin
                executed = cand_seen[window_close(start, 1)];
                if (refused != 0)
                    fail($sformatf("refused count %0d after both resets, expected 0", refused));
                if (dropped != (executed ? 0 : 1))
                    fail($sformatf("dropped count %0d, but the write after reset was %s", dropped,
                                   executed ? "executed" : "not executed"));
            end
        endcase
        $display("sweep %s offset %0d: threshold %0d %s, first packet after reset %s, dropped %0d, refused %0d",
                 mode == MODE_CLK ? "rst_n" : mode == MODE_RING ? "ring_rst_n" : "both", offset,
                 mode == MODE_RING ? low : high, executed ? "taken" : "not taken", accepted ? "passed on" : "lost",
                 dropped, refused);
        $display("  dropped %0d to %0d, refused %0d to %0d, rst_n low from %0d to %0d", earlier[0], later[0],
                 earlier[1], later[1], rst_from, rst_to - 1);
    endtask

    // Reset the clk domain with scan_mode high. The pin then resets the logic
    // directly, so the sample of the first cycle after the release must leave.
    task automatic bypassed_reset();
        scan_mode = 1'b1;
        release_slack = 0;
        clean_reset();
        until_cycle(rst_to + LATENCY + 20);
        scan_mode = 1'b0;
        release_slack = 2;
        $display("reset with scan_mode high, released in cycle %0d, %0d mismatches so far", rst_to, errors);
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
        generate_from = 0;
        generate_on = 1'b1;
        until_cycle(1);
        for (int mode = MODE_CLK; mode <= MODE_BOTH; mode++)
            for (int offset = sweep_from; offset <= sweep_to; offset += sweep_step)
                sweep_one(mode, offset);

        // Bypass the synchronizers once, then read unmapped addresses
        bypassed_reset();
        read_unmapped();

        clean_reset();
        until_cycle(cycle + LATENCY + 20);
        finished = 1'b1;
        if (ring.outstanding() != 0)
            fail($sformatf("%0d ring packets still outstanding", ring.outstanding()));
    endtask

    // clocks, initial reset and verdict

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("sweep_from=%d", sweep_from));
        void'($value$plusargs("sweep_to=%d", sweep_to));
        void'($value$plusargs("sweep_step=%d", sweep_step));
        void'($value$plusargs("late_gap=%d", late_gap));
        cases = "tests/cases";
        void'($value$plusargs("cases=%s", cases));
        folder = {cases, "/slice/", test};
        playback = test != "reset_sweep";
        half_ps = int'(period_ns * 500.0);
        void'($urandom(seed));

        // Ring edges fall on odd picoseconds and clk falling edges on even ones,
        // so the bench never acts on both clocks in one time step.
        ring_phase_ps = 1 + 2 * ((1571 + 2039 * seed) % 4999);
        ring.origin = ((2 * origin + 1) * half_ps - ring_phase_ps + 9999) / 10000;
        $display("test %s, seed %0d, clk period %0d ps, ring phase %0d ps", test, seed, 2 * half_ps, ring_phase_ps);

        fork
            forever #(half_ps / 1000.0) clk = ~clk;
            begin
                #(ring_phase_ps / 1000.0);
                forever begin
                    ring_clk = 1'b1;
                    #5.0;
                    ring_clk = 1'b0;
                    #5.0;
                end
            end
        join_none

        // Assert both resets asynchronously; the cycle process releases them at cycle 0.
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rst_from = -1000000;
        rst_to = 0;
        last_low = -1;

        if (playback)
            run_case();
        else
            run_sweep();
        report();
    end

    task automatic report();
        int total;
        total = errors + ring.errors;
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d mismatches (%0d ring)", total, ring.errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // watchdog
    initial begin
        #4ms;
        $display("watchdog: no verdict after 4 ms of simulated time");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
