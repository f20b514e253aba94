// Spine station

module cfr_spine_station (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [214:0] first_candidate,
    input  logic [214:0] second_candidate,
    output logic [214:0] candidate,
    input  logic [199:0] beam_in,
    input  logic [1:0]   slot_in,
    output logic [199:0] beam,
    output logic [1:0]   slot_out
);

    logic take_second;

    // Compare the two candidates, the first wins a tie
    assign take_second = second_candidate[214]
        && (!first_candidate[214] || second_candidate[207:192] > first_candidate[207:192]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate[214] <= 1'b0;
        end else begin
            candidate[214] <= first_candidate[214] | second_candidate[214];
        end
    end

    always_ff @(posedge clk) begin
        candidate[213:0] <= take_second ? second_candidate[213:0] : first_candidate[213:0];
    end

    // Register the broadcast on its way out
    // Every station holds the same broadcast, and without the keep attribute
    // synthesis merges them into one register that drives all eight slices.

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beam[199] <= 1'b0;
            slot_out <= 2'd0;
        end else begin
            beam[199] <= beam_in[199];
            slot_out <= slot_in;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        beam[198:0] <= beam_in[198:0];
    end

endmodule
