// Clock gate testbench

`timescale 1ns/1ps

module pnce_clock_gate_unit_tb;

    localparam real HALF_PERIOD = 0.339;

    reg clk = 1'b0;
    reg enable = 1'b0;
    reg test_enable = 1'b0;
    reg late_enable = 1'b0;
    wire gclk;

    pnce_clock_gate dut (
        .clk        (clk),
        .enable     (enable | late_enable),
        .test_enable(test_enable),
        .gclk       (gclk)
    );

    always #(HALF_PERIOD) clk = ~clk;

    integer seed = 1;
    integer errors = 0;
    integer cycle;
    integer gated_edges = 0;
    integer expected_edges = 0;
    reg open_now;
    reg checking = 1'b0;
    real rise_time = 0.0;

    // Count gated edges and measure each pulse
    always @(posedge gclk) begin
        gated_edges = gated_edges + 1;
        rise_time = $realtime;
    end

    always @(negedge gclk) begin
        if (checking && $realtime - rise_time < HALF_PERIOD - 0.001) begin
            errors = errors + 1;
            $display("clock_gate: MISMATCH at %0t ps: pulse of %0.3f ns", $time, $realtime - rise_time);
        end
    end

    // gclk must never be high while clk is low
    always @(gclk or clk) begin
        if (checking && gclk === 1'b1 && clk === 1'b0) begin
            errors = errors + 1;
            $display("clock_gate: MISMATCH at %0t ps: gclk high while clk is low", $time);
        end
    end

    initial begin
        #100000;
        $display("clock_gate: watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycle = $urandom(seed);

        // Settle the latch
        repeat (2) @(posedge clk);
        #0.05;
        gated_edges = 0;
        checking = 1'b1;

        // Drive the enables just after each rising edge, and glitch the enable while clk is high
        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            enable = ($urandom % 3) != 0;
            test_enable = ($urandom % 8) == 0;
            open_now = enable | test_enable;
            #0.1;
            late_enable = ($urandom % 2);
            #0.1;
            late_enable = 1'b0;
            @(posedge clk);
            if (open_now) begin
                expected_edges = expected_edges + 1;
            end
            #0.05;
        end
        enable = 1'b0;
        test_enable = 1'b0;
        @(posedge clk);
        #0.05;

        $display("clock_gate: %0d gated edges, %0d expected", gated_edges, expected_edges);
        if (gated_edges != expected_edges) begin
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

endmodule
