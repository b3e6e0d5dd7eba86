// Slice harness with a quiet start

module prove #(
    parameter QUIET = 20
) (
    input clk,
    input rst,
    input gate_open,
    input beat_valid,
    input beat_start,
    input beat_end,
    input corr_take
);
    localparam RESET = 4;

    wire        early_trigger;
    wire        late_trigger;
    wire        merge_holds;
    wire        start_same;
    wire [41:0] gold_corr_i, gate_corr_i, gold_corr_q, gate_corr_q;
    wire [39:0] gold_corr_p, gate_corr_p;

    // Correlator state of both copies
    wire        probe_gold_read_arrived, probe_gate_read_arrived;
    wire        probe_gold_corr_active, probe_gate_corr_active;
    wire  [2:0] probe_gold_corr_step, probe_gate_corr_step;
    wire        probe_gold_corr_port, probe_gate_corr_port;
    wire [31:0] probe_gold_stored0, probe_gate_stored0, probe_gold_stored1, probe_gate_stored1;
    wire [15:0] probe_gold_operand_b, probe_gate_operand_b;
    wire [15:0] probe_gold_g_mac_0_operand_a, probe_gate_g_mac_0_operand_a;
    wire [15:0] probe_gold_g_mac_1_operand_a, probe_gate_g_mac_1_operand_a;
    wire [24:0] probe_gold_g_mac_0_partial_low, probe_gate_g_mac_0_partial_low;
    wire [24:0] probe_gold_g_mac_1_partial_low, probe_gate_g_mac_1_partial_low;
    wire [23:0] probe_gold_g_mac_0_partial_high, probe_gate_g_mac_0_partial_high;
    wire [23:0] probe_gold_g_mac_1_partial_high, probe_gate_g_mac_1_partial_high;
    wire [33:0] probe_gold_g_mac_0_mac, probe_gate_g_mac_0_mac, probe_gold_g_mac_1_mac, probe_gate_g_mac_1_mac;
    wire        probe_gold_m0_valid, probe_gate_m0_valid, probe_gold_m1_valid, probe_gate_m1_valid;
    wire        probe_gold_m2_valid, probe_gate_m2_valid;
    wire        probe_gold_m0_power, probe_gate_m0_power, probe_gold_m1_power, probe_gate_m1_power;
    wire        probe_gold_m2_power, probe_gate_m2_power;
    wire        probe_gold_m0_negate_i, probe_gate_m0_negate_i, probe_gold_m1_negate_i, probe_gate_m1_negate_i;
    wire        probe_gold_m2_negate_i, probe_gate_m2_negate_i;
    wire        probe_gold_m0_negate_q, probe_gate_m0_negate_q, probe_gold_m1_negate_q, probe_gate_m1_negate_q;
    wire        probe_gold_m2_negate_q, probe_gate_m2_negate_q;
    wire  [1:0] probe_gold_acc_fold, probe_gate_acc_fold;
    wire        probe_gold_u_acc_i_carry_low, probe_gate_u_acc_i_carry_low;
    wire        probe_gold_u_acc_i_carry_middle, probe_gate_u_acc_i_carry_middle;
    wire        probe_gold_u_acc_q_carry_low, probe_gate_u_acc_q_carry_low;
    wire        probe_gold_u_acc_q_carry_middle, probe_gate_u_acc_q_carry_middle;
    wire        probe_gold_u_acc_p_carry_low, probe_gate_u_acc_p_carry_low;
    wire        probe_gold_u_acc_p_carry_middle, probe_gate_u_acc_p_carry_middle;

    // State that the copies share
    wire        probe_gold_read_issued;
    wire        probe_gold_job_active;
    wire  [1:0] probe_gold_job_tap;
    wire        probe_gold_end_seen;
    wire        probe_gold_m0_smooth, probe_gold_m1_smooth, probe_gold_m2_smooth;
    wire        probe_gold_m0_first, probe_gold_m1_first;

    miter core (
        .in_clk(clk),
        .in_rst(rst),
        .in_gclk_enable(gate_open),
        .in_beat_valid(beat_valid),
        .in_beat_start(beat_start),
        .in_beat_end(beat_end),
        .in_corr_take(corr_take),
        .early_trigger(early_trigger),
        .late_trigger(late_trigger),
        .merge_holds(merge_holds),
        .start_same(start_same),
        .gold_corr_i(gold_corr_i), .gate_corr_i(gate_corr_i),
        .gold_corr_q(gold_corr_q), .gate_corr_q(gate_corr_q),
        .gold_corr_p(gold_corr_p), .gate_corr_p(gate_corr_p),
        .probe_gold_read_arrived(probe_gold_read_arrived), .probe_gate_read_arrived(probe_gate_read_arrived),
        .probe_gold_corr_active(probe_gold_corr_active), .probe_gate_corr_active(probe_gate_corr_active),
        .probe_gold_corr_step(probe_gold_corr_step), .probe_gate_corr_step(probe_gate_corr_step),
        .probe_gold_corr_port(probe_gold_corr_port), .probe_gate_corr_port(probe_gate_corr_port),
        .probe_gold_stored0(probe_gold_stored0), .probe_gate_stored0(probe_gate_stored0),
        .probe_gold_stored1(probe_gold_stored1), .probe_gate_stored1(probe_gate_stored1),
        .probe_gold_operand_b(probe_gold_operand_b), .probe_gate_operand_b(probe_gate_operand_b),
        .probe_gold_g_mac_0_operand_a(probe_gold_g_mac_0_operand_a),
        .probe_gate_g_mac_0_operand_a(probe_gate_g_mac_0_operand_a),
        .probe_gold_g_mac_1_operand_a(probe_gold_g_mac_1_operand_a),
        .probe_gate_g_mac_1_operand_a(probe_gate_g_mac_1_operand_a),
        .probe_gold_g_mac_0_partial_low(probe_gold_g_mac_0_partial_low),
        .probe_gate_g_mac_0_partial_low(probe_gate_g_mac_0_partial_low),
        .probe_gold_g_mac_1_partial_low(probe_gold_g_mac_1_partial_low),
        .probe_gate_g_mac_1_partial_low(probe_gate_g_mac_1_partial_low),
        .probe_gold_g_mac_0_partial_high(probe_gold_g_mac_0_partial_high),
        .probe_gate_g_mac_0_partial_high(probe_gate_g_mac_0_partial_high),
        .probe_gold_g_mac_1_partial_high(probe_gold_g_mac_1_partial_high),
        .probe_gate_g_mac_1_partial_high(probe_gate_g_mac_1_partial_high),
        .probe_gold_g_mac_0_mac(probe_gold_g_mac_0_mac), .probe_gate_g_mac_0_mac(probe_gate_g_mac_0_mac),
        .probe_gold_g_mac_1_mac(probe_gold_g_mac_1_mac), .probe_gate_g_mac_1_mac(probe_gate_g_mac_1_mac),
        .probe_gold_m0_valid(probe_gold_m0_valid), .probe_gate_m0_valid(probe_gate_m0_valid),
        .probe_gold_m1_valid(probe_gold_m1_valid), .probe_gate_m1_valid(probe_gate_m1_valid),
        .probe_gold_m2_valid(probe_gold_m2_valid), .probe_gate_m2_valid(probe_gate_m2_valid),
        .probe_gold_m0_power(probe_gold_m0_power), .probe_gate_m0_power(probe_gate_m0_power),
        .probe_gold_m1_power(probe_gold_m1_power), .probe_gate_m1_power(probe_gate_m1_power),
        .probe_gold_m2_power(probe_gold_m2_power), .probe_gate_m2_power(probe_gate_m2_power),
        .probe_gold_m0_negate_i(probe_gold_m0_negate_i), .probe_gate_m0_negate_i(probe_gate_m0_negate_i),
        .probe_gold_m1_negate_i(probe_gold_m1_negate_i), .probe_gate_m1_negate_i(probe_gate_m1_negate_i),
        .probe_gold_m2_negate_i(probe_gold_m2_negate_i), .probe_gate_m2_negate_i(probe_gate_m2_negate_i),
        .probe_gold_m0_negate_q(probe_gold_m0_negate_q), .probe_gate_m0_negate_q(probe_gate_m0_negate_q),
        .probe_gold_m1_negate_q(probe_gold_m1_negate_q), .probe_gate_m1_negate_q(probe_gate_m1_negate_q),
        .probe_gold_m2_negate_q(probe_gold_m2_negate_q), .probe_gate_m2_negate_q(probe_gate_m2_negate_q),
        .probe_gold_acc_fold(probe_gold_acc_fold), .probe_gate_acc_fold(probe_gate_acc_fold),
        .probe_gold_u_acc_i_carry_low(probe_gold_u_acc_i_carry_low),
        .probe_gate_u_acc_i_carry_low(probe_gate_u_acc_i_carry_low),
        .probe_gold_u_acc_i_carry_middle(probe_gold_u_acc_i_carry_middle),
        .probe_gate_u_acc_i_carry_middle(probe_gate_u_acc_i_carry_middle),
        .probe_gold_u_acc_q_carry_low(probe_gold_u_acc_q_carry_low),
        .probe_gate_u_acc_q_carry_low(probe_gate_u_acc_q_carry_low),
        .probe_gold_u_acc_q_carry_middle(probe_gold_u_acc_q_carry_middle),
        .probe_gate_u_acc_q_carry_middle(probe_gate_u_acc_q_carry_middle),
        .probe_gold_u_acc_p_carry_low(probe_gold_u_acc_p_carry_low),
        .probe_gate_u_acc_p_carry_low(probe_gate_u_acc_p_carry_low),
        .probe_gold_u_acc_p_carry_middle(probe_gold_u_acc_p_carry_middle),
        .probe_gate_u_acc_p_carry_middle(probe_gate_u_acc_p_carry_middle),
        .probe_gold_read_issued(probe_gold_read_issued),
        .probe_gold_job_active(probe_gold_job_active),
        .probe_gold_job_tap(probe_gold_job_tap),
        .probe_gold_end_seen(probe_gold_end_seen),
        .probe_gold_m0_smooth(probe_gold_m0_smooth),
        .probe_gold_m1_smooth(probe_gold_m1_smooth),
        .probe_gold_m2_smooth(probe_gold_m2_smooth),
        .probe_gold_m0_first(probe_gold_m0_first),
        .probe_gold_m1_first(probe_gold_m1_first)
    );

    reg [2:0] cycle = 0;
    reg [2:0] held = 0;
    reg       rst_prev = 0;
    reg [5:0] open_cycles = 0;
    reg       cleared = 0;
    reg [1:0] reset_open = 0;

    // Count the open cycles since the last reset cycle, and note a symbol start among them
    always @(posedge clk) begin
        if (cycle != 3'd7) cycle <= cycle + 3'd1;
        held <= rst ? ((held == RESET) ? held : held + 3'd1) : 3'd0;
        rst_prev <= rst;
        if (!rst) reset_open <= 2'd0;
        else if (gate_open && reset_open != 2'd3) reset_open <= reset_open + 2'd1;
        if (rst) begin
            open_cycles <= 6'd0;
            cleared <= 1'b0;
        end else if (gate_open) begin
            if (open_cycles != QUIET) open_cycles <= open_cycles + 6'd1;
            if (beat_start) cleared <= 1'b1;
        end
    end

    wire [5:0] n = open_cycles;
    wire       running = (cycle >= 3'd3) && !rst;
    wire       live = (cycle >= 3'd3) && !(rst && rst_prev);
    wire       quiet = live && (n != QUIET);
    wire       settled = live && (n == QUIET);

    // The copies in step, where a stage counts only while it is valid or, for its products, smoothing
    wire same_control = (probe_gold_read_arrived == probe_gate_read_arrived) &&
                        (probe_gold_corr_active == probe_gate_corr_active) &&
                        (probe_gold_m0_valid == probe_gate_m0_valid) && (probe_gold_m1_valid == probe_gate_m1_valid) &&
                        (probe_gold_m2_valid == probe_gate_m2_valid) && (probe_gold_acc_fold == probe_gate_acc_fold);
    wire same_run = !probe_gold_corr_active ||
                    ((probe_gold_corr_step == probe_gate_corr_step) && (probe_gold_corr_port == probe_gate_corr_port) &&
                     (probe_gold_stored0 == probe_gate_stored0) && (probe_gold_stored1 == probe_gate_stored1));
    wire same_stage0 = !(probe_gold_m0_valid || probe_gold_m0_smooth) ||
                       ((probe_gold_operand_b == probe_gate_operand_b) &&
                        (probe_gold_g_mac_0_operand_a == probe_gate_g_mac_0_operand_a) &&
                        (probe_gold_g_mac_1_operand_a == probe_gate_g_mac_1_operand_a));
    wire same_stage1 = !(probe_gold_m1_valid || probe_gold_m1_smooth) ||
                       ((probe_gold_g_mac_0_partial_low == probe_gate_g_mac_0_partial_low) &&
                        (probe_gold_g_mac_0_partial_high == probe_gate_g_mac_0_partial_high) &&
                        (probe_gold_g_mac_1_partial_low == probe_gate_g_mac_1_partial_low) &&
                        (probe_gold_g_mac_1_partial_high == probe_gate_g_mac_1_partial_high));
    wire same_stage2 = !(probe_gold_m2_valid || probe_gold_m2_smooth) ||
                       ((probe_gold_g_mac_0_mac == probe_gate_g_mac_0_mac) &&
                        (probe_gold_g_mac_1_mac == probe_gate_g_mac_1_mac));
    wire same_signs = (!probe_gold_m0_valid || probe_gold_m0_smooth ||
                       ({probe_gold_m0_power, probe_gold_m0_negate_i, probe_gold_m0_negate_q} ==
                        {probe_gate_m0_power, probe_gate_m0_negate_i, probe_gate_m0_negate_q})) &&
                      (!probe_gold_m1_valid || probe_gold_m1_smooth ||
                       ({probe_gold_m1_power, probe_gold_m1_negate_i, probe_gold_m1_negate_q} ==
                        {probe_gate_m1_power, probe_gate_m1_negate_i, probe_gate_m1_negate_q})) &&
                      (!probe_gold_m2_valid || probe_gold_m2_smooth ||
                       ({probe_gold_m2_power, probe_gold_m2_negate_i, probe_gold_m2_negate_q} ==
                        {probe_gate_m2_power, probe_gate_m2_negate_i, probe_gate_m2_negate_q}));
    wire same_sums = (gold_corr_i == gate_corr_i) && (gold_corr_q == gate_corr_q) && (gold_corr_p == gate_corr_p) &&
                     ({probe_gold_u_acc_i_carry_low, probe_gold_u_acc_i_carry_middle,
                       probe_gold_u_acc_q_carry_low, probe_gold_u_acc_q_carry_middle,
                       probe_gold_u_acc_p_carry_low, probe_gold_u_acc_p_carry_middle} ==
                      {probe_gate_u_acc_i_carry_low, probe_gate_u_acc_i_carry_middle,
                       probe_gate_u_acc_q_carry_low, probe_gate_u_acc_q_carry_middle,
                       probe_gate_u_acc_p_carry_low, probe_gate_u_acc_p_carry_middle});

    // The stray run of the mutant in the quiet window, which starts in the first open cycle after the reset:
    // twelve products, then three pipeline stages and two settling cycles
    wire [5:0] step = n - 6'd1;
    wire stray_run = (probe_gate_read_arrived == (n == 6'd0)) &&
                     (probe_gate_corr_active == ((n >= 6'd1) && (n <= 6'd12))) &&
                     (!probe_gate_corr_active ||
                      ((probe_gate_corr_step == ((step >= 6'd6) ? step - 6'd6 : step)) &&
                       (probe_gate_corr_port == (n >= 6'd7)))) &&
                     (probe_gate_m0_valid == ((n >= 6'd2) && (n <= 6'd13))) &&
                     (probe_gate_m1_valid == ((n >= 6'd3) && (n <= 6'd14))) &&
                     (probe_gate_m2_valid == ((n >= 6'd4) && (n <= 6'd15))) &&
                     (probe_gate_acc_fold == {(n >= 6'd6) && (n <= 6'd17), (n >= 6'd5) && (n <= 6'd16)});
    wire gold_idle = !probe_gold_read_arrived && !probe_gold_read_issued && !probe_gold_corr_active &&
                     !probe_gold_m0_valid && !probe_gold_m1_valid && !probe_gold_m2_valid &&
                     (probe_gold_acc_fold == 2'd0) && !probe_gold_job_active && !probe_gold_end_seen &&
                     ((n < 6'd1) || !probe_gold_m0_smooth) && ((n < 6'd2) || !probe_gold_m1_smooth) &&
                     ((n < 6'd3) || !probe_gold_m2_smooth);

    // Both copies after one, two and three open cycles of reset
    wire reset_done = !probe_gold_read_arrived && probe_gate_read_arrived && !probe_gold_read_issued &&
                      !probe_gold_corr_active && !probe_gate_corr_active && !probe_gold_job_active &&
                      !probe_gold_end_seen && !probe_gold_m0_valid && !probe_gate_m0_valid &&
                      !probe_gold_m1_valid && !probe_gate_m1_valid && !probe_gold_m2_valid && !probe_gate_m2_valid &&
                      (probe_gold_acc_fold == 2'd0) && (probe_gate_acc_fold == 2'd0);
    wire reset_first = (reset_open < 2'd2) || (probe_gold_m0_first && !probe_gold_m0_smooth);
    wire reset_second = (reset_open < 2'd3) || (probe_gold_m1_first && !probe_gold_m1_smooth);

    // A multiply-accumulate continues only within one smoothing job
    wire jobs_whole = !(probe_gold_job_active && (probe_gold_job_tap != 2'd0)) || probe_gold_m0_smooth;
    wire stages_whole = (probe_gold_m0_first || probe_gold_m1_smooth) && (probe_gold_m1_first || probe_gold_m2_smooth);

    // The reset registers power up unknown, so reset, gate and inputs are free in cycles 0 and 1 and the power-up
    // reset holds in cycles 2 to 5. The accumulators keep no reset, so their sums are compared only after a symbol
    // start has cleared them.
    always @(*) begin
        if (cycle >= 3'd2 && cycle <= 3'd5) assume (rst);
        if (cycle >= 3'd3) begin
            if (rst_prev && !rst) assume (held >= RESET);
            if (rst_prev) assume (gate_open);
            if (!rst && open_cycles != QUIET) assume (!beat_valid && !beat_start && !beat_end && !corr_take);
        end
        if ($initstate) assume (start_same);

        // Invariants
        assert ((held <= RESET) && (open_cycles <= QUIET));
        if (running) assert ((!cleared || (open_cycles == QUIET)) && ((open_cycles != 6'd0) || rst_prev));
        if (running && rst_prev) assert (reset_open == 2'd3);
        if (rst && (reset_open != 2'd0)) assert (reset_done && reset_first && reset_second);
        if (live) assert (jobs_whole && stages_whole);
        if (quiet) assert (stray_run && gold_idle && !cleared);
        if (settled) assert (same_control && same_run && same_stage0 && same_stage1 && same_stage2 && same_signs);
        if (settled && cleared) assert (same_sums);

        assert (!early_trigger);
        if (cleared) assert (!late_trigger);
        assert (merge_holds);
    end
endmodule
