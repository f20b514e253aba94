// Register ring node

module cfr_ring_node #(
    parameter bit SPINE = 1'b0
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [3:0]  node_id,
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_ready,
    input  logic        live_bank,
    input  logic        busy,
    input  logic        commit_pending,
    input  logic [7:0]  pulse_count,
    output logic        cfg_valid,
    output logic [15:0] cfg_addr,
    output logic [31:0] cfg_data,
    output logic        commit_valid,
    output logic        commit_bank
);

    localparam int DEPTH = 4;
    localparam logic [3:0] ALL_SLICES = 4'd15;
    // Status bits, clk_ok and the two Gray counts cross as one word
    localparam int STATUS_WIDTH = 20;

    typedef struct packed {
        logic        commit;
        logic        mapped;
        logic        banked;
        logic        bank;
        logic [15:0] address;
        logic [31:0] data;
    } entry_t;

    // Ring domain

    logic        previous_valid;
    logic        framed;
    logic        aligned;
    logic        accepted;
    logic [1:0]  word;
    logic [1:0]  header_op;
    logic        names_node;
    logic        names_all;
    logic        header_read;
    logic        header_write;
    logic        header_commit;
    logic        read_here;
    logic        write_here;
    logic        commit_here;
    logic [15:0] address;
    logic [15:0] data_high;
    logic [15:0] read_value;
    logic [15:0] out_word;
    logic        write_done;
    logic        mapped;
    logic        banked;
    logic        bank;
    entry_t      new_entry;

    entry_t [DEPTH-1:0] entries;
    logic [2:0]  count;
    logic [2:0]  kept;
    logic        request;
    logic        waiting;
    logic        pop;
    logic        push;
    logic        issue;
    logic        drop_full;
    logic [7:0]  dropped;
    logic [7:0]  drop_step;
    logic        ring_ok;

    logic        ack_seen;
    logic        clk_ok_seen;
    logic        clk_ok_ring;
    logic [STATUS_WIDTH-1:0] status_seen;
    logic [STATUS_WIDTH-1:0] status_kept;
    logic [STATUS_WIDTH-1:0] status_ring;
    logic        changing_seen;
    logic [7:0]  refused_ring;
    logic [7:0]  pulse_ring;

    // Clock domain

    logic        request_seen;
    logic        ring_ok_seen;
    logic        clk_ok;
    logic        loaded;
    logic        acknowledge;
    logic        new_request;
    logic        refuse;
    logic        finish;
    logic        entry_commit;
    logic        entry_mapped;
    logic        entry_banked;
    logic        entry_bank;
    logic [7:0]  refused_count;
    logic [7:0]  refused_next;
    logic [7:0]  refused_gray;
    logic [7:0]  pulse_gray;
    logic [2:0]  status_clk;
    logic [STATUS_WIDTH-1:0] status_now;
    logic [STATUS_WIDTH-1:0] status_cross;
    logic [STATUS_WIDTH-1:0] status_diff;
    logic        one_bit;
    logic        changing;
    logic [2:0]  steady_count;

    // Track packet framing

    // This flop has no reset so that the first cycle after reset knows
    // whether a packet was already under way.
    always_ff @(posedge ring_clk) begin
        previous_valid <= ring_in_valid;
    end

    assign aligned = framed | ~previous_valid;
    assign accepted = aligned & ring_in_valid;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            framed <= 1'b0;
            word <= 2'd0;
        end else begin
            framed <= aligned;
            if (accepted) begin
                word <= word + 2'd1;
            end else begin
                word <= 2'd0;
            end
        end
    end

    // Decode header

    assign header_op = ring_in_data[15:14];
    assign names_node = ring_in_data[13:10] == node_id;
    assign names_all = !SPINE && ring_in_data[13:10] == ALL_SLICES;
    assign header_read = header_op == 2'd1 && names_node;
    assign header_commit = SPINE && header_op == 2'd2 && names_node;
    assign header_write = (header_op == 2'd0 && (names_node || names_all)) || header_commit;

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            read_here <= 1'b0;
            write_here <= 1'b0;
            commit_here <= 1'b0;
        end else if (accepted && word == 2'd0) begin
            read_here <= header_read;
            write_here <= header_write;
            commit_here <= header_commit;
        end
    end

    // Hold address and upper data

    always_ff @(posedge ring_clk) begin
        if (accepted && word == 2'd1) begin
            address <= ring_in_data;
        end
        if (accepted && word == 2'd2) begin
            data_high <= ring_in_data;
        end
    end

    // Answer status reads

    always_comb begin
        read_value = 16'd0;
        case (address)
            16'h0300: read_value = {12'd0, node_id};
            16'h0301: read_value = {8'd0, refused_ring};
            16'h0302: read_value = {8'd0, dropped};
            16'h0303: read_value = {12'd0, status_ring[19], ~status_ring[16], status_ring[18:17]};
            16'h0304: read_value = {8'd0, pulse_ring};
            default: read_value = 16'd0;
        endcase
    end

    always_comb begin
        out_word = ring_in_data;
        if (word == 2'd0 && header_read) begin
            out_word[15:14] = 2'd3;
        end
        if (word == 2'd2 && read_here) begin
            out_word = 16'd0;
        end
        if (word == 2'd3 && read_here) begin
            out_word = read_value;
        end
    end

    // Forward one word per cycle

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end else begin
            ring_out_valid <= accepted;
            ring_out_data <= accepted ? out_word : 16'd0;
        end
    end

    // Decode write address

    generate
        if (SPINE) begin : g_spine_map
            assign banked = address[15:1] == 15'h0100;
            assign mapped = banked || address == 16'h0210;
            assign bank = address[0];
        end else begin : g_slice_map
            logic weight;
            logic kernel;
            logic threshold;
            assign weight = address[15:7] == 9'd0;
            assign kernel = address[15:6] == 10'h004 && address[4:3] != 2'b11;
            assign threshold = address[15:1] == 15'h0100;
            assign banked = weight || kernel || threshold;
            assign mapped = banked;
            assign bank = weight ? address[6] : (kernel ? address[5] : address[0]);
        end
    endgenerate

    assign write_done = accepted && word == 2'd3 && write_here;

    always_comb begin
        new_entry.commit = commit_here;
        new_entry.mapped = mapped && !commit_here;
        new_entry.banked = banked && !commit_here;
        new_entry.bank = bank;
        new_entry.address = address;
        new_entry.data = {data_high, ring_in_data};
    end

    // Queue and request side of the handshake

    assign pop = waiting && (request == ack_seen);
    assign kept = count - {2'd0, pop};
    assign push = write_done && kept != 3'(DEPTH);
    assign drop_full = write_done && kept == 3'(DEPTH);
    assign issue = kept != 3'd0 && (!waiting || pop);

    always_ff @(posedge ring_clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push && kept == 3'(i)) begin
                entries[i] <= new_entry;
            end else if (pop && i < DEPTH - 1) begin
                entries[i] <= entries[i + 1];
            end
        end
    end

    // Count a flushed queue and a write that arrives during a clk reset
    always_comb begin
        if (!clk_ok_ring) begin
            drop_step = {5'd0, kept} + {7'd0, write_done};
        end else begin
            drop_step = {7'd0, drop_full};
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            count <= 3'd0;
            waiting <= 1'b0;
            dropped <= 8'd0;
        end else begin
            dropped <= dropped + drop_step;
            // Withdraw a request that the clk side did not answer before its
            // reset. A head it did answer is taken as done, not dropped.
            if (!clk_ok_ring) begin
                count <= 3'd0;
                waiting <= 1'b0;
            end else begin
                count <= kept + {2'd0, push};
                if (issue) begin
                    waiting <= 1'b1;
                end else if (pop) begin
                    waiting <= 1'b0;
                end
            end
        end
    end

    // Clear the request toggle one ring cycle after ring_ok falls, never with
    // it. The clk side then sees the ring reset before the toggle moves, even
    // when the reset reaches the two flops on different edges.
    always_ff @(posedge ring_clk) begin
        if (!ring_ok) begin
            request <= 1'b0;
        end else if (!clk_ok_ring) begin
            request <= ack_seen;
        end else if (issue) begin
            request <= ~request;
        end
    end

    // Ring status for the clk side

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_ok <= 1'b0;
        end else begin
            ring_ok <= 1'b1;
        end
    end

    // Synchronize into ring domain

    cfr_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (ack_seen)
    );

    cfr_sync u_clk_ok_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (clk_ok),
        .q     (clk_ok_seen)
    );

    // The flush waits one ring cycle after clk_ok is seen to fall. The
    // acknowledge of a write that finished at the reset edge leaves on the
    // same clk edge as clk_ok and may be seen one ring edge later, so by then
    // it has popped the head and the head is not counted as dropped.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            clk_ok_ring <= 1'b0;
        end else begin
            clk_ok_ring <= clk_ok_seen;
        end
    end

    // The status word crosses bit by bit, and changing marks the cycles in
    // which its bits may land on different ring edges. A word seen while
    // changing is set is replaced by the last one seen steady.
    cfr_sync #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_cross),
        .q     (status_seen)
    );

    cfr_sync u_changing_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (changing),
        .q     (changing_seen)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            status_kept <= '0;
        end else if (!changing_seen) begin
            status_kept <= status_seen;
        end
    end

    assign status_ring = changing_seen ? status_kept : status_seen;

    // Convert the counts from Gray

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            refused_ring[i] = ^(status_ring[15:8] >> i);
            pulse_ring[i] = SPINE ? ^(status_ring[7:0] >> i) : 1'b0;
        end
    end

    // Synchronize into clk domain

    // These two run through a clk reset. The acknowledge toggle outlives a
    // clk reset, and the request must match it again as soon as the reset
    // ends.
    cfr_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_seen)
    );

    cfr_sync u_ring_ok_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_ok),
        .q     (ring_ok_seen)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clk_ok <= 1'b0;
        end else begin
            clk_ok <= 1'b1;
        end
    end

    // Register status for the ring side

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_clk <= 3'd0;
        end else begin
            status_clk <= {SPINE & commit_pending, busy, live_bank};
        end
    end

    // The pulse count is Gray-coded while it counts
    generate
        if (SPINE) begin : g_pulse
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pulse_gray <= 8'd0;
                end else begin
                    pulse_gray <= pulse_count ^ (pulse_count >> 1);
                end
            end
        end else begin : g_no_pulse
            assign pulse_gray = 8'd0;
        end
    endgenerate

    // Hold the status word still while it crosses
    // A change of one bit, such as a Gray count's step, crosses at once. A
    // change of more bits raises changing, reaches status_cross two clk
    // cycles later and keeps changing raised two cycles more, so that every
    // ring edge at which its bits may land apart also sees changing. Both run
    // through a clk reset, whose clearing of the word is itself a change.
    assign status_now = {status_clk, clk_ok, refused_gray, pulse_gray};
    assign status_diff = status_now ^ status_cross;
    assign one_bit = (status_diff & (status_diff - 1'b1)) == '0;

    always_ff @(posedge clk) begin
        if (!ring_ok_seen) begin
            status_cross <= status_now;
            changing <= 1'b0;
            steady_count <= 3'd0;
        end else if (steady_count != 3'd0) begin
            if (steady_count == 3'd2) begin
                status_cross <= status_now;
            end
            if (steady_count == 3'd4) begin
                changing <= 1'b0;
                steady_count <= 3'd0;
            end else begin
                steady_count <= steady_count + 3'd1;
            end
        end else if (one_bit) begin
            status_cross <= status_now;
            changing <= 1'b0;
        end else begin
            changing <= 1'b1;
            steady_count <= 3'd1;
        end
    end

    // Acknowledge side of the handshake

    assign new_request = ring_ok_seen && request_seen != acknowledge && !loaded;
    assign refuse = entry_banked && (entry_bank == live_bank || busy);
    assign finish = loaded && ring_ok_seen && (refuse || entry_commit || !entry_mapped || cfg_ready);

    always_ff @(posedge clk) begin
        if (!rst_n || !ring_ok_seen) begin
            loaded <= 1'b0;
        end else if (new_request) begin
            loaded <= 1'b1;
        end else if (finish) begin
            loaded <= 1'b0;
        end
    end

    // Keep the toggle through a clk reset so that the ring side can tell a
    // finished transfer from an abandoned one.
    always_ff @(posedge clk) begin
        if (!ring_ok_seen) begin
            acknowledge <= 1'b0;
        end else if (finish) begin
            acknowledge <= ~acknowledge;
        end
    end

    // Take the held entry
    always_ff @(posedge clk) begin
        if (new_request) begin
            entry_commit <= entries[0].commit;
            entry_mapped <= entries[0].mapped;
            entry_banked <= entries[0].banked;
            entry_bank <= entries[0].bank;
            cfg_addr <= entries[0].address;
            cfg_data <= entries[0].data;
        end
    end

    assign cfg_valid = loaded && ring_ok_seen && entry_mapped && !refuse && cfg_ready;
    assign commit_valid = SPINE && loaded && ring_ok_seen && entry_commit;
    assign commit_bank = cfg_data[0];

    // Count refusals

    assign refused_next = refused_count + 8'd1;

    // The refused count belongs to the clk side, so only rst_n clears it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refused_count <= 8'd0;
            refused_gray <= 8'd0;
        end else if (finish && refuse) begin
            refused_count <= refused_next;
            refused_gray <= refused_next ^ (refused_next >> 1);
        end
    end

endmodule
