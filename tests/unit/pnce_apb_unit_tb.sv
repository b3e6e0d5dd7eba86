// APB registers and crossing testbench

`timescale 1ns/1ps

module pnce_apb_unit_tb;

    localparam real PCLK_PERIOD = 10.0;
    localparam real RESET_LENGTH = 40.0;
    localparam integer WAIT_LIMIT = 200;
    localparam integer STATUS_WINDOW = 400;

    localparam [31:0] ID_VALUE = 32'h504E4345;
    localparam [123:0] CFG_RESET = {1'b0, 2'd0, 14'h0004, 14'h0000, 6'd0, 1'b0, 16'h0000,
                                    16'h0000, 16'h4000, 16'h0000, 16'h0100, 6'd0};

    real clk_period = 0.678;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'b0;
    reg [11:0] apb_paddr = 12'd0;
    reg [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    wire rst_sync_n;
    wire presetn_sync_n;

    wire cfg_enable;
    wire [1:0] cfg_position;
    wire [13:0] cfg_dmrs_mask;
    wire [13:0] cfg_ptrs_mask;
    wire [5:0] cfg_ptrs_offset;
    wire cfg_ptrs_dense;
    wire [15:0] cfg_scrambling_id;
    wire [15:0] cfg_coef0;
    wire [15:0] cfg_coef1;
    wire [15:0] cfg_coef2;
    wire [15:0] cfg_lambda;
    wire [5:0] cfg_weight_shift;
    wire cfg_start;
    wire cfg_update;

    reg [31:0] clk_count = 32'd0;
    wire [31:0] stat_stalls = clk_count;
    wire [31:0] stat_symbols = ~clk_count;
    wire [31:0] stat_errors = clk_count ^ 32'h5A5A5A5A;

    pnce_reset_sync u_rst_sync (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(1'b0),
        .rst_out_n(rst_sync_n)
    );

    pnce_reset_sync u_prst_sync (
        .clk      (pclk),
        .rst_in_n (presetn),
        .test_mode(1'b0),
        .rst_out_n(presetn_sync_n)
    );

    pnce_apb dut (
        .pclk             (pclk),
        .presetn_sync_n   (presetn_sync_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .cfg_enable       (cfg_enable),
        .cfg_position     (cfg_position),
        .cfg_dmrs_mask    (cfg_dmrs_mask),
        .cfg_ptrs_mask    (cfg_ptrs_mask),
        .cfg_ptrs_offset  (cfg_ptrs_offset),
        .cfg_ptrs_dense   (cfg_ptrs_dense),
        .cfg_scrambling_id(cfg_scrambling_id),
        .cfg_coef0        (cfg_coef0),
        .cfg_coef1        (cfg_coef1),
        .cfg_coef2        (cfg_coef2),
        .cfg_lambda       (cfg_lambda),
        .cfg_weight_shift (cfg_weight_shift),
        .cfg_start        (cfg_start),
        .cfg_update       (cfg_update),
        .stat_stalls      (stat_stalls),
        .stat_symbols     (stat_symbols),
        .stat_errors      (stat_errors)
    );

    wire [123:0] cfg_now = {cfg_enable, cfg_position, cfg_dmrs_mask, cfg_ptrs_mask, cfg_ptrs_offset, cfg_ptrs_dense,
                            cfg_scrambling_id, cfg_coef0, cfg_coef1, cfg_coef2, cfg_lambda, cfg_weight_shift};

    integer seed = 1;
    integer errors = 0;
    integer checks = 0;

    // Expected state
    reg [123:0] expect_now;
    reg [123:0] expect_previous;
    reg start_allowed = 1'b0;
    real start_deadline = 0.0;
    integer start_count = 0;
    integer update_count = 0;
    reg monitors_on = 1'b0;
    integer reset_count = 0;
    reg quiet = 1'b0;
    reg [123:0] completion_cfg;
    reg [123:0] completion_expect;
    reg completion_clk_up;
    real apb_reset_end = -1000.0;

    // Report a mismatch
    task automatic fail(input [8*80-1:0] what, input [127:0] got, input [127:0] want);
        begin
            errors = errors + 1;
            if (errors <= 30) begin
                $display("apb: MISMATCH at %0t ps: %0s: got %h, expected %h", $time, what, got, want);
            end
        end
    endtask

    // Register fields in the packed configuration
    function automatic [123:0] apply_write(input [123:0] cfg, input [9:0] word, input [31:0] data);
        reg [123:0] result;
        begin
            result = cfg;
            case (word)
                10'd1: result[123:121] = {data[0], data[2:1]};
                10'd2: result[120:107] = data[13:0];
                10'd3: result[106:93] = data[13:0];
                10'd4: result[92:86] = {data[5:0], data[8]};
                10'd5: result[85:70] = data[15:0];
                10'd6: result[69:54] = data[15:0];
                10'd7: result[53:38] = data[15:0];
                10'd8: result[37:22] = data[15:0];
                10'd9: result[21:6] = data[15:0];
                10'd10: result[5:0] = data[5:0];
                default: result = cfg;
            endcase
            apply_write = result;
        end
    endfunction

    function automatic [31:0] read_value(input [123:0] cfg, input [9:0] word);
        begin
            case (word)
                10'd0: read_value = ID_VALUE;
                10'd1: read_value = {29'd0, cfg[122:121], cfg[123]};
                10'd2: read_value = {18'd0, cfg[120:107]};
                10'd3: read_value = {18'd0, cfg[106:93]};
                10'd4: read_value = {23'd0, cfg[86], 2'd0, cfg[92:87]};
                10'd5: read_value = {16'd0, cfg[85:70]};
                10'd6: read_value = {16'd0, cfg[69:54]};
                10'd7: read_value = {16'd0, cfg[53:38]};
                10'd8: read_value = {16'd0, cfg[37:22]};
                10'd9: read_value = {16'd0, cfg[21:6]};
                10'd10: read_value = {26'd0, cfg[5:0]};
                default: read_value = 32'd0;
            endcase
        end
    endfunction

    function automatic is_rw(input [9:0] word);
        begin
            is_rw = (word >= 10'd1) && (word <= 10'd10);
        end
    endfunction

    function automatic is_status(input [9:0] word);
        begin
            is_status = (word >= 10'd12) && (word <= 10'd14);
        end
    endfunction

    // Clocks with a seeded phase
    initial begin
        if ($value$plusargs("period_ns=%f", clk_period)) begin
            $display("apb: clk period %0.3f ns", clk_period);
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        checks = $urandom(seed);
        checks = 0;
        #($urandom % 1000 / 100.0);
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #(5.0 + $urandom % 1000 / 100.0);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // Status source
    always @(posedge clk) begin
        clk_count <= clk_count + 32'd1;
    end

    // Check every transfer that clk takes
    always @(negedge clk) begin
        if (monitors_on && cfg_update === 1'b1) begin
            update_count = update_count + 1;
            if (cfg_now !== expect_now && cfg_now !== expect_previous) begin
                fail("configuration taken by clk", {4'd0, cfg_now}, {4'd0, expect_now});
            end
        end
        if (monitors_on && cfg_start === 1'b1) begin
            start_count = start_count + 1;
            if (!start_allowed || $realtime > start_deadline || cfg_update !== 1'b1) begin
                fail("unexpected cfg_start", 128'd1, 128'd0);
            end
            start_allowed = 1'b0;
        end
        if (monitors_on && cfg_start === 1'bx) begin
            fail("cfg_start unknown", 128'd0, 128'd0);
        end
    end

    // No access completes while presetn is asserted
    always @(negedge pclk) begin
        if (monitors_on && presetn === 1'b0 && apb_pready !== 1'b0) begin
            fail("pready during presetn", {127'd0, apb_pready}, 128'd0);
        end
        if (monitors_on && presetn_sync_n === 1'b1 && apb_pready === 1'bx) begin
            fail("pready unknown", 128'd0, 128'd0);
        end
    end

    // Decode a status word back to the counter value it was taken from
    function automatic [31:0] status_count(input [9:0] word, input [31:0] value);
        begin
            case (word)
                10'd12: status_count = value;
                10'd13: status_count = ~value;
                default: status_count = value ^ 32'h5A5A5A5A;
            endcase
        end
    endfunction

    // One APB access, aborted by presetn
    task automatic apb_access(input write, input [11:0] address, input [31:0] data,
                              output [31:0] read_data, output error, output integer waits, output aborted);
        begin
            aborted = 1'b0;
            waits = 0;
            read_data = 32'd0;
            error = 1'b0;
            @(posedge pclk);
            #1;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            if (write && is_rw(address[11:2])) begin
                expect_previous = expect_now;
                expect_now = apply_write(expect_now, address[11:2], data);
                if (address[11:2] == 10'd1 && data[0] && !expect_previous[123]) begin
                    start_allowed = 1'b1;
                    start_deadline = 1.0e12;
                end
            end
            forever begin
                @(negedge pclk);
                if (presetn !== 1'b1) begin
                    aborted = 1'b1;
                    if (expect_now !== CFG_RESET) begin
                        expect_previous = expect_now;
                        expect_now = CFG_RESET;
                    end
                    start_deadline = $realtime + 5.0;
                    break;
                end
                if (apb_pready === 1'b1) begin
                    read_data = apb_prdata;
                    error = apb_pslverr;
                    completion_cfg = cfg_now;
                    completion_expect = expect_now;
                    completion_clk_up = rst_sync_n;
                    break;
                end
                waits = waits + 1;
                if (waits > WAIT_LIMIT) begin
                    fail("access timed out", {116'd0, address}, 128'd0);
                    break;
                end
            end
            @(posedge pclk);
            #1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    // Write and check the completion rules
    task automatic apb_write(input [11:0] address, input [31:0] data, output aborted);
        reg [31:0] unused;
        reg error;
        integer waits;
        integer updates_before;
        integer resets_before;
        reg [123:0] config_before;
        begin
            config_before = expect_now;
            updates_before = update_count;
            resets_before = reset_count;
            apb_access(1'b1, address, data, unused, error, waits, aborted);
            if (!aborted) begin
                checks = checks + 1;
                if (is_rw(address[11:2])) begin
                    if (error !== 1'b0) begin
                        fail("pslverr on a register write", {127'd0, error}, 128'd0);
                    end
                    if (waits < 1) begin
                        fail("register write without wait state", waits, 1);
                    end
                    if (completion_clk_up === 1'b1 && completion_cfg !== completion_expect) begin
                        fail("clk configuration at write completion", {4'd0, completion_cfg}, {4'd0, completion_expect});
                    end
                end else begin
                    if (error !== 1'b1) begin
                        fail("pslverr on a write to a read-only or unmapped address", {127'd0, error}, 128'd1);
                    end
                    if (expect_now !== config_before && reset_count == resets_before) begin
                        fail("bench state", 128'd0, 128'd0);
                    end
                    if (quiet && waits != 0) begin
                        fail("wait states on a refused write", waits, 0);
                    end
                    @(negedge pclk);
                    if (update_count != updates_before && waits == 0 && reset_count == resets_before) begin
                        fail("transfer after a refused write", update_count - updates_before, 0);
                    end
                end
            end
        end
    endtask

    // Read and check the data and the error
    task automatic apb_read(input [11:0] address, output aborted);
        reg [31:0] read_data;
        reg error;
        integer waits;
        reg [9:0] word;
        reg [31:0] age;
        begin
            word = address[11:2];
            apb_access(1'b0, address, 32'd0, read_data, error, waits, aborted);
            if (!aborted) begin
                checks = checks + 1;
                if (is_status(word)) begin
                    age = clk_count - status_count(word, read_data);
                    if (age > STATUS_WINDOW && !(read_data == 32'd0 && $realtime - apb_reset_end < 500.0)) begin
                        fail("status word age in clk cycles", age, STATUS_WINDOW);
                    end
                end else if (read_data !== read_value(completion_expect, word)) begin
                    fail("read data", read_data, read_value(completion_expect, word));
                end
                if (error !== !(is_rw(word) || is_status(word) || word == 10'd0)) begin
                    fail("pslverr on a read", {127'd0, error}, 128'd0);
                end
                if (quiet && waits != 0) begin
                    fail("wait states on a read", waits, 0);
                end
            end
        end
    endtask

    // Assert one or both resets for the minimum length
    task automatic pulse_reset(input integer kind, input real length);
        begin
            reset_count = reset_count + 1;
            if (kind != 1) begin
                rst_n = 1'b0;
            end
            if (kind != 0) begin
                presetn = 1'b0;
                expect_previous = expect_now;
                expect_now = CFG_RESET;
                start_deadline = $realtime + 5.0;
            end
            #(length);
            if (kind != 0 && cfg_now !== CFG_RESET) begin
                fail("clk configuration during presetn", {4'd0, cfg_now}, {4'd0, CFG_RESET});
            end
            if (kind != 1 && cfg_now !== CFG_RESET) begin
                fail("clk configuration during rst_n", {4'd0, cfg_now}, {4'd0, CFG_RESET});
            end
            rst_n = 1'b1;
            presetn = 1'b1;
            if (kind != 0) begin
                apb_reset_end = $realtime;
            end
        end
    endtask

    // Wait for the realign and compare both sides
    task automatic settle_and_compare(input [8*40-1:0] where);
        reg aborted;
        reg [31:0] read_data;
        reg error;
        integer waits;
        integer word;
        begin
            apb_access(1'b0, 12'h000, 32'd0, read_data, error, waits, aborted);
            if (read_data !== ID_VALUE) begin
                fail("ID after realign", read_data, ID_VALUE);
            end
            if (cfg_now !== expect_now) begin
                $display("apb: after %0s", where);
                fail("clk configuration after realign", {4'd0, cfg_now}, {4'd0, expect_now});
            end
            for (word = 1; word <= 10; word = word + 1) begin
                apb_read(word * 4, aborted);
            end
        end
    endtask

    // Write every register with random data and read it back
    task automatic register_pass;
        integer word;
        reg aborted;
        reg [31:0] data;
        begin
            for (word = 1; word <= 10; word = word + 1) begin
                data = $urandom;
                if (word == 1) begin
                    data[0] = expect_now[123];
                end
                apb_write(word * 4, data, aborted);
            end
            for (word = 0; word <= 16; word = word + 1) begin
                apb_read(word * 4, aborted);
            end
        end
    endtask

    // Stop a hung run
    initial begin
        #3000000;
        $display("apb: watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
    end

    initial begin : main
        reg aborted;
        integer kind;
        integer step;
        integer round;
        integer updates_before;
        integer starts_before;
        real offset;
        reg [31:0] data;

        expect_now = CFG_RESET;
        expect_previous = CFG_RESET;

        // Power up with both resets
        #(RESET_LENGTH + 3.0);
        presetn = 1'b1;
        rst_n = 1'b1;
        apb_reset_end = $realtime;
        repeat (2) @(posedge pclk);
        monitors_on = 1'b1;
        settle_and_compare("power-up");
        $display("apb: power-up realign checked");

        // Read and write every register, with byte offsets that must be ignored
        quiet = 1'b1;
        updates_before = update_count;
        register_pass;
        register_pass;
        if (update_count - updates_before != 20) begin
            fail("transfers for 20 register writes", update_count - updates_before, 20);
        end
        apb_write(12'h016, 32'h0000BEEF, aborted);
        apb_read(12'h017, aborted);
        $display("apb: register reads and writes checked");

        // Refuse writes to read-only and unmapped addresses and reads of unmapped ones
        apb_write(12'h000, 32'hFFFFFFFF, aborted);
        apb_write(12'h030, 32'hFFFFFFFF, aborted);
        apb_write(12'h034, 32'hFFFFFFFF, aborted);
        apb_write(12'h038, 32'hFFFFFFFF, aborted);
        apb_write(12'h02C, 32'hFFFFFFFF, aborted);
        apb_write(12'h03C, 32'hFFFFFFFF, aborted);
        apb_write(12'hFFC, 32'hFFFFFFFF, aborted);
        apb_read(12'h02C, aborted);
        apb_read(12'h03C, aborted);
        apb_read(12'h040, aborted);
        apb_read(12'hFFC, aborted);
        for (round = 0; round < 20; round = round + 1) begin
            data = $urandom;
            apb_read({data[9:0] | 10'h00F, data[11:10]}, aborted);
            apb_write({data[9:0] | 10'h00F, data[11:10]}, $urandom, aborted);
        end
        settle_and_compare("refused accesses");
        $display("apb: refused accesses checked");

        // Pulse cfg_start only when ENABLE goes from 0 to 1
        starts_before = start_count;
        apb_write(12'h004, 32'h0, aborted);
        apb_write(12'h004, 32'h1, aborted);
        apb_write(12'h004, 32'h3, aborted);
        apb_write(12'h004, 32'h5, aborted);
        apb_write(12'h004, 32'h4, aborted);
        apb_write(12'h004, 32'h7, aborted);
        apb_write(12'h014, 32'h1234, aborted);
        if (start_count - starts_before != 2) begin
            fail("cfg_start pulses", start_count - starts_before, 2);
        end
        $display("apb: cfg_start checked");

        // Status words keep up with clk
        for (round = 0; round < 30; round = round + 1) begin
            apb_read(12'h030 + 4 * (round % 3), aborted);
            repeat ($urandom % 4) @(posedge pclk);
        end
        $display("apb: status words checked");

        // Assert each reset in every clk cycle of a register write
        quiet = 1'b0;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            for (step = 0; step < 110; step = step + 1) begin
                offset = 0.5 + step * clk_period;
                fork
                    apb_write(12'h014, $urandom, aborted);
                    begin
                        @(posedge pclk);
                        #(offset);
                        pulse_reset(kind, RESET_LENGTH);
                    end
                join
                if (kind != 1) begin
                    @(posedge clk);
                end
                apb_read(12'h000 + 4 * ($urandom % 15), aborted);
                settle_and_compare("reset sweep");
                if (kind == 1) begin
                    apb_write(12'h004, {31'd0, 1'b1}, aborted);
                end
            end
            $display("apb: reset kind %0d swept over a transfer, %0d errors so far", kind, errors);
        end

        // Overlap random resets with random accesses
        for (round = 0; round < 80; round = round + 1) begin
            fork
                begin
                    repeat (1 + $urandom % 6) begin
                        data = $urandom;
                        if (data[31]) begin
                            apb_write({data[5:2] % 4'd11, 2'b00}, $urandom, aborted);
                        end else begin
                            apb_read({data[5:2], 2'b00}, aborted);
                        end
                        if (aborted) begin
                            break;
                        end
                    end
                end
                begin
                    #($urandom % 20000 / 100.0);
                    pulse_reset($urandom % 3, RESET_LENGTH + $urandom % 4000 / 100.0);
                    if ($urandom % 2) begin
                        #($urandom % 6000 / 100.0);
                        pulse_reset($urandom % 3, RESET_LENGTH);
                    end
                end
            join
            settle_and_compare("random resets");
        end
        $display("apb: random resets checked");

        // Close
        $display("apb: %0d accesses checked, %0d transfers, %0d errors", checks, update_count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL");
            $fatal(1, "%0d mismatches", errors);
        end
    end

endmodule
