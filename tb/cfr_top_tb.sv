// Peak canceller top testbench

module cfr_top_tb;

    localparam int LATENCY = 325;
    localparam int LINES = 131072;
    localparam int RING_LINES = 16384;
    localparam logic [31:0] ABSENT = 32'hFFFF_FFFF;
    localparam int NEVER = 32'h7FFF_FFFF;
    localparam int RESET_CYCLES = 64;
    localparam int RING_RESET_CYCLES = 4;
    localparam int BEAM_DELAY = 35;
    localparam int SPINE = 8;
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

    // top ports
    logic [255:0] in_iq = '0;
    logic [7:0]   in_valid = '0;
    logic [7:0]   in_first = '0;
    logic         in_slot = 1'b0;
    logic [255:0] out_iq;
    logic [7:0]   out_valid;
    logic [7:0]   out_first;
    logic [15:0]  ring_in_data;
    logic         ring_in_valid;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [33:0]  scan_in = '0;
    logic [33:0]  scan_out;

    cfr_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_iq          (in_iq),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_slot        (in_slot),
        .out_iq         (out_iq),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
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
    logic [283:0] stim [LINES];
    logic [47:0]  out_stream_line [RING_LINES];
    logic [279:0] expect_line [LINES];
    logic [167:0] ring_line [RING_LINES];
    logic [47:0]  ring_rst_line [RING_LINES];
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
    logic [31:0]  peak [int];
    int           peak_slice [int];
    logic [271:0] history [HISTORY];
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

    function automatic void drive_generated();
        int position;
        in_valid = '0;
        in_first = '0;
        for (int s = 0; s < 8; s++)
            in_iq[32 * s +: 32] = 32'($urandom);
        if (generate_on && cycle >= generate_from) begin
            position = (cycle - generate_from) % 10;
            if (position < 8) begin
                in_valid = '1;
                in_first = {8{position == 0}};
                for (int s = 0; s < 8; s++)
                    in_iq[32 * s +: 32] = background();
                if (peak.exists(cycle))
                    in_iq[32 * peak_slice[cycle] +: 32] = peak[cycle];
            end
        end
        in_slot = cycle == slot_at;
        history[cycle % HISTORY] = {in_first, in_valid, in_iq};
    endfunction

    // A sample of the first two cycles after a release may be dropped,
    // because the reset synchronizers hold the pipeline until their second edge.
    // One that does come out must be exact. With scan_mode high the slack is 0.
    function automatic void check_generated();
        int source;
        logic [271:0] sent;
        bit quiet;
        bit lenient;
        source = cycle - LATENCY;
        sent = source >= 0 ? history[source % HISTORY] : '0;
        quiet = source < 0 || last_low >= source;
        lenient = source - last_low <= release_slack;
        if (quiet) begin
            if (out_valid !== '0 || out_first !== '0)
                fail($sformatf("out_valid %08b out_first %08b after reset, expected 0", out_valid, out_first));
        end else if (!(lenient && out_valid === '0 && out_first === '0)) begin
            if (out_valid !== sent[263:256] || out_first !== sent[271:264])
                fail($sformatf("out_valid %08b out_first %08b, expected %08b %08b", out_valid, out_first,
                               sent[263:256], sent[271:264]));
            else
                for (int s = 0; s < 8; s++)
                    if (out_valid[s] && out_iq[32 * s +: 32] !== sent[32 * s +: 32])
                        fail($sformatf("slice %0d out_iq %08h, expected %08h", s, out_iq[32 * s +: 32],
                                       sent[32 * s +: 32]));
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
        in_valid = {8{position[0]}};
        in_first = {8{position[1]}};
        in_iq = '0;
        in_slot = 1'b0;
        if (at_stim < n_stim && int'(stim[at_stim][283:260]) == cycle) begin
            in_slot = stim[at_stim][256];
            in_iq = stim[at_stim][255:0];
            at_stim++;
        end
    endfunction

    function automatic void check_case();
        int position;
        logic [255:0] samples;
        logic [7:0] valid;
        logic [7:0] first;
        position = stream_position(out_stream_line, n_out_stream, at_out_stream);
        valid = {8{position[0]}};
        first = {8{position[1]}};
        samples = '0;
        if (at_expect < n_expect && int'(expect_line[at_expect][279:256]) == cycle) begin
            samples = expect_line[at_expect][255:0];
            at_expect++;
            if (position == 0)
                fail("expected sample outside the output stream");
        end
        if (cycle == rst_from)
            return;
        if (out_valid !== valid || out_first !== first) begin
            fail($sformatf("out_valid %08b out_first %08b, expected %08b %08b", out_valid, out_first, valid, first));
            return;
        end
        for (int s = 0; s < 8; s++)
            if (out_valid[s] && out_iq[32 * s +: 32] !== samples[32 * s +: 32])
                fail($sformatf("slice %0d out_iq %08h, expected %08h", s, out_iq[32 * s +: 32],
                               samples[32 * s +: 32]));
    endfunction

    // A stretch ends after three cycles without a sample, and it counts the two
    // empty cycles of its last period.
    function automatic void count_throughput();
        if (out_valid !== '0) begin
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

`ifdef CFR_PROBES
    // Checks on registers inside the design
    // Build with -DCFR_PROBES to add them. Signoff's builds leave them out,
    // because its netlists and mutants have no such hierarchy.

    // Every slice takes the slot strobe and the live bank in the same cycle.
    logic [7:0] live_banks;
    logic [7:0] slot_strobes;
    int strobes_seen = 0;
    int bank_changes = 0;
    logic live_before = 1'b0;

    for (genvar s = 0; s < 8; s++) begin : g_bank_probe
        assign live_banks[s] = dut.g_slice[s].u_slice.live_bank;
        assign slot_strobes[s] = dut.g_slice[s].u_slice.slot_strobe;
    end

    always @(negedge clk) begin
        if (cycle >= 0) begin
            if ((live_banks !== '0 && live_banks !== '1) || (slot_strobes !== '0 && slot_strobes !== '1))
                fail($sformatf("slices disagree: live banks %08b, slot strobes %08b", live_banks, slot_strobes));
            strobes_seen += slot_strobes[0];
            bank_changes += live_banks[0] != live_before;
            live_before = live_banks[0];
        end
    end

    // Report each commit that executes within 40 cycles of an in_slot register.
    int register_at = -1000;
    int commit_at = -1000;

    always @(posedge clk) begin
        if (dut.u_spine.in_slot_q === 1'b1) begin
            register_at = cycle;
            if (cycle - commit_at <= 40)
                $display("probe: commit in cycle %0d, %0d before the in_slot register", commit_at, cycle - commit_at);
        end
        if (dut.u_spine.commit_valid === 1'b1) begin
            commit_at = cycle;
            if (cycle - register_at <= 40)
                $display("probe: commit in cycle %0d, %0d after the in_slot register", cycle, cycle - register_at);
        end
    end

    // Probe one ring node. On the ring edge where ring_ok falls the request
    // toggle must hold, and no transfer may finish from a ring reset until the
    // clk side sees the ring again (read at the edge that would take it). At
    // some resets the clk side's ring_ok is held high for extra cycles, as a
    // synchronizer that resolves late would: one cycle at resets 2, 6 and 10,
    // two at 3, 7 and 11 (counting from 0).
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

    if (1) begin : g_spine_probe
        `CFR_NODE_PROBE(dut.u_spine.u_node, SPINE)
    end

    for (genvar s = 0; s < 8; s++) begin : g_node_probe
        `CFR_NODE_PROBE(dut.g_slice[s].u_slice.u_ring_node, s)
    end

    // The reset sweep cuts transfers on purpose, so there a toggle on that edge
    // (a write issued on it) is only counted.
    final
        $display("probes: %0d slot strobes, %0d bank changes, %0d holds of ring_ok, %0d transfers finished in a ring reset, %0d request toggles on the edge where ring_ok fell",
                 strobes_seen, bank_changes, holds, finished_in_reset, same_edge);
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
        $display("loaded %s: %0d sample lines, %0d output lines, %0d packets, %0d ring resets", folder, n_stim,
                 n_expect, n_ring, n_ring_rst);
    endtask

    task automatic run_case();
        int pulses;
        int periods;
        logic [15:0] count_before;
        logic [15:0] count_after;
        bit ok;
        load_case();
        if (errors != 0)
            return;

        for (int i = 0; i < n_ring; i++) begin
            logic [167:0] p;
            int id;
            p = ring_line[i];
            id = ring.post(p[143:128], p[127:112], p[111:96], p[95:80], p[79:64], p[63:48], p[47:32], p[31:16],
                           p[15:0], int'(p[167:144]), 1'b0);
        end

        while (cycle <= end_cycle || ring.now <= ring_end) begin
            @(negedge clk);
            if (cycle % 5000 == 0)
                $display("cycle %0d, %0d errors", cycle, errors + ring.errors);
        end
        finished = 1'b1;
        while (at_stim < n_stim && int'(stim[at_stim][283:260]) > end_cycle)
            at_stim++;
        if (at_expect != n_expect || at_stim != n_stim)
            fail($sformatf("%0d of %0d expected lines and %0d of %0d sample lines reached", at_expect, n_expect,
                           at_stim, n_stim));
        if (ring.outstanding() != 0)
            fail($sformatf("%0d ring packets still outstanding", ring.outstanding()));
        if (ring_resets != n_ring_rst)
            fail($sformatf("%0d of %0d ring resets applied", ring_resets, n_ring_rst));
        if (test != "workload")
            return;

        // Count pulses through the spine's register, which rst_n clears, and the model's figure.
        count_before = 16'h0000;
        ring.read_register(SPINE, 12'h304, count_after, ok);
        pulses = params[17];
        periods = params[18];
        if (!ok || 8'(count_after - count_before) != 8'(pulses))
            fail($sformatf("spine counted %0d pulses (modulo 256), the case has %0d", 8'(count_after - count_before),
                           pulses));
        if (best_cycles > 0)
            $display("FIGURE samples_per_kcycle %0d", best_samples * 1000 / best_cycles);
        if (periods > 0)
            $display("FIGURE pulses_per_kperiod %0.1f", 1000.0 * pulses / periods);
        $display("FIGURE cycles %0d", end_cycle);
    endtask

    // reset sweep: resets cut a threshold write in each cycle of its transfer

    localparam int MODE_CLK = 0;
    localparam int MODE_RING = 1;
    localparam int MODE_BOTH = 2;

    int sweep_from = 0;
    int sweep_to = 100;
    int sweep_step = 5;
    int late_gap = 5;

    // A status read may return a value three ring cycles old.
    localparam int READ_MARGIN = 50;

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

    // Reset the clk domain alone and restart the stream in the first cycle after
    // it. Status reads lag by up to three ring cycles, so wait five.
    task automatic clean_reset();
        rst_from = cycle + 2;
        rst_to = rst_from + RESET_CYCLES;
        generate_from = rst_to;
        until_cycle(rst_to + SETTLE);
    endtask

    function automatic int window_close(int start, int window);
        return start + 10 * (8 * window + 7) + 7;
    endfunction

    function automatic void plan_peak(int start, int window, int offset, int slice, int antenna, int magnitude);
        int at;
        logic [15:0] value;
        at = start + 10 * (8 * window + offset) + antenna;
        value = 16'(magnitude);
        peak[at] = window % 2 == 0 ? {value, 16'h0000} : {16'h0000, -value};
        peak_slice[at] = slice;
    endfunction

    task automatic sweep_one(int mode, int offset);
        int nodes[4];
        int addresses[4];
        logic [15:0] earlier[4];
        logic [15:0] middle[4];
        logic [15:0] later[4];
        int slice;
        int low;
        int high;
        int id;
        int sent;
        int start;
        int dropped;
        int refused;
        bit accepted;
        int early_id;
        int pulses_early;
        int pulses_late;
        slice = (offset / sweep_step + mode) % 8;
        low = 3000 + 7 * offset;
        high = 8000 + 3 * offset;

        // Start from a clean clk domain with bank 0 live.
        clean_reset();
        nodes = '{slice, slice, SPINE, slice};
        addresses = '{12'h302, 12'h301, 12'h304, 12'h303};
        read_registers(nodes, addresses, 4, earlier);
        if (earlier[1] !== 16'h0000 || earlier[3][2:0] !== 3'b000)
            fail($sformatf("slice %0d refused count %0d and status %03b after rst_n, expected 0 and 000", slice,
                           earlier[1], earlier[3][2:0]));

        // Write the threshold of bank 1 and cut its transfer.
        id = ring.write(slice, 12'h201, 32'(low), -1, mode != MODE_CLK);
        while (ring.sent_at[id] < 0)
            next_cycle();

        // Count the offset from the packet's arrival at the slice, one ring cycle per node.
        sent = cycle + int'((slice + 1) * 10000.0 / (2 * half_ps));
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
                early_id = ring.write(slice, 12'h200, 32'h0000_0100, ring_rst_to, 1'b1);
                id = ring.write(slice, 12'h200, 32'h0000_0200, ring_rst_to + late_gap);
            end
            MODE_BOTH: begin
                early_id = ring.read(slice, 12'h300, ring_rst_to, 1'b1);
                id = ring.write(slice, 12'h201, 32'(high), ring_rst_to + late_gap);
                until_cycle(rst_to);
            end
            default: begin
                until_cycle(rst_to);
                id = ring.write(slice, 12'h201, 32'(high), next_ring_cycle());
                early_id = id;
            end
        endcase
        ring.wait_done(early_id);
        ring.wait_done(id);
        accepted = ring.arrived[early_id];
        if (mode == MODE_BOTH && accepted && ring.reply[early_id] !== 16'(slice))
            fail($sformatf("node number %0d in the first read after both resets", ring.reply[early_id]));
        read_registers('{SPINE, 0, 0, 0}, '{12'h304, 0, 0, 0}, 1, middle);
        earlier[2] = middle[0];

        // Commit bank 1, start a slot and place peaks in windows 2 and 5.
        id = ring.commit(SPINE, 1);
        ring.wait_done(id);
        start = generate_from + 10 * ((cycle - generate_from) / 10 + 3);
        slot_at = start;
        if (mode == MODE_RING) begin
            plan_peak(start, 2, 3, slice, 5, low);
            plan_peak(start, 5, 6, slice, 2, low + 1);
        end else begin
            plan_peak(start, 2, 3, slice, 5, (low + high) / 2);
            plan_peak(start, 5, 6, slice, 2, high + 1);
        end

        // Window 2 must give no pulse, and the new bank must be live and the old one busy.
        until_cycle(window_close(start, 2) + BEAM_DELAY + READ_MARGIN);
        read_registers('{SPINE, slice, SPINE, 0}, '{12'h304, 12'h303, 12'h303, 0}, 3, middle);
        pulses_early = int'(8'(middle[0] - earlier[2]));
        if (pulses_early != 0)
            fail($sformatf("%0d pulses from a peak below the threshold", pulses_early));
        if (middle[1][2:0] !== 3'b011)
            fail($sformatf("slice %0d status %03b after the change to bank 1, expected 011", slice, middle[1][2:0]));
        if (middle[2][3:0] !== 4'b0011)
            fail($sformatf("spine status %04b after the change to bank 1, expected 0011", middle[2][3:0]));

        until_cycle(window_close(start, 5) + BEAM_DELAY + READ_MARGIN);
        slot_at = NEVER;
        read_registers('{SPINE, slice, slice, slice}, '{12'h304, 12'h302, 12'h301, 12'h300}, 4, later);
        pulses_late = int'(8'(later[0] - middle[0]));
        if (later[3] !== 16'(slice))
            fail($sformatf("node number %0d, expected %0d", later[3], slice));
        // The refused count is cleared by rst_n and the dropped count by ring_rst_n.
        dropped = int'(mode == MODE_CLK ? 8'(later[1] - earlier[0]) : later[1][7:0]);
        refused = int'(later[2][7:0]);

        // Judge the outcome of the writes.
        if (pulses_late > 1)
            fail($sformatf("%0d pulses from one peak", pulses_late));
        case (mode)
            MODE_CLK: begin
                if (refused != 0)
                    fail($sformatf("%0d writes refused, expected none", refused));
                if (pulses_late == 1 && dropped > 1 || pulses_late == 0 && (dropped < 1 || dropped > 2))
                    fail($sformatf("%0d writes dropped, but the write after reset gave %0d pulses", dropped,
                                   pulses_late));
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
                if (dropped != 1 - pulses_late)
                    fail($sformatf("dropped count %0d, but the write after reset gave %0d pulses", dropped,
                                   pulses_late));
            end
        endcase
        $display("sweep %s offset %0d slice %0d: %0d pulses, first packet after reset %s, dropped %0d, refused %0d",
                 mode == MODE_CLK ? "rst_n" : mode == MODE_RING ? "ring_rst_n" : "both", offset, slice,
                 pulses_late, accepted ? "passed on" : "lost", dropped, refused);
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

    task automatic run_sweep();
        playback = 1'b0;
        ring.hops = 9;
        generate_from = 0;
        generate_on = 1'b1;
        until_cycle(1);
        for (int mode = MODE_CLK; mode <= MODE_BOTH; mode++)
            for (int offset = sweep_from; offset <= sweep_to; offset += sweep_step)
                sweep_one(mode, offset);

        // Bypass the synchronizers once
        bypassed_reset();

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
        folder = {cases, "/top/", test};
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
