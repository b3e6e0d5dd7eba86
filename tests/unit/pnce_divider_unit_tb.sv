// Divider testbench

`timescale 1ns/1ps

module pnce_divider_unit_tb;

    localparam integer MAX_VECTORS = 30000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    reg         start = 1'b0;
    reg  [47:0] dividend = 48'd0;
    reg  [32:0] divisor = 33'd0;
    wire        done;
    wire [17:0] quotient;

    pnce_divider #(
        .DIVIDEND_WIDTH (48),
        .DIVISOR_WIDTH  (33),
        .QUOTIENT_WIDTH (18)
    ) dut (
        .clk      (clk),
        .rst      (rst),
        .start    (start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (done),
        .quotient (quotient)
    );

    always #0.339 clk = ~clk;

    reg [47:0] vector_dividend [0:MAX_VECTORS-1];
    reg [32:0] vector_divisor [0:MAX_VECTORS-1];
    reg [17:0] expect_quotient [0:MAX_VECTORS-1];
    reg        expect_exact [0:MAX_VECTORS-1];

    integer seed = 1;
    integer count = 0;
    integer sent = 0;
    integer received = 0;
    integer errors = 0;
    integer cycles = 0;
    integer gap = 0;
    integer busy_cycles = 0;
    integer file;
    integer code;
    integer index;
    reg busy = 1'b0;
    reg [8*256-1:0] vector_path;
    reg [47:0] r_dividend;
    reg [35:0] r_divisor;
    reg [19:0] r_quotient;
    reg [3:0]  r_exact;

    // Read the vectors
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "build/unit/pnce_divider/vectors.txt";
        end
        file = $fopen(vector_path, "r");
        if (file == 0) begin
            $display("divider: cannot open %0s", vector_path);
            $display("BENCH FAIL");
            $finish;
        end
        code = $fscanf(file, "%d\n", count);
        if (code != 1 || count > MAX_VECTORS) begin
            $display("divider: bad vector count");
            $display("BENCH FAIL");
            $finish;
        end
        for (index = 0; index < count; index = index + 1) begin
            code = $fscanf(file, "%h %h %h %h\n", r_dividend, r_divisor, r_quotient, r_exact);
            if (code != 4) begin
                $display("divider: bad vector line %0d", index);
                $display("BENCH FAIL");
                $finish;
            end
            vector_dividend[index] = r_dividend;
            vector_divisor[index] = r_divisor[32:0];
            expect_quotient[index] = r_quotient[17:0];
            expect_exact[index] = r_exact[0];
        end
        $fclose(file);
        $display("divider: %0d vectors read, seed %0d", count, seed);
    end

    // Check each quotient and the fixed period, then start the next division in the done cycle or after a gap
    always @(negedge clk) begin
        cycles = cycles + 1;
        if (cycles == 4) begin
            rst = 1'b0;
        end
        if (busy) begin
            busy_cycles = busy_cycles + 1;
        end
        if (!rst && done) begin
            if (busy_cycles != 19) begin
                errors = errors + 1;
                $display("divider: division %0d took %0d cycles", received, busy_cycles);
            end
            if (expect_exact[received] ? (quotient !== expect_quotient[received]) : !quotient[17]) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("divider: %012h / %09h gave %05h, expected %05h", vector_dividend[received],
                             vector_divisor[received], quotient, expect_quotient[received]);
                end
            end
            received = received + 1;
            busy = 1'b0;
            if (received % 5000 == 0) begin
                $display("divider: %0d quotients checked", received);
            end
            if (received == count) begin
                $display("divider: %0d quotients, %0d mismatches", received, errors);
                if (errors == 0) begin
                    $display("BENCH PASS");
                end else begin
                    $display("BENCH FAIL");
                end
                $finish;
            end
        end

        start = 1'b0;
        dividend = {$random(seed), $random(seed)};
        divisor = {$random(seed), $random(seed)};
        if (!rst && sent < count && !busy && gap == 0) begin
            start = 1'b1;
            dividend = vector_dividend[sent];
            divisor = vector_divisor[sent];
            sent = sent + 1;
            busy = 1'b1;
            busy_cycles = 0;
            gap = ($random(seed) & 3) == 0 ? ($random(seed) & 3) : 0;
        end else if (gap > 0 && !busy) begin
            gap = gap - 1;
        end
    end

    // Watchdog
    always @(negedge clk) begin
        if (cycles > 25 * count + 1000) begin
            $display("divider: watchdog after %0d cycles, %0d quotients", cycles, received);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
