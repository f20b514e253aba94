// Crossing skew runs of the top

    `include "cfr_bench_skew.svh"

    localparam int SLOT_PERIODS = 36;
    localparam int STROBE_CYCLES = 4;

    function automatic bit skew_test(string name);
        return name == "status_skew";
    endfunction

    // Load bank 1 of one slice, commit it and start a slot with two pulses
    // The threshold write goes ahead of the commit, and in_slot comes long
    // after both have executed. Peaks in windows 2 and 3 give two pulses.
    task automatic slot_with_pulses(int slice, int strobe, int alignment, bit with_reads);
        int ids[2];
        longint arrives;
        ids[0] = ring.write(slice, 12'h201, 32'd3000);
        ids[1] = ring.commit(SPINE, 1);
        while (ring.sent_at[ids[1]] < 0)
            next_cycle();
        arrives = ring_edge_ps(ring.sent_at[ids[1]] + 4);
        note_held(12'h303, arrives, arrives + 8 * RING_PS, 16'h0008);
        if (cycle + 150 > strobe)
            fail("status_skew: the commit was sent too late");

        if (with_reads)
            reads_around(strobe + 1, alignment, 12'h303, 12'h303, 0);
        note_held(12'h303, clk_edge_ps(strobe + 1), clk_edge_ps(strobe + STROBE_CYCLES), 16'h0003);
        slot_at = strobe;
        plan_peak(strobe, 2, 3, slice, 5, 8000);
        plan_peak(strobe, 3, 3, slice, 2, 8000);
        for (int window = 2; window <= 3; window++)
            note_held(12'h304, clk_edge_ps(window_close(strobe, window)),
                      clk_edge_ps(window_close(strobe, window) + BEAM_DELAY), 16'(window - 1));
        until_cycle(strobe + 1);
        slot_at = NEVER;
        if (with_reads)
            judge_reads();
        until_cycle(window_close(strobe, 3) + BEAM_DELAY + 20);
    endtask

    // Spine status and pulse count under a late bit
    // At the slot boundary the spine's status goes from {pending 1, busy 0,
    // live 0} to {pending 0, busy 1, live 1}, and rst_n clears it and a pulse
    // count of two, whose Gray code then changes in two bits. The live bit and
    // bit 1 of the pulse count arrive late. Each repetition places the two
    // changes at another phase to the ring clock and the reads at another ring
    // edge.
    task automatic status_skew();
        int slice;
        int at;
        int strobe;
        int alignment;
        slice = seed % 8;
        read_node = SPINE;
        read_hop = 0;
        skew_status = 1'b1;
        $display("status_skew: spine with slice %0d, status and pulse count with the live bit and pulse bit 1 %0d ps late",
                 slice, SKEW_PS);
        note_build();

        // Start with bank 1 live and two pulses counted
        clean_reset();
        strobe = generate_from + 10 * SLOT_PERIODS;
        slot_with_pulses(slice, strobe, 0, 1'b0);
        for (int repetition = 0; repetition < 4 * FINE_STEPS; repetition++) begin
            alignment = repetition / FINE_STEPS;

            // Assert rst_n, its first edge at the phase of this repetition
            at = pick_cycle(cycle + 80, fine_gap(repetition)) - 1;
            if (at > strobe + 600)
                fail("status_skew: bank 1 would no longer be busy at the reset");
            reads_around(at + 1, alignment, 12'h303, 12'h304, 1);
            rst_from = at;
            rst_to = at + RESET_CYCLES;
            note_held(12'h303, clk_edge_ps(at + 1), clk_edge_ps(at + 2), 16'h0004);
            note_held(12'h304, clk_edge_ps(at + 1), clk_edge_ps(at + 2), 16'h0000);
            note_held(12'h303, clk_edge_ps(rst_to + 1), clk_edge_ps(rst_to + 4), 16'h0000);
            until_cycle(rst_from);
            generate_from = rst_to;
            until_cycle(rst_to + SETTLE);

            // Commit bank 1 and start a slot
            strobe = rst_to + 10 * SLOT_PERIODS;
            slot_with_pulses(slice, strobe, alignment, 1'b1);
        end
        judge_reach("the slot boundary", "rst_n");
        skew_status = 1'b0;
        $display("status_skew: %0d repetitions, %0d mismatches so far", 4 * FINE_STEPS, errors);
    endtask

    task automatic run_skew();
        playback = 1'b0;
        ring.hops = 9;
        generate_from = 0;
        generate_on = 1'b1;
        until_cycle(1);
        status_skew();
        end_sweep();
    endtask

`ifdef CFR_PROBES
    // Late bits of the spine's ring node
    if (1) begin : g_late_live
        `CFR_SKEW_BIT(dut.u_spine.u_node.u_status_sync, 17, skew_status, 0)
    end

    if (1) begin : g_late_pulse
        `CFR_SKEW_BIT(dut.u_spine.u_node.u_status_sync, 1, skew_status, 0)
    end
`endif
