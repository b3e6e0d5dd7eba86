// Input side unit testbench

`timescale 1ns/1ps

module pnce_axis_in_unit_tb;

    localparam BEAT = 1;
    localparam CONFIG = 2;
    localparam RESET = 3;
    localparam GAP = 5;
    localparam CONTEXT = 8;
    localparam CORR = 9;
    localparam WORD = 10;
    localparam COUNTS = 11;
    localparam END = 15;
    localparam WORDS = 198;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.339 clk = ~clk;

    // Read the vectors
    string vectors;
    int    seed;
    int    errors = 0;

    reg [319:0] table_data [0:131071];

    function automatic int record_kind(int index);
        return int'(table_data[index][319:312]);
    endfunction

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "no +vectors=FILE");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $readmemh(vectors, table_data);
        $display("input unit: seed %0d", seed);
    end

    // Configuration, driven as the crossing would
    reg         cfg_enable = 1'b0;
    reg         cfg_start = 1'b0;
    reg  [13:0] cfg_dmrs_mask = 14'd0;
    reg  [13:0] cfg_ptrs_mask = 14'd0;
    reg   [5:0] cfg_ptrs_offset = 6'd0;
    reg         cfg_ptrs_dense = 1'b0;
    reg  [15:0] cfg_scrambling_id = 16'd0;
    reg  [15:0] cfg_coef0 = 16'd0;
    reg  [15:0] cfg_coef1 = 16'd0;
    reg  [15:0] cfg_coef2 = 16'd0;
    reg  [15:0] cfg_lambda = 16'd0;
    reg   [5:0] cfg_weight_shift = 6'd0;

    // Sample stream
    reg [255:0] s_axis_tdata = 256'd0;
    reg         s_axis_tvalid = 1'b0;
    wire        s_axis_tready;
    reg         s_axis_tlast = 1'b0;
    reg  [10:0] s_axis_tuser = 11'd0;

    // Stand-ins for the solver and the output side
    reg         sym_ready = 1'b1;
    reg         solver_busy = 1'b0;
    reg         out_busy = 1'b0;
    reg         out_last_pass = 1'b1;
    reg   [7:0] out_word = 8'd0;
    reg  [15:0] out_beats_left = 16'd0;

    // Input side
    wire        in_open_ok;
    wire        in_last_taken;
    wire [11:0] in_beat_limit;
    wire        in_busy;
    wire        in_sym_start;
    wire  [3:0] in_sym_number;
    wire        in_sym_end;
    wire        in_sym_good;
    wire  [3:0] in_sym_tag;
    wire        in_stall;
    wire        err_framing;
    wire        gate_input_en;
    wire        ref_start;
    wire  [6:0] ref_slot;
    wire  [3:0] ref_symbol;
    wire        ref_advance;
    wire        ref_ready;
    wire  [3:0] ref_i_bit;
    wire  [3:0] ref_q_bit;
    wire  [3:0] beat_valid;
    wire  [3:0] beat_second;
    wire  [3:0] beat_start;
    wire  [3:0] beat_end;
    wire [43:0] beat_subcarrier;
    wire  [3:0] beat_ptrs;
    wire [255:0] beat_data;
    wire        snap_dmrs;
    wire        snap_ptrs;
    wire        snap_est_valid;
    wire  [5:0] snap_ptrs_offset;
    wire        snap_ptrs_dense;
    wire [15:0] snap_coef0;
    wire [15:0] snap_coef1;
    wire [15:0] snap_coef2;
    wire  [7:0] slice_done;
    wire        corr_take;
    wire        corr_keep;
    wire        sym_valid;
    wire  [3:0] sym_tag;
    wire        sym_good;
    wire        sym_dmrs;
    wire        sym_ptrs;
    wire        sym_est_valid;
    wire [15:0] sym_lambda;
    wire  [5:0] sym_weight_shift;
    wire        gate_solver_en;
    wire        gate_lanes_en;
    wire [31:0] stat_stalls;
    wire [31:0] stat_symbols;
    wire [31:0] stat_errors;
    wire        clk_input;
    wire        in_tready;

    // Drop tready in reset at once, as the top level does
    assign s_axis_tready = in_tready & ~rst;

    pnce_axis_in u_axis_in (
        .clk             (clk),
        .gclk            (clk_input),
        .rst             (rst),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (in_tready),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tuser    (s_axis_tuser),
        .cfg_enable      (cfg_enable),
        .cfg_start       (cfg_start),
        .snap_dmrs       (snap_dmrs),
        .snap_ptrs_offset(snap_ptrs_offset),
        .snap_ptrs_dense (snap_ptrs_dense),
        .in_open_ok      (in_open_ok),
        .in_beat_limit   (in_beat_limit),
        .in_busy         (in_busy),
        .in_last_taken   (in_last_taken),
        .in_sym_start    (in_sym_start),
        .in_sym_number   (in_sym_number),
        .in_sym_end      (in_sym_end),
        .in_sym_good     (in_sym_good),
        .in_sym_tag      (in_sym_tag),
        .in_stall        (in_stall),
        .err_framing     (err_framing),
        .gate_input_en   (gate_input_en),
        .ref_start       (ref_start),
        .ref_slot        (ref_slot),
        .ref_symbol      (ref_symbol),
        .ref_advance     (ref_advance),
        .ref_ready       (ref_ready),
        .beat_valid      (beat_valid),
        .beat_second     (beat_second),
        .beat_start      (beat_start),
        .beat_end        (beat_end),
        .beat_subcarrier (beat_subcarrier),
        .beat_ptrs       (beat_ptrs),
        .beat_data       (beat_data)
    );

    pnce_clock_gate u_gate_input (
        .clk        (clk),
        .enable     (gate_input_en),
        .test_enable(1'b0),
        .gclk       (clk_input)
    );

    pnce_refgen u_refgen (
        .clk      (clk_input),
        .rst      (rst),
        .start    (ref_start),
        .slot     (ref_slot),
        .symbol   (ref_symbol),
        .nid      (cfg_scrambling_id),
        .ready    (ref_ready),
        .advance  (ref_advance),
        .ref_i_bit(ref_i_bit),
        .ref_q_bit(ref_q_bit)
    );

    pnce_ctrl u_ctrl (
        .clk              (clk),
        .rst              (rst),
        .cfg_dmrs_mask    (cfg_dmrs_mask),
        .cfg_ptrs_mask    (cfg_ptrs_mask),
        .cfg_ptrs_offset  (cfg_ptrs_offset),
        .cfg_ptrs_dense   (cfg_ptrs_dense),
        .cfg_coef0        (cfg_coef0),
        .cfg_coef1        (cfg_coef1),
        .cfg_coef2        (cfg_coef2),
        .cfg_lambda       (cfg_lambda),
        .cfg_weight_shift (cfg_weight_shift),
        .in_last_taken    (in_last_taken),
        .in_sym_start     (in_sym_start),
        .in_sym_number    (in_sym_number),
        .in_sym_end       (in_sym_end),
        .in_sym_good      (in_sym_good),
        .in_sym_tag       (in_sym_tag),
        .in_stall         (in_stall),
        .err_framing      (err_framing),
        .in_open_ok       (in_open_ok),
        .in_beat_limit    (in_beat_limit),
        .in_busy          (in_busy),
        .snap_dmrs        (snap_dmrs),
        .snap_ptrs        (snap_ptrs),
        .snap_est_valid   (snap_est_valid),
        .snap_ptrs_offset (snap_ptrs_offset),
        .snap_ptrs_dense  (snap_ptrs_dense),
        .snap_coef0       (snap_coef0),
        .snap_coef1       (snap_coef1),
        .snap_coef2       (snap_coef2),
        .slice_done       (slice_done),
        .corr_take        (corr_take),
        .corr_keep        (corr_keep),
        .sym_ready        (sym_ready),
        .solver_busy      (solver_busy),
        .sym_valid        (sym_valid),
        .sym_tag          (sym_tag),
        .sym_good         (sym_good),
        .sym_dmrs         (sym_dmrs),
        .sym_ptrs         (sym_ptrs),
        .sym_est_valid    (sym_est_valid),
        .sym_lambda       (sym_lambda),
        .sym_weight_shift (sym_weight_shift),
        .out_busy         (out_busy),
        .out_last_pass    (out_last_pass),
        .out_word         (out_word),
        .out_beats_left   (out_beats_left),
        .err_west_timeout (1'b0),
        .err_total_timeout(1'b0),
        .err_tag_drop     (1'b0),
        .gate_solver_en   (gate_solver_en),
        .gate_lanes_en    (gate_lanes_en),
        .stat_stalls      (stat_stalls),
        .stat_symbols     (stat_symbols),
        .stat_errors      (stat_errors)
    );

    // Slices and SRAMs; the lane ports stay idle here
    wire [41:0] corr_i [0:7];
    wire [41:0] corr_q [0:7];
    wire [39:0] corr_p [0:7];
    wire [15:0] sram_write;
    wire  [7:0] sram_address [0:15];

    genvar s;

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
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
            wire         lrd_gnt;
            wire [127:0] lrd_data;
            wire         lrd_dvalid;

            pnce_slice #(.SUBARRAY(s)) u_slice (
                .clk              (clk),
                .gclk             (clk_input),
                .rst              (rst),
                .beat_valid       (beat_valid[s % 4]),
                .beat_second      (beat_second[s % 4]),
                .beat_start       (beat_start[s % 4]),
                .beat_end         (beat_end[s % 4]),
                .beat_subcarrier  (beat_subcarrier[11 * (s % 4) +: 11]),
                .beat_ptrs        (beat_ptrs[s % 4]),
                .beat_data        (beat_data[64 * (s % 4) +: 64]),
                .ref_i_bit        (ref_i_bit[s % 4]),
                .ref_q_bit        (ref_q_bit[s % 4]),
                .snap_dmrs        (snap_dmrs),
                .snap_ptrs        (snap_ptrs),
                .snap_est_valid   (snap_est_valid),
                .snap_coef0       (snap_coef0),
                .snap_coef1       (snap_coef1),
                .snap_coef2       (snap_coef2),
                .done             (slice_done[s]),
                .corr_take        (corr_take),
                .corr_keep        (corr_keep),
                .corr_i           (corr_i[s]),
                .corr_q           (corr_q[s]),
                .corr_p           (corr_p[s]),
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
                .lrd_req          (1'b0),
                .lrd_sel          (1'b0),
                .lrd_addr         (8'd0),
                .lrd_gnt          (lrd_gnt),
                .lrd_data         (lrd_data),
                .lrd_dvalid       (lrd_dvalid)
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

            assign sram_write[2 * s] = sram0_ce & sram0_we;
            assign sram_write[2 * s + 1] = sram1_ce & sram1_we;
            assign sram_address[2 * s] = sram0_addr;
            assign sram_address[2 * s + 1] = sram1_addr;
        end
    endgenerate

    // Compare one port's SRAM with the expected words
    int word_base = -1;

    generate
        for (s = 0; s < 16; s = s + 1) begin : g_check
            always @(negedge clk) begin
                if (word_base >= 0) begin
                    for (int a = 0; a < WORDS; a = a + 1) begin
                        reg [319:0] expect_word;
                        reg [127:0] stored;
                        expect_word = table_data[word_base + s * WORDS + a];
                        if (s % 2 == 0) begin
                            stored = g_slice[s / 2].u_sram0.u_macro.mem[a];
                        end else begin
                            stored = g_slice[s / 2].u_sram1.u_macro.mem[a];
                        end
                        if (int'(expect_word[139:136]) != s || int'(expect_word[135:128]) != a) begin
                            $display("BENCH FAIL vector order at port %0d word %0d", s, a);
                            errors = errors + 1;
                        end else if (stored !== expect_word[127:0]) begin
                            $display("BENCH FAIL port %0d word %0d: stored %h expected %h", s, a, stored,
                                     expect_word[127:0]);
                            errors = errors + 1;
                        end
                    end
                end
            end
        end
    endgenerate

    // Check each hand-over to the solver
    int expect_index = 0;
    int contexts = 0;

    function automatic int next_expect(int from);
        int index;
        index = from;
        while (record_kind(index) != CONTEXT && record_kind(index) != END) begin
            index = index + 1;
        end
        return index;
    endfunction

    always @(posedge clk) begin
        word_base <= -1;
        if (!rst && sym_valid) begin
            reg [319:0] context_record;
            expect_index = next_expect(expect_index);
            context_record = table_data[expect_index];
            if (record_kind(expect_index) != CONTEXT) begin
                $display("BENCH FAIL unexpected hand-over tag %0d", sym_tag);
                errors = errors + 1;
            end else begin
                if (sym_tag !== context_record[3:0] || sym_good !== context_record[4] ||
                    sym_dmrs !== context_record[5] || sym_ptrs !== context_record[6] ||
                    sym_est_valid !== context_record[7] || sym_lambda !== context_record[23:8] ||
                    sym_weight_shift !== context_record[29:24]) begin
                    $display("BENCH FAIL context %0d: tag %0d good %0d dmrs %0d ptrs %0d est %0d lambda %h shift %0d, expected %h",
                             contexts, sym_tag, sym_good, sym_dmrs, sym_ptrs, sym_est_valid, sym_lambda,
                             sym_weight_shift, context_record[31:0]);
                    errors = errors + 1;
                end
                for (int k = 0; k < 8; k = k + 1) begin
                    reg [319:0] corr_record;
                    corr_record = table_data[expect_index + 1 + k];
                    if (record_kind(expect_index + 1 + k) != CORR || int'(corr_record[127:124]) != k) begin
                        $display("BENCH FAIL vector order at correlation %0d", k);
                        errors = errors + 1;
                    end else if (corr_i[k] !== corr_record[41:0] || corr_q[k] !== corr_record[83:42] ||
                                 corr_p[k] !== corr_record[123:84]) begin
                        $display("BENCH FAIL context %0d subarray %0d: %h %h %h expected %h %h %h", contexts, k,
                                 corr_i[k], corr_q[k], corr_p[k], corr_record[41:0], corr_record[83:42],
                                 corr_record[123:84]);
                        errors = errors + 1;
                    end
                end
                $display("input unit: hand-over %0d tag %0d good %0d dmrs %0d ptrs %0d est_valid %0d P0 %h",
                         contexts, sym_tag, sym_good, sym_dmrs, sym_ptrs, sym_est_valid, corr_p[0]);
                if (context_record[30]) begin
                    word_base <= expect_index + 9;
                end
                expect_index = expect_index + 9;
            end
            contexts = contexts + 1;
        end
    end

    // Solver and output stand-ins: busy for a while, then one or two passes of 1,584 beats that read a word
    // every 8 cycles, or every 64 cycles as a slow output would
    int solver_count = 0;
    bit solver_good = 1'b0;
    int pass_cycle = 0;
    int beat_period = 1;
    bit two_passes = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            sym_ready <= 1'b1;
            solver_busy <= 1'b0;
            out_busy <= 1'b0;
            out_word <= 8'd0;
            out_beats_left <= 16'd0;
            solver_count = 0;
        end else begin
            if (sym_valid) begin
                sym_ready <= 1'b0;
                solver_busy <= 1'b1;
                solver_good = sym_good;
                solver_count = 60 + ($urandom % 200);
            end else if (solver_count > 0) begin
                solver_count = solver_count - 1;
                if (solver_count == 0 && solver_good && !out_busy) begin
                    out_busy <= 1'b1;
                    out_word <= 8'd0;
                    two_passes = $urandom % 2;
                    out_last_pass <= !two_passes;
                    out_beats_left <= two_passes ? 16'd3168 : 16'd1584;
                    pass_cycle = 0;
                    beat_period = ($urandom % 2 == 0) ? 1 : 8;
                end
                if (solver_count == 0) begin
                    sym_ready <= 1'b1;
                    solver_busy <= 1'b0;
                end
            end
            if (out_busy) begin
                pass_cycle = pass_cycle + 1;
                if (pass_cycle % (8 * beat_period) == 0 && out_word < WORDS) begin
                    out_word <= out_word + 8'd1;
                end
                if (pass_cycle % beat_period == 0) begin
                    out_beats_left <= out_beats_left - 16'd1;
                    if (out_beats_left == 16'd1585) begin
                        out_last_pass <= 1'b1;
                        out_word <= 8'd0;
                        pass_cycle = 0;
                    end
                    if (out_beats_left == 16'd1) begin
                        out_busy <= 1'b0;
                    end
                end
            end
        end
    end

    // Check the throttle and the ready rules
    int beat_in_symbol = 0;
    int throttled_writes = 0;
    int framing_pulses = 0;

    always @(posedge clk) begin
        if (!rst) begin
            for (int p = 0; p < 16; p = p + 1) begin
                if (sram_write[p] && (solver_busy || (out_busy && (!out_last_pass || out_word <= sram_address[p])))) begin
                    $display("BENCH FAIL port %0d word %0d written before the previous symbol read it (word %0d)",
                             p, sram_address[p], out_word);
                    errors = errors + 1;
                end
                if (sram_write[p] && out_busy) begin
                    throttled_writes = throttled_writes + 1;
                end
            end
        end
        if (err_framing && !rst) begin
            framing_pulses = framing_pulses + 1;
        end
        if (s_axis_tvalid && s_axis_tready) begin
            if (beat_in_symbol == 3167 && (solver_busy || out_beats_left > 16'd128)) begin
                $display("BENCH FAIL last beat accepted while the solver or the output side is busy");
                errors = errors + 1;
            end
            beat_in_symbol = s_axis_tlast ? 0 : beat_in_symbol + 1;
        end
    end

    always @(negedge clk) begin
        if (s_axis_tready && !gate_input_en) begin
            $display("BENCH FAIL s_axis_tready high with the input gate closed");
            errors = errors + 1;
        end
        if (rst && s_axis_tready) begin
            $display("BENCH FAIL s_axis_tready high in reset");
            errors = errors + 1;
        end
    end

    // Count accepted beats for the source
    reg accepted = 1'b0;

    always @(posedge clk) begin
        accepted <= s_axis_tvalid & s_axis_tready;
    end

    // Play the stream
    int gate_closures = 0;
    reg gate_seen = 1'b1;

    always @(posedge clk) begin
        if (gate_seen && !gate_input_en) begin
            gate_closures = gate_closures + 1;
        end
        gate_seen <= gate_input_en;
    end

    initial begin
        int index;
        int kind;
        reg [319:0] entry;

        repeat (30) @(negedge clk);
        rst = 1'b0;
        index = 0;
        kind = record_kind(index);
        while (kind != END) begin
            entry = table_data[index];
            case (kind)
                CONFIG: begin
                    cfg_dmrs_mask = entry[13:0];
                    cfg_ptrs_mask = entry[27:14];
                    cfg_ptrs_offset = entry[33:28];
                    cfg_ptrs_dense = entry[34];
                    cfg_scrambling_id = entry[50:35];
                    cfg_coef0 = entry[66:51];
                    cfg_coef1 = entry[82:67];
                    cfg_coef2 = entry[98:83];
                    cfg_lambda = entry[114:99];
                    cfg_weight_shift = entry[120:115];
                    cfg_enable = 1'b1;
                    if (entry[121]) begin
                        cfg_start = 1'b1;
                        @(negedge clk);
                        cfg_start = 1'b0;
                    end
                    @(negedge clk);
                end
                RESET: begin
                    // At a symbol boundary, let the last symbol reach the solver first
                    if (s_axis_tlast) begin
                        repeat (4) @(negedge clk);
                        while (!in_open_ok) begin
                            @(negedge clk);
                        end
                    end
                    repeat (5) @(negedge clk);
                    rst = 1'b1;
                    repeat (int'(entry[15:0])) @(negedge clk);
                    rst = 1'b0;
                    $display("input unit: reset for %0d cycles", entry[15:0]);
                end
                GAP: begin
                    repeat (int'(entry[15:0])) @(negedge clk);
                end
                BEAT: begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdata = entry[255:0];
                    s_axis_tuser = entry[266:256];
                    s_axis_tlast = entry[267];
                    @(negedge clk);
                    while (!accepted) begin
                        @(negedge clk);
                    end
                    s_axis_tvalid = 1'b0;
                end
                default: begin
                end
            endcase
            index = index + 1;
            kind = record_kind(index);
        end

        // Wait for the last hand-over, then check the counters
        repeat (3000) @(negedge clk);
        expect_index = next_expect(expect_index);
        while (record_kind(index) != COUNTS) begin
            index = index - 1;
        end
        entry = table_data[index];
        if (record_kind(expect_index) != END) begin
            $display("BENCH FAIL missing hand-overs");
            errors = errors + 1;
        end
        if (framing_pulses != int'(entry[79:64])) begin
            $display("BENCH FAIL %0d framing errors seen, expected %0d", framing_pulses, entry[79:64]);
            errors = errors + 1;
        end
        if (stat_symbols !== entry[31:0] || stat_errors !== entry[63:32]) begin
            $display("BENCH FAIL counters: symbols %0d errors %h, expected %0d %h", stat_symbols, stat_errors,
                     entry[31:0], entry[63:32]);
            errors = errors + 1;
        end
        $display("input unit: %0d hand-overs, %0d stall cycles, %0d writes during a pass, %0d gate closures",
                 contexts, stat_stalls, throttled_writes, gate_closures);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #5000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
