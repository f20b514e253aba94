// Peak canceller top

module cfr_top (
    input  logic          clk,
    input  logic          rst_n,
    input  logic [255:0]  in_iq,
    input  logic [7:0]    in_valid,
    input  logic [7:0]    in_first,
    input  logic          in_slot,
    output logic [255:0]  out_iq,
    output logic [7:0]    out_valid,
    output logic [7:0]    out_first,
    input  logic          ring_clk,
    input  logic          ring_rst_n,
    input  logic [15:0]   ring_in_data,
    input  logic          ring_in_valid,
    output logic [15:0]   ring_out_data,
    output logic          ring_out_valid,
    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [33:0]   scan_in,
    output logic [33:0]   scan_out
);

    localparam int SLICES = 8;

    // The ring enters through slice 2 (W1) and leaves through slice 4 (W2)
    localparam int ENTRY_SLICE = 2;
    localparam int EXIT_SLICE = 4;

    logic [SLICES-1:0][214:0] candidates;
    logic [SLICES-1:0][199:0] beams;
    logic [SLICES-1:0][1:0]   slot_syncs;
    logic [SLICES-1:0][15:0]  slice_ring_data;
    logic [SLICES-1:0]        slice_ring_valid;
    logic [SLICES-1:0][16:0]  east_out;
    logic [SLICES-1:0][16:0]  west_out;
    logic [15:0]              spine_in_data;
    logic                     spine_in_valid;
    logic [15:0]              spine_out_data;
    logic                     spine_out_valid;
    logic [255:0]             slice_out_iq;
    logic [7:0]               slice_out_valid;
    logic [7:0]               slice_out_first;
    logic                     output_reset_n;

    // Antenna slices

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
        logic [15:0] ring_data;
        logic        ring_valid;
        logic [16:0] east_in;
        logic [16:0] west_in;

        // Chain the ring from the spine through slices 0 to 7
        if (s == 0) begin : g_first
            assign ring_data = spine_out_data;
            assign ring_valid = spine_out_valid;
        end else begin : g_next
            assign ring_data = slice_ring_data[s - 1];
            assign ring_valid = slice_ring_valid[s - 1];
        end

        assign east_in = s == ENTRY_SLICE ? {ring_in_valid, ring_in_data} : 17'd0;
        assign west_in = s == EXIT_SLICE ? {slice_ring_valid[SLICES - 1], slice_ring_data[SLICES - 1]} : 17'd0;

        cfr_slice u_slice (
            .clk              (clk),
            .rst_n            (rst_n),
            .ring_clk         (ring_clk),
            .ring_rst_n       (ring_rst_n),
            .in_iq            (in_iq[32 * s +: 32]),
            .in_valid         (in_valid[s]),
            .in_first         (in_first[s]),
            .out_iq           (slice_out_iq[32 * s +: 32]),
            .out_valid        (slice_out_valid[s]),
            .out_first        (slice_out_first[s]),
            .candidate        (candidates[s]),
            .beam             (beams[s]),
            .slot_sync        (slot_syncs[s]),
            .ring_in_data     (ring_data),
            .ring_in_valid    (ring_valid),
            .ring_out_data    (slice_ring_data[s]),
            .ring_out_valid   (slice_ring_valid[s]),
            .through_east_in  (east_in),
            .through_east_out (east_out[s]),
            .through_west_in  (west_in),
            .through_west_out (west_out[s]),
            .slice_id         (3'(s)),
            .scan_en          (scan_en),
            .scan_mode        (scan_mode),
            .scan_in          (scan_in[4 * s +: 4]),
            .scan_out         (scan_out[4 * s +: 4])
        );
    end

    // Feed the spine from the entry feedthrough
    assign spine_in_data = east_out[ENTRY_SLICE][15:0];
    assign spine_in_valid = east_out[ENTRY_SLICE][16];

    // Leave through the exit feedthrough
    assign ring_out_data = west_out[EXIT_SLICE][15:0];
    assign ring_out_valid = west_out[EXIT_SLICE][16];

    // Spine

    cfr_spine u_spine (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_mode      (scan_mode),
        .in_slot        (in_slot),
        .candidates     (candidates),
        .beams          (beams),
        .slot_syncs     (slot_syncs),
        .ring_in_data   (spine_in_data),
        .ring_in_valid  (spine_in_valid),
        .ring_out_data  (spine_out_data),
        .ring_out_valid (spine_out_valid)
    );

    // Output registers
    // Every sample output leaves from a register beside its port, so the long
    // runs from the slices to the south and notch edges get a whole cycle.
    // The stage is the same on all 64 antennas and adds one cycle to the latency.
    cfr_reset_sync u_output_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (output_reset_n)
    );

    always_ff @(posedge clk) begin
        out_iq <= slice_out_iq;
        if (!output_reset_n) begin
            out_valid <= '0;
            out_first <= '0;
        end else begin
            out_valid <= slice_out_valid;
            out_first <= slice_out_first;
        end
    end

    // The flow stitches the spine's own chains
    assign scan_out[33:32] = 2'd0;

endmodule
