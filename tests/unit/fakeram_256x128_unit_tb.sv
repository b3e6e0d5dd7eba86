// SRAM model testbench

`timescale 1ns/1ps

module fakeram_256x128_unit_tb;

    reg clk = 1'b0;
    reg ce_in = 1'b0;
    reg we_in = 1'b0;
    reg [7:0] addr_in = 8'd0;
    reg [127:0] wd_in = 128'd0;
    wire [127:0] rd_out;

    fakeram_256x128 dut (
        .rd_out (rd_out),
        .addr_in(addr_in),
        .we_in  (we_in),
        .wd_in  (wd_in),
        .clk    (clk),
        .ce_in  (ce_in)
    );

    always #0.339 clk = ~clk;

    integer seed = 1;
    integer errors = 0;
    integer cycle;
    integer address;
    reg [127:0] shadow [0:255];
    reg [255:0] written = 256'd0;
    reg [127:0] expected;
    reg expect_known;
    reg expect_unknown;
    reg probe;
    reg four_state;

    function automatic [127:0] random_word(input integer dummy);
        begin
            random_word = {$urandom, $urandom, $urandom, $urandom} | 128'd1;
        end
    endfunction

    initial begin
        #100000;
        $display("fakeram: watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycle = $urandom(seed);

        // Tell a four-state simulator from a two-state one
        probe = 1'bx;
        four_state = (probe === 1'bx);
        $display("fakeram: four-state %0d", four_state);

        // Fill every word twice, so an OR of old and new would show
        for (address = 0; address < 256; address = address + 1) begin
            @(negedge clk);
            ce_in = 1'b1;
            we_in = 1'b1;
            addr_in = address;
            wd_in = ~128'd0;
            @(negedge clk);
            wd_in = random_word(0);
            shadow[address] = wd_in;
            written[address] = 1'b1;
        end

        // Mix reads, writes and idle cycles
        expect_known = 1'b0;
        expect_unknown = 1'b0;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            if (expect_known && rd_out !== expected) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("fakeram: MISMATCH in cycle %0d: read %h, expected %h", cycle, rd_out, expected);
                end
            end
            if (expect_unknown && (four_state ? (rd_out !== {128{1'bx}}) : (rd_out === expected))) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("fakeram: MISMATCH in cycle %0d: read data after an idle cycle is %h", cycle, rd_out);
                end
            end
            ce_in = ($urandom % 4) != 0;
            we_in = $urandom % 2;
            addr_in = $urandom;
            wd_in = random_word(0);
            expected = shadow[addr_in];
            expect_known = ce_in;
            expect_unknown = !ce_in;
            if (ce_in && we_in) begin
                shadow[addr_in] = wd_in;
            end
        end

        $display("fakeram: 20000 cycles, %0d errors", errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

endmodule
