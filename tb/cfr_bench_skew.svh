// Crossing skew steps

    // One bit of a crossing may reach its synchronizer up to SKEW_PS after the
    // other bits launched on the same clk edge. The constraints bound every
    // crossing path to one clk period, so SKEW_PS stays below 813.8 ps.
    localparam int SKEW_PS = 700;
    localparam longint RING_PS = 10000;
    localparam int FINE_STEPS = 20;
    localparam int SEARCH_CYCLES = 120;

    // late bits, enabled by the runs
    bit skew_status = 1'b0;
    bit skew_ack = 1'b0;
    bit skew_clk_ok = 1'b0;

    // Late captures seen by the injection, which only the probe build has
    bit skew_probed = 1'b0;
    longint late_change [$];
    longint late_edge [$];
    int late_kind [$];

    function automatic void note_late(int kind, longint changed_ps, longint edge_ps);
        late_kind.push_back(kind);
        late_change.push_back(changed_ps);
        late_edge.push_back(edge_ps);
    endfunction

    function automatic void note_build();
        if (!skew_probed)
            $display("skew: this build has no late bits, so only the aligned arrival is checked");
    endfunction

    function automatic bit late_from(int kind, longint changed_ps);
        for (int i = 0; i < late_kind.size(); i++)
            if (late_kind[i] == kind && late_change[i] == changed_ps)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit late_before(longint edge_ps);
        for (int i = 0; i < late_kind.size(); i++)
            if (late_kind[i] == 0 && late_edge[i] + 2 * RING_PS == edge_ps)
                return 1'b1;
        return 1'b0;
    endfunction

    // Edge times in ps: clk edge that starts a cycle, ring edge that starts a ring cycle
    function automatic longint clk_edge_ps(int at_cycle);
        return longint'(2 * (at_cycle + origin) - 1) * half_ps;
    endfunction

    function automatic longint ring_edge_ps(int ring_cycle);
        return ring_phase_ps + longint'(ring_cycle + ring.origin - 1) * RING_PS;
    endfunction

    function automatic int ring_edge_after(longint at_ps);
        int k;
        k = int'((at_ps - ring_phase_ps) / RING_PS) + 1 - ring.origin;
        while (ring_edge_ps(k) <= at_ps)
            k++;
        while (ring_edge_ps(k - 1) > at_ps)
            k--;
        return k;
    endfunction

    // Time from a clk edge to the next ring edge
    function automatic longint ring_gap(int at_cycle);
        return ring_edge_ps(ring_edge_after(clk_edge_ps(at_cycle))) - clk_edge_ps(at_cycle);
    endfunction

    // Pick the cycle from earliest on whose edge lies nearest the gap wanted before a ring edge
    function automatic int pick_cycle(int earliest, longint wanted_ps);
        int best;
        longint best_error;
        longint error;
        best = earliest;
        best_error = RING_PS;
        for (int c = earliest; c < earliest + SEARCH_CYCLES; c++) begin
            error = ring_gap(c) - wanted_ps;
            if (error < 0)
                error = -error;
            if (RING_PS - error < error)
                error = RING_PS - error;
            if (error < best_error) begin
                best = c;
                best_error = error;
            end
        end
        return best;
    endfunction

    // Gap of repetition number in a sweep of FINE_STEPS across one ring period
    function automatic longint fine_gap(int number);
        return longint'(number % FINE_STEPS) * RING_PS / FINE_STEPS + RING_PS / (2 * FINE_STEPS);
    endfunction

    // values a register held, each from some time in [from_ps, settled_ps] on
    int          held_address [$];
    longint      held_from [$];
    longint      held_settled [$];
    logic [15:0] held_value [$];

    function automatic void note_held(int address, longint from_ps, longint settled_ps, logic [15:0] value);
        held_address.push_back(address);
        held_from.push_back(from_ps);
        held_settled.push_back(settled_ps);
        held_value.push_back(value);
    endfunction

    // Say whether a value may have been held within three ring cycles before edge_ps
    function automatic bit held_recently(int address, logic [15:0] value, longint edge_ps);
        longint ends;
        for (int i = 0; i < held_address.size(); i++) begin
            if (held_address[i] != address || held_value[i] !== value || held_from[i] >= edge_ps)
                continue;
            ends = -1;
            for (int j = i + 1; j < held_address.size() && ends < 0; j++)
                if (held_address[j] == address)
                    ends = held_settled[j];
            if (ends < 0 || ends > edge_ps - 3 * RING_PS)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // status reads in flight
    int read_id [$];
    int read_address [$];
    int read_stream [$];
    int read_node = 0;
    int read_hop = 0;
    int skewed_reads [2] = '{0, 0};
    int judged_reads = 0;

    // Post reads whose word 3 reaches the node at ring edges first_edge + 4j,
    // taking the addresses in turn.
    task automatic post_reads(int first_edge, int count, int address_a, int address_b, int stream);
        int id;
        int address;
        for (int j = 0; j < count; j++) begin
            address = j % 2 == 0 ? address_a : address_b;
            id = ring.read(read_node, address, first_edge + 4 * j - 4 - read_hop);
            read_id.push_back(id);
            read_address.push_back(address);
            read_stream.push_back(stream);
        end
    endtask

    // Reads around a change at a clk edge, word 3 first two ring edges ahead of
    // the ring edge after the change plus the alignment.
    task automatic reads_around(int at_cycle, int alignment, int address_a, int address_b, int stream);
        post_reads(ring_edge_after(clk_edge_ps(at_cycle)) + alignment - 2, 3, address_a, address_b, stream);
    endtask

    // Judge every posted read against the values noted
    task automatic judge_reads();
        int id;
        longint edge_ps;
        logic [15:0] value;
        int address;
        int stream;
        while (read_id.size() > 0) begin
            id = read_id.pop_front();
            address = read_address.pop_front();
            stream = read_stream.pop_front();
            ring.wait_done(id);
            edge_ps = ring_edge_ps(ring.sent_at[id] + 4 + read_hop);
            value = ring.reply[id];
            judged_reads++;
            if (!ring.arrived[id])
                fail($sformatf("no answer to the read of %03h", address));
            else if (!held_recently(address, value, edge_ps))
                fail($sformatf("read of %03h answered at ring edge %0d returned %04h, which the register did not hold in the three ring cycles before",
                               address, ring.sent_at[id] + 4 + read_hop, value));
            if (late_before(edge_ps))
                skewed_reads[stream]++;
        end
    endtask

    // Fail a run whose injected skew never met a read
    function automatic void judge_reach(string first, string second);
        $display("skew: %0d reads judged, %0d sent two ring edges after a late capture at %s, %0d at %s",
                 judged_reads, skewed_reads[0], first, skewed_reads[1], second);
        if (skew_probed && (skewed_reads[0] == 0 || skewed_reads[1] == 0))
            fail("the late bit never reached a read at one of the changes");
    endfunction

`ifdef CFR_PROBES
    // Delay one bit of a synchronizer's input when enable is set. The first
    // stage is forced to the bit's old value for SKEW_PS after each change, and
    // a forced flop keeps that value after the release until its next edge, as
    // it would have captured the late bit. Verilator cannot force the input
    // port itself, and forcing its source would also change the clk side.
    `define CFR_SKEW_BIT(sync, index, enable, kind) \
        bit late_on = 1'b0; \
        real changed_ns = 0.0; \
        real edge_ns = 0.0; \
        initial skew_probed = 1'b1; \
        always begin \
            @(sync.d[index]); \
            if (enable) begin \
                changed_ns = $realtime; \
                if (sync.d[index]) \
                    force sync.stage1[index] = 1'b0; \
                else \
                    force sync.stage1[index] = 1'b1; \
                late_on = 1'b1; \
                #(SKEW_PS / 1000.0); \
                release sync.stage1[index]; \
                late_on = 1'b0; \
            end \
        end \
        always @(posedge ring_clk) \
            if (late_on) begin \
                edge_ns = $realtime; \
                note_late(kind, $rtoi(changed_ns * 1000.0 + 0.5), $rtoi(edge_ns * 1000.0 + 0.5)); \
            end
`endif
