// Phase base invariants

module prove_lemmas (
    input        clk,
    input  [3:0] \gold.state ,
    input        \gold.angle_result ,
    input  [3:0] \gold.cordic_index ,
    input        \gold.delta_valid ,
    input [15:0] \gold.phase_base ,
    input [15:0] \gate.phase_base
);
    localparam [3:0] STATE_COMMIT = 4'd9;
    localparam [3:0] STATE_PHASE = 4'd10;
    localparam [3:0] STATE_HOLD = 4'd11;

    reg started = 0;

    always @(posedge clk) begin
        started <= 1;
    end

    wire rotating = (\gold.state == STATE_PHASE) | (\gold.state == STATE_HOLD);

    // No sum angle arrives from the commit state to the hold state
    wire sum_settled = ~((rotating | (\gold.state == STATE_COMMIT)) & \gold.angle_result & \gold.cordic_index [3]);

    // Residuals reach the rotation only in the phase state
    wire delta_placed = ~\gold.delta_valid | (\gold.state == STATE_PHASE);

    // Both copies hold the same base while they rotate
    wire base_same = ~rotating | (\gold.phase_base == \gate.phase_base );

    always @(*) begin
        if (started) begin
`ifdef LEMMAS
            assert (sum_settled);
            assert (delta_placed);
`else
            assume (sum_settled);
            assume (delta_placed);
            assert (base_same);
`endif
        end
    end
endmodule
