// Slice unit testbench

`timescale 1ns/1ps

module pnce_slice_unit_tb;

    localparam BEATS = 3168;
    localparam WORDS = 198;
    localparam BLOCK = 1 + BEATS + 2 + 4 * WORDS;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.339 clk = ~clk;

    // Read the vectors
    string vectors;
    int    seed;
    int    gap_percent;
    int    symbols;
    int    errors = 0;

    reg [127:0] table_data [0:32767];

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "no +vectors=FILE");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("gap=%d", gap_percent)) begin
            gap_percent = 10 * (seed % 4);
        end
        $readmemh(vectors, table_data);
        symbols = int'(table_data[0]);
        $display("slice unit: %0d symbols, gap %0d%%, seed %0d", symbols, gap_percent, seed);
    end

    // Input root gate
    reg  gate_on = 1'b1;
    wire gclk;

    pnce_clock_gate u_gate (
        .clk        (clk),
        .enable     (gate_on),
        .test_enable(1'b0),
        .gclk       (gclk)
    );

    // Beat and symbol controls
    reg         beat_valid = 1'b0;
    reg         beat_second = 1'b0;
    reg         beat_start = 1'b0;
    reg         beat_end = 1'b0;
    reg  [10:0] beat_subcarrier = 11'd0;
    reg         beat_ptrs = 1'b0;
    reg  [63:0] beat_data = 64'd0;
    reg         ref_i_bit = 1'b0;
    reg         ref_q_bit = 1'b0;
    reg         snap_dmrs = 1'b0;
    reg         snap_ptrs = 1'b0;
    reg         snap_est_valid = 1'b0;
    reg  [15:0] coef0 = 16'd0;
    reg  [15:0] coef1 = 16'd0;
    reg  [15:0] coef2 = 16'd0;
    reg         corr_take = 1'b0;
    reg         corr_keep = 1'b0;

    // Lane read ports
    reg   [1:0] lrd_req = 2'b00;
    reg   [1:0] lrd_sel = 2'b00;
    reg   [7:0] lrd_addr [0:1];
    wire  [1:0] lrd_gnt;
    wire  [1:0] lrd_dvalid;
    wire [127:0] lrd_data [0:1];

    wire  [1:0] done;
    wire [41:0] corr_i [0:1];
    wire [41:0] corr_q [0:1];
    wire [39:0] corr_p [0:1];

    // Two slices of one channel, each with its two SRAMs
    genvar g;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_slice
            wire         sram0_gate_enable;
            wire         sram0_ce;
            wire         sram0_we;
            wire   [7:0] sram0_addr;
            wire [127:0] sram0_wdata;
            wire [127:0] sram0_rdata;
            wire         sram1_gate_enable;
            wire         sram1_ce;
            wire         sram1_we;
            wire   [7:0] sram1_addr;
            wire [127:0] sram1_wdata;
            wire [127:0] sram1_rdata;

            pnce_slice #(.SUBARRAY(2 + 4 * g)) u_slice (
                .clk              (clk),
                .gclk             (gclk),
                .rst              (rst),
                .beat_valid       (beat_valid),
                .beat_second      (beat_second),
                .beat_start       (beat_start),
                .beat_end         (beat_end),
                .beat_subcarrier  (beat_subcarrier),
                .beat_ptrs        (beat_ptrs),
                .beat_data        (beat_data),
                .ref_i_bit        (ref_i_bit),
                .ref_q_bit        (ref_q_bit),
                .snap_dmrs        (snap_dmrs),
                .snap_ptrs        (snap_ptrs),
                .snap_est_valid   (snap_est_valid),
                .snap_coef0       (coef0),
                .snap_coef1       (coef1),
                .snap_coef2       (coef2),
                .done             (done[g]),
                .corr_take        (corr_take),
                .corr_keep        (corr_keep),
                .corr_i           (corr_i[g]),
                .corr_q           (corr_q[g]),
                .corr_p           (corr_p[g]),
                .sram0_gate_enable(sram0_gate_enable),
                .sram0_ce         (sram0_ce),
                .sram0_we         (sram0_we),
                .sram0_addr       (sram0_addr),
                .sram0_wdata      (sram0_wdata),
                .sram0_rdata      (sram0_rdata),
                .sram1_gate_enable(sram1_gate_enable),
                .sram1_ce         (sram1_ce),
                .sram1_we         (sram1_we),
                .sram1_addr       (sram1_addr),
                .sram1_wdata      (sram1_wdata),
                .sram1_rdata      (sram1_rdata),
                .lrd_req          (lrd_req[g]),
                .lrd_sel          (lrd_sel[g]),
                .lrd_addr         (lrd_addr[g]),
                .lrd_gnt          (lrd_gnt[g]),
                .lrd_data         (lrd_data[g]),
                .lrd_dvalid       (lrd_dvalid[g])
            );

            pnce_sram u_sram0 (
                .clk        (clk),
                .test_enable(1'b0),
                .gate_enable(sram0_gate_enable),
                .ce         (sram0_ce),
                .we         (sram0_we),
                .addr       (sram0_addr),
                .wdata      (sram0_wdata),
                .rdata      (sram0_rdata)
            );

            pnce_sram u_sram1 (
                .clk        (clk),
                .test_enable(1'b0),
                .gate_enable(sram1_gate_enable),
                .ce         (sram1_ce),
                .we         (sram1_we),
                .addr       (sram1_addr),
                .wdata      (sram1_wdata),
                .rdata      (sram1_rdata)
            );
        end
    endgenerate

    // Read the SRAMs through the lane port and check the words
    int  current_block = -1;
    bit  read_random = 1'b0;
    bit  read_check = 1'b0;
    bit  sweep_active = 1'b0;
    int  sweep_next [0:1];
    int  sweep_seen [0:1];
    reg  [8:0] pending_index [0:1];
    int  reads_checked = 0;
    int  refused = 0;

    function automatic [127:0] expected_word(int block, int slice, int index);
        int port_slot;
        port_slot = 2 * slice + (index & 1);
        return table_data[1 + block * BLOCK + 1 + BEATS + 2 + port_slot * WORDS + (index >> 1)];
    endfunction

    always @(posedge clk) begin
        for (int s = 0; s < 2; s = s + 1) begin
            if (lrd_dvalid[s] && read_check && current_block >= 0) begin
                if (lrd_data[s] !== expected_word(current_block, s, pending_index[s])) begin
                    $display("BENCH FAIL slice %0d word %0d port %0d: got %h expected %h", 2 + 4 * s,
                             pending_index[s] >> 1, pending_index[s] & 1, lrd_data[s],
                             expected_word(current_block, s, pending_index[s]));
                    errors = errors + 1;
                end
                reads_checked = reads_checked + 1;
                if (sweep_active) begin
                    sweep_seen[s] = sweep_seen[s] + 1;
                end
            end
            if (lrd_req[s] && !lrd_gnt[s]) begin
                refused = refused + 1;
            end
            if (lrd_req[s] && lrd_gnt[s]) begin
                pending_index[s] <= {lrd_addr[s], lrd_sel[s]};
                lrd_req[s] <= 1'b0;
                if (sweep_active) begin
                    sweep_next[s] = sweep_next[s] + 1;
                end
            end else if (!lrd_req[s]) begin
                if (sweep_active && sweep_next[s] < 2 * WORDS) begin
                    lrd_req[s] <= 1'b1;
                    lrd_sel[s] <= sweep_next[s][0];
                    lrd_addr[s] <= sweep_next[s][8:1];
                end else if (read_random && ($urandom % 4 == 0)) begin
                    lrd_req[s] <= 1'b1;
                    lrd_sel[s] <= 1'($urandom % 2);
                    lrd_addr[s] <= 8'($urandom % WORDS);
                end
            end
        end
    end

    // Drive one symbol
    task automatic drive_symbol(int block);
        reg [127:0] header;
        reg [127:0] beat;
        int base;
        int index;

        base = 1 + block * BLOCK;
        header = table_data[base];
        snap_dmrs <= header[0];
        snap_ptrs <= header[1];
        snap_est_valid <= header[2];
        corr_keep <= header[3];
        coef0 <= header[31:16];
        coef1 <= header[47:32];
        coef2 <= header[63:48];
        gate_on <= 1'b1;
        @(posedge clk);

        // Lane reads meet the input side's accesses here; their data is checked only outside DMRS symbols
        read_random = 1'b1;
        read_check = !header[0];
        index = 0;
        while (index < BEATS) begin
            if (($urandom % 100) < gap_percent) begin
                beat_valid <= 1'b0;
                beat_start <= 1'b0;
                beat_end <= 1'b0;
            end else begin
                beat = table_data[base + 1 + index];
                beat_valid <= 1'b1;
                beat_second <= index[0];
                beat_start <= index == 0;
                beat_end <= index == BEATS - 1;
                beat_subcarrier <= index[11:1];
                beat_ptrs <= beat[66];
                ref_i_bit <= beat[65];
                ref_q_bit <= beat[64];
                beat_data <= beat[63:0];
                index = index + 1;
                if (header[0]) begin
                    // DMRS beats come at most every second cycle
                    @(posedge clk);
                    beat_valid <= 1'b0;
                    beat_start <= 1'b0;
                    beat_end <= 1'b0;
                end
            end
            @(posedge clk);
        end
        beat_valid <= 1'b0;
        beat_start <= 1'b0;
        beat_end <= 1'b0;
        beat_data <= 64'hx;

        // Wait for both slices to drain, then take the correlation
        fork
            begin
                wait (done[0] === 1'b1);
            end
            begin
                wait (done[1] === 1'b1);
            end
        join
        @(posedge clk);
        read_random = 1'b0;
        corr_take <= 1'b1;
        @(posedge clk);
        corr_take <= 1'b0;
        @(posedge clk);
        for (int s = 0; s < 2; s = s + 1) begin
            reg [127:0] expect_corr;
            expect_corr = table_data[base + 1 + BEATS + s];
            if (corr_i[s] !== expect_corr[123:82] || corr_q[s] !== expect_corr[81:40] ||
                corr_p[s] !== expect_corr[39:0]) begin
                $display("BENCH FAIL symbol %0d slice %0d correlation: got %h %h %h expected %h %h %h", block,
                         2 + 4 * s, corr_i[s], corr_q[s], corr_p[s], expect_corr[123:82], expect_corr[81:40],
                         expect_corr[39:0]);
                errors = errors + 1;
            end
        end
        $display("slice unit: symbol %0d (%s) correlation %h %h %h", block,
                 header[0] ? "dmrs" : header[1] ? "ptrs" : "plain", corr_i[1], corr_q[1], corr_p[1]);
    endtask

    // Check every SRAM word with the input gate closed
    task automatic sweep(int block);
        wait (lrd_req == 2'b00);
        repeat (4) @(posedge clk);
        gate_on <= 1'b0;
        current_block = block;
        read_check = 1'b1;
        sweep_next[0] = 0;
        sweep_next[1] = 0;
        sweep_seen[0] = 0;
        sweep_seen[1] = 0;
        sweep_active = 1'b1;
        wait (sweep_seen[0] == 2 * WORDS && sweep_seen[1] == 2 * WORDS);
        sweep_active = 1'b0;
        @(posedge clk);
        $display("slice unit: symbol %0d SRAM words checked", block);
    endtask

    // Run the symbols
    initial begin
        lrd_addr[0] = 8'd0;
        lrd_addr[1] = 8'd0;
        repeat (20) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);
        for (int block = 0; block < symbols; block = block + 1) begin
            drive_symbol(block);
            sweep(block);
        end
        $display("slice unit: %0d lane reads checked, %0d refused", reads_checked, refused);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
