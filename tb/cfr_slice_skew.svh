// Crossing skew runs of the slice

    `include "cfr_bench_skew.svh"

    localparam int SLOT_PERIODS = 36;
    localparam int STROBE_CYCLES = 4;
    localparam int TAP = 12;
    localparam logic [31:0] TAP_VALUE = 32'(4096) << 14;
    localparam logic [31:0] WEIGHT_VALUE = 32'(4096) << 14;
    localparam logic [11:0] BETA_VALUE = 12'd1024;

    function automatic bit skew_test(string name);
        return name == "status_skew" || name == "write_skew";
    endfunction

    // broadcast driven by these runs
    int           beam_at = NEVER;
    logic [199:0] beam_word = '0;

    always @(negedge clk) begin
        #0.001;
        if (!playback)
            beam = cycle == beam_at ? beam_word : '0;
    end

    // Refuse two writes to the live bank 0 and note the count after each
    task automatic refuse_two(int node);
        int ids[2];
        longint arrives;
        for (int i = 0; i < 2; i++)
            ids[i] = ring.write(node, 12'h200, 32'h0000_1234);
        for (int i = 0; i < 2; i++) begin
            ring.wait_done(ids[i]);
            arrives = ring_edge_ps(ring.sent_at[ids[i]] + 4);
            note_held(12'h301, arrives, arrives + 8 * RING_PS, 16'(i + 1));
        end
    endtask

    // Read the node and fail unless it returns the value expected
    task automatic expect_register(int node, int address, logic [15:0] expected, string what);
        logic [15:0] value;
        bit ok;
        ring.read_register(node, address, value, ok);
        if (!ok || value !== expected)
            fail($sformatf("%s: read of %03h returned %04h, expected %04h", what, address, value, expected));
    endtask

    // Bank switch and refused count under a late bit
    // rst_n clears {busy, live} and the refused count of two, whose Gray code
    // then changes in two bits, and the next strobe sets {busy, live} from 00
    // to 11. The live bit and bit 1 of the refused count arrive late. Each
    // repetition places the two changes at another phase to the ring clock and
    // the reads at another ring edge.
    task automatic status_skew();
        int node;
        int at;
        int strobe;
        int alignment;
        node = int'(slice_id);
        read_node = node;
        read_hop = 0;
        skew_status = 1'b1;
        $display("status_skew: slice %0d, {busy, live} and the refused count with the live bit and refused bit 1 %0d ps late",
                 node, SKEW_PS);
        note_build();

        // Start with bank 1 live and two writes refused
        clean_reset();
        refuse_two(node);
        strobe = generate_from + 10 * ((cycle - generate_from) / 10 + 2) + 3;
        slot_at = strobe;
        slot_bank = 1'b1;
        note_held(12'h303, clk_edge_ps(strobe + 1), clk_edge_ps(strobe + STROBE_CYCLES), 16'h0003);
        until_cycle(strobe + 40);
        slot_at = NEVER;
        expect_register(node, 12'h303, 16'h0003, "status_skew start");
        expect_register(node, 12'h301, 16'h0002, "status_skew start");

        for (int repetition = 0; repetition < 4 * FINE_STEPS; repetition++) begin
            alignment = repetition / FINE_STEPS;

            // Assert rst_n, its first edge at the phase of this repetition
            at = pick_cycle(cycle + 80, fine_gap(repetition)) - 1;
            if (at > strobe + 600)
                fail("status_skew: bank 1 would no longer be busy at the reset");
            reads_around(at + 1, alignment, 12'h303, 12'h301, 1);
            rst_from = at;
            rst_to = at + RESET_CYCLES;
            note_held(12'h303, clk_edge_ps(at + 1), clk_edge_ps(at + 2), 16'h0004);
            note_held(12'h301, clk_edge_ps(at + 1), clk_edge_ps(at + 2), 16'h0000);
            note_held(12'h303, clk_edge_ps(rst_to + 1), clk_edge_ps(rst_to + 4), 16'h0000);
            until_cycle(rst_from);
            generate_from = rst_to;
            until_cycle(rst_to + SETTLE);
            refuse_two(node);

            // Switch to bank 1
            strobe = rst_to + 10 * SLOT_PERIODS + 3;
            if (cycle + 100 > strobe)
                fail("status_skew: the refused writes took too long");
            reads_around(strobe + 1, alignment, 12'h303, 12'h303, 0);
            note_held(12'h303, clk_edge_ps(strobe + 1), clk_edge_ps(strobe + STROBE_CYCLES), 16'h0003);
            slot_at = strobe;
            slot_bank = 1'b1;
            until_cycle(strobe + 1);
            slot_at = NEVER;
            judge_reads();
        end
        judge_reach("the bank switch", "rst_n");
        skew_status = 1'b0;
        $display("status_skew: %0d repetitions, %0d mismatches so far", 4 * FINE_STEPS, errors);
    endtask

    // Write bank 1's weights of beam 0 and its pattern, all taps zero
    task automatic load_bank_one(int node);
        int id;
        for (int k = 0; k < 8; k++)
            id = ring.write(node, 12'h040 + 8 * k, WEIGHT_VALUE);
        for (int t = 0; t < 24; t++)
            id = ring.write(node, 12'h120 + t, 32'h0000_0000);
        ring.wait_done(id);
        until_cycle(cycle + 40);
    endtask

    // Cut a held kernel write with rst_n at one offset of the sample period
    // The write waits for the kernel slot of the period, and its request
    // reaches the clk side in the ring cycle before the reset, so at one
    // offset it finishes at the first edge of the reset. That edge is placed
    // 150 to 550 ps before a ring edge, inside the late bit's delay.
    task automatic write_trial(int node, int offset, output bit executed, output longint first_ps);
        int id;
        int period;
        int first;
        int request_edge;
        int start;
        int dropped;
        logic [15:0] count_before;
        logic [15:0] count_after;
        bit ok;
        string outcome;

        // Clear the tested tap
        clean_reset();
        id = ring.write(node, 12'h120 + TAP, 32'h0000_0000);
        ring.wait_done(id);
        until_cycle(cycle + 40);
        ring.read_register(node, 12'h302, count_before, ok);

        // Send the write and reset
        period = generate_from + 10 * ((cycle + 150 - generate_from) / 10);
        while (ring_gap(period + offset) < 150 || ring_gap(period + offset) > 550)
            period += 10;
        first = period + offset;
        first_ps = clk_edge_ps(first);
        request_edge = ring_edge_after(first_ps) - 1;
        id = ring.write(node, 12'h120 + TAP, TAP_VALUE, request_edge - 5);
        rst_from = first - 1;
        rst_to = first - 1 + RESET_CYCLES;
        until_cycle(rst_from);
        generate_from = rst_to;
        until_cycle(first + 130);
        ring.wait_done(id);
        ring.read_register(node, 12'h302, count_after, ok);
        dropped = int'(8'(count_after[7:0] - count_before[7:0]));
        executed = dropped == 0;
        if (dropped > 1)
            fail($sformatf("write_skew: one write counted %0d times as dropped", dropped));

        // Apply the pattern with a pulse of bank 1 from window 1, offset 4.
        // Tap 12 falls on period 12 of the slot, which comes out with its I
        // part 4096 lower on every antenna if the write was executed.
        until_cycle(rst_to + SETTLE);
        start = generate_from + 10 * ((cycle - generate_from) / 10 + 2);
        slot_at = start + 3;
        slot_bank = 1'b1;
        beam_word = '0;
        beam_word[199] = 1'b1;
        beam_word[198] = 1'b1;
        beam_word[197] = 1'b1;
        beam_word[196:194] = 3'd4;
        beam_word[23:12] = BETA_VALUE;
        beam_at = window_close(start, 1) + 7;
        until_cycle(start + 10 * 12 + 9);
        if (executed)
            for (int k = 0; k < 8; k++)
                history[(start + 10 * 12 + k) % HISTORY][31:16] -= 16'd4096;
        until_cycle(start + 10 * 12 + LATENCY + 10);
        slot_at = NEVER;
        beam_at = NEVER;
        outcome = "executed, not counted";
        if (!executed)
            outcome = "not executed, counted as dropped";
        $display("write_skew: reset at offset %0d, %0d ps before a ring edge: %s", offset, ring_gap(first), outcome);
    endtask

    // Held write at the first edge of rst_n, with the acknowledge and then
    // clk_ok late. Exactly one offset finishes the write at that edge, the
    // executed one whose offset before it was not executed.
    task automatic write_skew();
        int node;
        int found;
        int starts;
        bit executed [10];
        longint first_ps [10];
        string late_bit;
        node = int'(slice_id);
        note_build();
        clean_reset();
        load_bank_one(node);
        for (int variant = 0; variant < 2; variant++) begin
            skew_ack = variant == 0;
            skew_clk_ok = variant == 1;
            late_bit = "acknowledge";
            if (variant == 1)
                late_bit = "clk_ok";
            $display("write_skew: slice %0d, %s %0d ps late", node, late_bit, SKEW_PS);
            for (int offset = 0; offset < 10; offset++)
                write_trial(node, offset, executed[offset], first_ps[offset]);
            found = -1;
            starts = 0;
            for (int offset = 0; offset < 10; offset++)
                if (executed[offset] && !executed[(offset + 9) % 10]) begin
                    found = offset;
                    starts++;
                end
            if (starts != 1)
                fail("write_skew: no single offset at which the write finishes at the first edge of rst_n");
            else if (skew_probed && !late_from(variant + 1, first_ps[found]))
                fail("write_skew: the late bit did not cross the ring edge after the write finished");
        end
        skew_ack = 1'b0;
        skew_clk_ok = 1'b0;
    endtask

    task automatic run_skew();
        playback = 1'b0;
        ring.hops = 1;
        slice_id = 3'(seed % 8);
        generate_from = 0;
        generate_on = 1'b1;
        until_cycle(1);
        if (test == "status_skew")
            status_skew();
        else
            write_skew();
        end_sweep();
    endtask

`ifdef CFR_PROBES
    // Late bits of the slice's ring node
    if (1) begin : g_late_live
        `CFR_SKEW_BIT(dut.u_ring_node.u_status_sync, 17, skew_status, 0)
    end

    if (1) begin : g_late_refused
        `CFR_SKEW_BIT(dut.u_ring_node.u_status_sync, 9, skew_status, 0)
    end

    if (1) begin : g_late_ack
        `CFR_SKEW_BIT(dut.u_ring_node.u_ack_sync, 0, skew_ack, 1)
    end

    if (1) begin : g_late_clk_ok
        `CFR_SKEW_BIT(dut.u_ring_node.u_clk_ok_sync, 0, skew_clk_ok, 2)
    end
`endif
