// Synchroniser testbench

`timescale 1ns/1ps

module pnce_sync_unit_tb;

    reg clk = 1'b0;
    reg [3:0] d = 4'd0;
    wire [3:0] q;
    wire one_q;

    pnce_sync #(.WIDTH(4)) dut (
        .clk(clk),
        .d  (d),
        .q  (q)
    );

    pnce_sync dut_single (
        .clk(clk),
        .d  (d[0]),
        .q  (one_q)
    );

    always #0.339 clk = ~clk;

    integer seed = 1;
    integer errors = 0;
    integer cycle;
    reg [3:0] history [0:2];

    initial begin
        #100000;
        $display("sync: watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycle = $urandom(seed);

        // Flush the unknown start state
        repeat (3) begin
            @(negedge clk);
        end

        // Drive random data and expect it two edges later
        history[0] = d;
        history[1] = d;
        history[2] = d;
        for (cycle = 0; cycle < 2000; cycle = cycle + 1) begin
            d = $urandom;
            @(posedge clk);
            history[2] = history[1];
            history[1] = history[0];
            history[0] = d;
            @(negedge clk);
            if (cycle >= 2 && (q !== history[1] || one_q !== history[1][0])) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("sync: MISMATCH in cycle %0d: q %h, expected %h", cycle, q, history[1]);
                end
            end
        end

        $display("sync: 2000 cycles, %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

endmodule
