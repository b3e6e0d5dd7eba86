// Clocks and resets for the window proof

module prove_clocks (
    input clk,
    input pclk,
    input rst_n,
    input presetn
);
    // One step is half a clk period (339 ps), so 40 ns are 118 steps
    localparam RESET_STEPS = 118;

    reg       clk_prev = 0;
    reg       pclk_prev = 0;
    reg [4:0] pclk_gap = 0;
    reg       rst_prev = 0;
    reg       prst_prev = 0;
    reg [6:0] rst_low = 0;
    reg [6:0] prst_low = 0;
    reg       start = 1;

    always @($global_clock) begin
        start <= 0;
        clk_prev <= clk;
        pclk_prev <= pclk;
        pclk_gap <= (pclk & ~pclk_prev) ? 5'd0 : ((pclk_gap == 5'd31) ? pclk_gap : pclk_gap + 5'd1);
        rst_prev <= rst_n;
        prst_prev <= presetn;
        rst_low <= rst_n ? 7'd0 : ((rst_low == RESET_STEPS) ? rst_low : rst_low + 7'd1);
        prst_low <= presetn ? 7'd0 : ((prst_low == RESET_STEPS) ? prst_low : prst_low + 7'd1);
    end

    prove_window core (
        .clk(clk),
        .pclk(pclk),
        .rst_n(rst_n),
        .presetn(presetn),
        .test_mode(1'b0),
        .scan_en(1'b0)
    );

    // A pclk edge falls on a clk edge or halfway between two, and 10 ns are 29.5 steps. Rising edges 28 to 31
    // steps apart cover every phase and a drift of a step either way. pclk is high for one step only, because no
    // logic uses its falling edge.
    // Both resets start asserted, and each lasts at least 40 ns, asserted and released at any step.
    always @(*) begin
        assume (clk != clk_prev);
        if (pclk_prev) assume (!pclk);
        if (pclk & ~pclk_prev) assume (pclk_gap >= 5'd27 || start);
        if (pclk_gap >= 5'd30) assume (pclk);
        if (start) assume (!rst_n && !presetn);
        if (!rst_prev && rst_n) assume (rst_low >= RESET_STEPS);
        if (!prst_prev && presetn) assume (prst_low >= RESET_STEPS);
    end
endmodule
