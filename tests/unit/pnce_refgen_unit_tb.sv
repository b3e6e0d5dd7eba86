// Reference generator testbench

`timescale 1ns/1ps

module pnce_refgen_unit_tb;

    localparam integer SUBCARRIERS = 1584;
    localparam integer REFERENCES = SUBCARRIERS / 2;
    localparam integer READY_LIMIT = 8;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg start = 1'b0;
    reg advance = 1'b0;
    reg [6:0] slot = 7'd0;
    reg [3:0] symbol = 4'd0;
    reg [15:0] nid = 16'd0;

    wire ready;
    wire [3:0] ref_i_bit;
    wire [3:0] ref_q_bit;

    pnce_refgen dut (
        .clk      (clk),
        .rst      (rst),
        .start    (start),
        .slot     (slot),
        .symbol   (symbol),
        .nid      (nid),
        .ready    (ready),
        .advance  (advance),
        .ref_i_bit(ref_i_bit),
        .ref_q_bit(ref_q_bit)
    );

    always #0.339 clk = ~clk;

    integer seed = 1;
    integer errors = 0;
    integer passed = 0;
    integer failed = 0;
    integer case_count;
    integer file;
    integer code;
    integer index;
    reg [7:0] case_slot [0:255];
    reg [3:0] case_symbol [0:255];
    reg [15:0] case_nid [0:255];
    reg [SUBCARRIERS-1:0] case_bits [0:255];
    reg [8*256-1:0] vector_path;

    // Report a mismatch
    task automatic fail(input [8*64-1:0] what, input integer number, input integer got, input integer want);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("refgen: MISMATCH %0s at %0d: got %0d, expected %0d", what, number, got, want);
            end
        end
    endtask

    // Pulse start with a symbol context
    task automatic begin_symbol(input integer which);
        begin
            @(negedge clk);
            start = 1'b1;
            slot = case_slot[which][6:0];
            symbol = case_symbol[which];
            nid = case_nid[which];
            @(negedge clk);
            start = 1'b0;
            slot = $urandom % 128;
            symbol = $urandom % 16;
            nid = $urandom % 65536;
        end
    endtask

    // Wait for ready, with advance pulses that must be ignored
    task automatic wait_ready(input integer which);
        integer cycles;
        begin
            cycles = 1;
            while (ready !== 1'b1 && cycles <= READY_LIMIT) begin
                advance = $urandom % 2;
                @(negedge clk);
                cycles = cycles + 1;
            end
            advance = 1'b0;
            if (ready !== 1'b1) begin
                fail("ready within 8 cycles", which, cycles, READY_LIMIT);
            end
        end
    endtask

    // Check references first to last, advancing with random gaps
    task automatic check_references(input integer which, input integer first, input integer last, input integer gap_percent);
        integer n;
        begin
            for (n = first; n < last; n = n + 1) begin
                // Check every channel's copy
                if (ref_i_bit !== {4{case_bits[which][SUBCARRIERS-1-2*n]}}) begin
                    fail("c(2n)", n, ref_i_bit, {4{case_bits[which][SUBCARRIERS-1-2*n]}});
                end
                if (ref_q_bit !== {4{case_bits[which][SUBCARRIERS-2-2*n]}}) begin
                    fail("c(2n+1)", n, ref_q_bit, {4{case_bits[which][SUBCARRIERS-2-2*n]}});
                end
                while (($urandom % 100) < gap_percent) begin
                    @(negedge clk);
                end
                advance = 1'b1;
                @(negedge clk);
                advance = 1'b0;
            end
        end
    endtask

    task automatic report_case(input integer which, input integer errors_before);
        begin
            if (errors == errors_before) begin
                passed = passed + 1;
                $display("refgen: case %0d slot %0d symbol %0d nid %0d passed", which, case_slot[which], case_symbol[which], case_nid[which]);
            end else begin
                failed = failed + 1;
                $display("refgen: case %0d slot %0d symbol %0d nid %0d FAILED", which, case_slot[which], case_symbol[which], case_nid[which]);
            end
        end
    endtask

    // Stop a hung run
    initial begin
        #2000000;
        $display("refgen: watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin : main
        integer which;
        integer errors_before;

        // Read the vectors
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "build/unit/refgen_vectors.txt";
        end
        index = $urandom(seed);
        file = $fopen(vector_path, "r");
        if (file == 0) begin
            $display("refgen: cannot open %0s", vector_path);
            $display("BENCH FAIL");
            $fatal(1, "no vectors");
        end
        code = $fscanf(file, "%d\n", case_count);
        for (index = 0; index < case_count; index = index + 1) begin
            code = $fscanf(file, "%h %h %h\n", case_slot[index], case_symbol[index], case_nid[index]);
            code = $fscanf(file, "%b\n", case_bits[index]);
        end
        $fclose(file);
        $display("refgen: %0d cases read, seed %0d", case_count, seed);

        // Leave reset
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if (ready !== 1'b0) begin
            fail("ready after reset", 0, ready, 0);
        end

        // Run each case whole, alternating back-to-back and gapped advances
        for (which = 0; which < case_count; which = which + 1) begin
            errors_before = errors;
            begin_symbol(which);
            if (ready !== 1'b0) begin
                fail("ready after start", which, ready, 0);
            end
            wait_ready(which);
            check_references(which, 0, REFERENCES, (which % 2) * 30);
            report_case(which, errors_before);
        end

        // Restart in mid-sequence
        errors_before = errors;
        begin_symbol(1);
        wait_ready(1);
        check_references(1, 0, 300, 10);
        begin_symbol(2);
        wait_ready(2);
        check_references(2, 0, REFERENCES, 0);
        report_case(2, errors_before);

        // Reset in mid-sequence, then start again
        errors_before = errors;
        begin_symbol(3);
        wait_ready(3);
        check_references(3, 0, 100, 0);
        @(negedge clk);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        if (ready !== 1'b0) begin
            fail("ready after mid-sequence reset", 3, ready, 0);
        end
        begin_symbol(3);
        wait_ready(3);
        check_references(3, 0, REFERENCES, 20);
        report_case(3, errors_before);

        // Start again in the cycle after the last advance
        errors_before = errors;
        begin_symbol(0);
        wait_ready(0);
        check_references(0, 0, REFERENCES, 0);
        begin_symbol(4);
        wait_ready(4);
        check_references(4, 0, REFERENCES, 0);
        report_case(4, errors_before);

        $display("refgen: %0d passed, %0d failed", passed, failed);
        if (errors == 0 && failed == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

endmodule
