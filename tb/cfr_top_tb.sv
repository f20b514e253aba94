// Peak canceller top testbench

module cfr_top_tb;

    localparam int LATENCY = 325;
    localparam string LEVEL_FOLDER = "top";
    localparam int STIM_BITS = 284;
    localparam int EXPECT_BITS = 280;
    localparam int SWEEP_STEP = 5;
    localparam int BEAM_DELAY = 35;
    localparam int SPINE = 8;

    `include "cfr_bench_setup.svh"

    `include "cfr_top_ports.svh"

    `include "cfr_bench_ring.svh"

    `include "cfr_bench_tasks.svh"

    `include "cfr_top_skew.svh"

    // generated stream for the reset sweep
    int           peak_slice [int];
    logic [271:0] history [HISTORY];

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
        note_first(in_first[0]);
        history[cycle % HISTORY] = {in_first, in_valid, in_iq};
    endfunction

    function automatic void compare_generated(int source, bit quiet, bit lenient);
        logic [271:0] sent;
        sent = source >= 0 ? history[source % HISTORY] : '0;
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

    `include "cfr_bench_probes.svh"

    if (1) begin : g_spine_probe
        `CFR_NODE_PROBE(dut.u_spine.u_node, SPINE)
    end

    for (genvar s = 0; s < 8; s++) begin : g_node_probe
        `CFR_NODE_PROBE(dut.g_slice[s].u_slice.u_ring_node, s)
    end

    final
        $display("probes: %0d slot strobes, %0d bank changes, %0d holds of ring_ok, %0d transfers finished in a ring reset, %0d request toggles on the edge where ring_ok fell",
                 strobes_seen, bank_changes, holds, finished_in_reset, same_edge);
`endif

    task automatic load_case();
        if (!load_sample_tables())
            return;
        load_ring_tables();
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
        post_packets();
        play_case();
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

    // reset sweep of the top

    // A status read may return a value three ring cycles old.
    localparam int READ_MARGIN = 50;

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
        int start;
        int dropped;
        int refused;
        bit accepted;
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

        // Cut the threshold write of bank 1 and write again after the resets. The
        // offset counts from the packet's arrival at the slice, one ring cycle per node.
        cut_threshold_write(slice, mode, offset, int'((slice + 1) * 10000.0 / (2 * half_ps)), low, high, accepted);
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
        judge_counts(mode, refused, dropped, accepted);
        if (mode == MODE_CLK && (pulses_late == 1 && dropped > 1 || pulses_late == 0 && (dropped < 1 || dropped > 2)))
            fail($sformatf("%0d writes dropped, but the write after reset gave %0d pulses", dropped, pulses_late));
        if (mode == MODE_BOTH && dropped != 1 - pulses_late)
            fail($sformatf("dropped count %0d, but the write after reset gave %0d pulses", dropped, pulses_late));
        $display("sweep %s offset %0d slice %0d: %0d pulses, first packet after reset %s, dropped %0d, refused %0d",
                 mode == MODE_CLK ? "rst_n" : mode == MODE_RING ? "ring_rst_n" : "both", offset, slice,
                 pulses_late, accepted ? "passed on" : "lost", dropped, refused);
    endtask

    task automatic run_sweep();
        playback = 1'b0;
        ring.hops = 9;
        sweep_modes();

        // Run the stream through the release of rst_n, then bypass the synchronizers once
        stream_releases();
        bypassed_reset();
        status_skew();
        end_sweep();
    endtask

endmodule
