// Reset synchroniser testbench

`timescale 1ns/1ps

module pnce_reset_sync_unit_tb;

    reg clk = 1'b0;
    reg clock_running = 1'b1;
    reg rst_in_n = 1'b0;
    reg test_mode = 1'b0;
    wire rst_out_n;

    pnce_reset_sync dut (
        .clk      (clk),
        .rst_in_n (rst_in_n),
        .test_mode(test_mode),
        .rst_out_n(rst_out_n)
    );

    always #0.339 clk = clock_running ? ~clk : clk;

    integer seed = 1;
    integer errors = 0;
    integer round;
    integer edges;

    task automatic expect_level(input [8*48-1:0] what, input want);
        begin
            if (rst_out_n !== want) begin
                errors = errors + 1;
                $display("reset_sync: MISMATCH at %0t ps: %0s: rst_out_n %b, expected %b", $time, what, rst_out_n, want);
            end
        end
    endtask

    initial begin
        #200000;
        $display("reset_sync: watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        round = $urandom(seed);
        #1.0;
        expect_level("asserted from power-up", 1'b0);

        for (round = 0; round < 200; round = round + 1) begin
            // Release two edges after the input rises
            #($urandom % 1000 / 1000.0);
            rst_in_n = 1'b1;
            @(posedge clk);
            #0.05;
            expect_level("one edge after release", 1'b0);
            @(posedge clk);
            #0.05;
            expect_level("two edges after release", 1'b1);

            // Assert at once, with the clock stopped in every other round
            repeat ($urandom % 5) @(posedge clk);
            #($urandom % 600 / 1000.0);
            clock_running = round % 2;
            #0.01;
            rst_in_n = 1'b0;
            #0.01;
            expect_level("asserted without an edge", 1'b0);
            #1.0;
            clock_running = 1'b1;
            for (edges = 0; edges < 3; edges = edges + 1) begin
                @(posedge clk);
                #0.05;
                expect_level("held while the input is low", 1'b0);
            end
        end

        // Bypass in test mode
        test_mode = 1'b1;
        for (round = 0; round < 20; round = round + 1) begin
            #($urandom % 1000 / 1000.0);
            rst_in_n = ~rst_in_n;
            #0.01;
            expect_level("bypass in test mode", rst_in_n);
        end

        $display("reset_sync: %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

endmodule
