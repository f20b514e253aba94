// Case playback, reset sweep steps and verdict

    // case files
    logic [31:0]            params [32];
    logic [47:0]            stream_line [RING_LINES];
    logic [STIM_BITS-1:0]   stim [LINES];
    logic [47:0]            out_stream_line [RING_LINES];
    logic [EXPECT_BITS-1:0] expect_line [LINES];
    logic [167:0]           ring_line [RING_LINES];
    logic [47:0]            ring_rst_line [RING_LINES];
    int n_stream = 0;
    int n_stim = 0;
    int n_out_stream = 0;
    int n_expect = 0;
    int n_ring = 0;
    int n_ring_rst = 0;
    int end_cycle = 0;
    int ring_end = 0;

    // playback pointers
    int at_stream = 0;
    int at_stim = 0;
    int at_out_stream = 0;
    int at_expect = 0;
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
    int last_low = -1;
    int slot_at = NEVER;
    int release_slack = 2;

    function automatic logic [31:0] background();
        logic [15:0] i;
        logic [15:0] q;
        i = 16'($signed(11'($urandom)));
        q = 16'($signed(11'($urandom)));
        return {i, q};
    endfunction

    // periods cut by the release of rst_n
    int period_start [HISTORY];
    int last_first = -1000000;
    localparam int RELEASE_CYCLES = 20;
    int release_samples = 0;

    function automatic void note_first(bit first);
        if (first)
            last_first = cycle;
        period_start[cycle % HISTORY] = last_first;
    endfunction

    // A period whose in_first comes in the last five cycles before the release
    // is not taken, and neither is antenna 0 of the period after it.
    function automatic bit cut_by_release(int source, int released);
        int start;
        int previous;
        start = period_start[source % HISTORY];
        if (start >= released - 5 && start < released)
            return 1'b1;
        if (source != start || source == 0)
            return 1'b0;
        previous = period_start[(source - 1) % HISTORY];
        return previous >= released - 5 && previous < released;
    endfunction

    // A sample of the first two cycles after a release may be dropped,
    // because the reset synchronizers hold the pipeline until their second edge.
    // One that does come out must be exact. With scan_mode high the slack is 0.
    function automatic void check_generated();
        int source;
        bit quiet;
        bit lenient;
        source = cycle - LATENCY;
        quiet = source < 0 || last_low >= source || cut_by_release(source, last_low + 1);
        lenient = source - last_low <= release_slack;
        compare_generated(source, quiet, lenient);
        if (source > last_low && source - last_low <= RELEASE_CYCLES)
            release_samples += $countones(out_valid);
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

    // A stretch ends after three cycles without a sample, and it counts the two
    // empty cycles of its last period.
    function automatic void count_throughput();
        if ($countones(out_valid) != 0) begin
            if (first_out < 0 || cycle - last_out > 3) begin
                first_out = cycle;
                samples_out = 0;
            end
            samples_out += $countones(out_valid);
            last_out = cycle;
            if (samples_out >= best_samples) begin
                best_samples = samples_out;
                best_cycles = last_out - first_out + 3;
            end
        end
    endfunction

    // per-cycle work
    always @(negedge clk) begin
        if (cycle >= 0 && !finished) begin
            // compare outputs of this cycle
            if (playback)
                check_case();
            else
                check_generated();
            count_throughput();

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

    // case loading

    // Read a table of a case, which may be empty
    `define CFR_READ_TABLE(name, table, count) \
        if (count > $size(table)) \
            fail($sformatf("%s/%s has %0d lines, more than the bench's table", folder, name, count)); \
        else if (count > 0) \
            $readmemh({folder, "/", name}, table, 0, count - 1);

    // Read the parameters and the sample tables, and give 0 for an unknown format
    function automatic bit load_sample_tables();
        $readmemh({folder, "/params.hex"}, params, 0, 22);
        if (params[0] !== 32'd1) begin
            fail($sformatf("%s/params.hex has format %0d, expected 1", folder, params[0]));
            return 1'b0;
        end
        n_stream = params[1];
        n_stim = params[2];
        n_out_stream = params[3];
        n_expect = params[4];
        n_ring = params[7];
        end_cycle = params[8];
        ring_end = params[9];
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
        return 1'b1;
    endfunction

    function automatic void load_ring_tables();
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
    endfunction

    function automatic void post_packets();
        for (int i = 0; i < n_ring; i++) begin
            logic [167:0] p;
            p = ring_line[i];
            void'(ring.post(p[143:128], p[127:112], p[111:96], p[95:80], p[79:64], p[63:48], p[47:32], p[31:16],
                            p[15:0], int'(p[167:144]), 1'b0));
        end
    endfunction

    // Run the case to its end and check that every sample line was reached
    task automatic play_case();
        while (cycle <= end_cycle || ring.now <= ring_end) begin
            @(negedge clk);
            if (cycle % 5000 == 0)
                $display("cycle %0d, %0d errors", cycle, errors + ring.errors);
        end
        finished = 1'b1;
        while (at_stim < n_stim && int'(stim[at_stim][STIM_BITS-1 -: 24]) > end_cycle)
            at_stim++;
        if (at_expect != n_expect || at_stim != n_stim)
            fail($sformatf("%0d of %0d expected lines and %0d of %0d sample lines reached", at_expect, n_expect,
                           at_stim, n_stim));
    endtask

    // reset sweep: resets cut a threshold write in each cycle of its transfer

    localparam int MODE_CLK = 0;
    localparam int MODE_RING = 1;
    localparam int MODE_BOTH = 2;

    int sweep_from = 0;
    int sweep_to = 100;
    int sweep_step = SWEEP_STEP;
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

    // Reset the clk domain alone and restart the stream in the first cycle after
    // it. Status reads lag by up to three ring cycles, so wait five.
    task automatic clean_reset();
        rst_from = cycle + 2;
        rst_to = rst_from + RESET_CYCLES;
        generate_from = rst_to;
        until_cycle(rst_to + SETTLE);
    endtask

    // Read registers, all in flight together
    task automatic read_registers(int nodes[4], int addresses[4], int count, output logic [15:0] values[4]);
        int ids[4];
        for (int i = 0; i < count; i++)
            ids[i] = ring.read(nodes[i], addresses[i]);
        for (int i = 0; i < count; i++) begin
            ring.wait_done(ids[i]);
            values[i] = ring.reply[ids[i]];
            if (!ring.arrived[ids[i]])
                fail($sformatf("no answer from node %0d to the read of %03h", nodes[i], addresses[i]));
        end
    endtask

    // Write the threshold of bank 1 to a node and cut its transfer, counting the
    // offset from the cycle the packet reaches the node (arrival cycles after it leaves).
    task automatic cut_threshold_write(int node, int mode, int offset, int arrival, int low, int high,
                                       output bit accepted);
        int id;
        int early_id;
        int sent;
        id = ring.write(node, 12'h201, 32'(low), -1, mode != MODE_CLK);
        while (ring.sent_at[id] < 0)
            next_cycle();
        sent = cycle + arrival;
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
                early_id = ring.write(node, 12'h200, 32'h0000_0100, ring_rst_to, 1'b1);
                id = ring.write(node, 12'h200, 32'h0000_0200, ring_rst_to + late_gap);
            end
            MODE_BOTH: begin
                early_id = ring.read(node, 12'h300, ring_rst_to, 1'b1);
                id = ring.write(node, 12'h201, 32'(high), ring_rst_to + late_gap);
                until_cycle(rst_to);
            end
            default: begin
                until_cycle(rst_to);
                id = ring.write(node, 12'h201, 32'(high), next_ring_cycle());
                early_id = id;
            end
        endcase
        ring.wait_done(early_id);
        ring.wait_done(id);
        accepted = ring.arrived[early_id];
        if (mode == MODE_BOTH && accepted && ring.reply[early_id] !== 16'(node))
            fail($sformatf("node number %0d in the first read after both resets", ring.reply[early_id]));
    endtask

    // Judge the refused count, and the dropped count after a ring reset alone
    function automatic void judge_counts(int mode, int refused, int dropped, bit accepted);
        case (mode)
            MODE_CLK: begin
                if (refused != 0)
                    fail($sformatf("%0d writes refused, expected none", refused));
            end
            MODE_RING: begin
                if (refused != int'(accepted) + 1)
                    fail($sformatf("%0d writes refused after ring reset, but the first write after it was %s",
                                   refused, accepted ? "passed on" : "lost"));
                if (dropped != 0)
                    fail($sformatf("dropped count %0d after ring reset, expected 0", dropped));
            end
            default: begin
                if (refused != 0)
                    fail($sformatf("refused count %0d after both resets, expected 0", refused));
            end
        endcase
    endfunction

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

    // Cut a write at every offset of the sweep under each kind of reset
    task automatic sweep_modes();
        generate_from = 0;
        generate_on = 1'b1;
        until_cycle(1);
        for (int mode = MODE_CLK; mode <= MODE_BOTH; mode++)
            for (int offset = sweep_from; offset <= sweep_to; offset += sweep_step)
                sweep_one(mode, offset);
    endtask

    // Release rst_n at each offset of the sample grid while the stream runs on
    // through the reset, from an in_first five cycles before the release to
    // one four cycles after it. Each reset has the minimum length.
    task automatic stream_releases();
        int first;
        int released;
        generate_on = 1'b1;
        until_cycle(1);
        for (int shift = -5; shift <= 4; shift++) begin
            first = generate_from + 10 * ((cycle - generate_from) / 10 + 8);
            released = first - shift;
            rst_from = released - RESET_CYCLES;
            rst_to = released;
            release_samples = 0;
            until_cycle(released + LATENCY + RELEASE_CYCLES + 1);
            $display("stream: in_first in cycle %0d, rst_n released in cycle %0d (offset %0d), %0d samples of the %0d cycles from the release came out, %0d mismatches so far",
                     first, released, shift, release_samples, RELEASE_CYCLES, errors);
        end
    endtask

    task automatic run_stream();
        playback = 1'b0;
        generate_from = 0;
        stream_releases();
        end_sweep();
    endtask

    task automatic end_sweep();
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
        folder = {cases, "/", LEVEL_FOLDER, "/", test};
        playback = test != "reset_sweep" && test != "reset_stream" && !skew_test(test);
        half_ps = int'(period_ns * 500.0);
        void'($urandom(seed));

        // Ring edges fall on odd picoseconds and clk falling edges on even ones,
        // so the bench never acts on both clocks in one time step.
        ring_phase_ps = 1 + 2 * ((1571 + 2039 * seed) % 4999);
        ring.origin = ((2 * origin + 1) * half_ps - ring_phase_ps + 9999) / 10000;
        $display("test %s, seed %0d, clk period %0d ps, ring phase %0d ps", test, seed, 2 * half_ps, ring_phase_ps);

        start_clocks(half_ps / 1000.0, ring_phase_ps / 1000.0);

        // Assert both resets asynchronously; the cycle process releases them at cycle 0.
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        rst_from = -1000000;
        rst_to = 0;
        last_low = -1;

        if (playback)
            run_case();
        else if (test == "reset_stream")
            run_stream();
        else if (skew_test(test))
            run_skew();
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
