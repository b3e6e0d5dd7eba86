// Subarray slice

module pnce_slice #(
    parameter SUBARRAY = 0
) (
    input  wire         clk,
    input  wire         gclk,
    input  wire         rst,

    // Beat from the input slice
    input  wire         beat_valid,
    input  wire         beat_second,
    input  wire         beat_start,
    input  wire         beat_end,
    input  wire [10:0]  beat_subcarrier,
    input  wire         beat_ptrs,
    input  wire [63:0]  beat_data,
    input  wire         ref_i_bit,
    input  wire         ref_q_bit,

    // Symbol snapshot
    input  wire         snap_dmrs,
    input  wire         snap_ptrs,
    input  wire         snap_est_valid,
    input  wire [15:0]  snap_coef0,
    input  wire [15:0]  snap_coef1,
    input  wire [15:0]  snap_coef2,

    // Correlation hand-over
    output wire         done,
    input  wire         corr_take,
    input  wire         corr_keep,
    output wire [41:0]  corr_i,
    output wire [41:0]  corr_q,
    output wire [39:0]  corr_p,

    // SRAM of port 2s
    output wire         sram0_gate_enable,
    output wire         sram0_ce,
    output wire         sram0_we,
    output wire [7:0]   sram0_addr,
    output wire [127:0] sram0_wdata,
    input  wire [127:0] sram0_rdata,

    // SRAM of port 2s+1
    output wire         sram1_gate_enable,
    output wire         sram1_ce,
    output wire         sram1_we,
    output wire [7:0]   sram1_addr,
    output wire [127:0] sram1_wdata,
    input  wire [127:0] sram1_rdata,

    // Lane read port
    input  wire         lrd_req,
    input  wire         lrd_sel,
    input  wire [7:0]   lrd_addr,
    output wire         lrd_gnt,
    output wire [127:0] lrd_data,
    output wire         lrd_dvalid
);

    localparam SECOND_BEAT = (SUBARRAY >= 4) ? 1'b1 : 1'b0;
    localparam FIRST_GROUP = 9'd0;
    localparam LAST_GROUP = 9'd395;
    localparam TAIL_GROUP = 9'd394;

    // Clamp to 16 bits
    function [15:0] clamp;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
                clamp = value[15:0];
            end else if (value[19]) begin
                clamp = 16'h8000;
            end else begin
                clamp = 16'h7fff;
            end
        end
    endfunction

    // Take the beat of this subarray straight from the input register
    wire       take_beat = beat_valid & (beat_second == SECOND_BEAT);
    wire [8:0] beat_group = beat_subcarrier[10:2];
    wire       dmrs_even = take_beat & snap_dmrs & (beat_subcarrier[1:0] == 2'd0);
    wire       dmrs_odd = take_beat & snap_dmrs & (beat_subcarrier[1:0] == 2'd2);
    wire       read_estimate = take_beat & beat_ptrs & snap_ptrs & snap_est_valid;

    // Descramble one field by its reference bits, z = y * conj(r), packed as {zI, zQ}
    function [35:0] descramble;
        input [31:0] field;
        input        i_negative;
        input        q_negative;
        reg   [17:0] field_i;
        reg   [17:0] field_q;
        begin
            field_i = {{2{field[31]}}, field[31:16]};
            field_q = {{2{field[15]}}, field[15:0]};
            descramble[35:18] = (i_negative ? -field_i : field_i) + (q_negative ? -field_q : field_q);
            descramble[17:0] = (i_negative ? -field_q : field_q) - (q_negative ? -field_i : field_i);
        end
    endfunction

    // Keep the raw sample of an even DMRS or a PTRS subcarrier
    // The next even subcarrier arrives while the smoother still reads the current pair, so the pair is
    // descrambled into registers of its own when the odd subcarrier comes.
    reg [63:0] next_sample;
    reg  [1:0] next_ref;
    reg [71:0] even_z;
    reg [71:0] odd_z;

    always @(posedge gclk) begin
        if (dmrs_even | read_estimate) begin
            next_sample <= beat_data;
            next_ref <= {ref_i_bit, ref_q_bit};
        end
        if (dmrs_odd) begin
            even_z <= {descramble(next_sample[63:32], next_ref[1], next_ref[0]),
                       descramble(next_sample[31:0], next_ref[1], next_ref[0])};
            odd_z <= {descramble(beat_data[63:32], ref_i_bit, ref_q_bit),
                      descramble(beat_data[31:0], ref_i_bit, ref_q_bit)};
        end
    end

    // Sequence one smoother job per group, three taps per value, both ports at once
    // The job of group 0 only primes the history.
    reg       job_active;
    reg       job_prime;
    reg [1:0] job_value;
    reg [1:0] job_tap;
    reg [8:0] job_group;
    reg       tail_pending;

    wire job_end = job_active & (job_value == 2'd3) & (job_tap == 2'd2);
    wire job_tail = job_end & tail_pending & (job_group == TAIL_GROUP);

    always @(posedge gclk) begin
        if (rst | beat_start) begin
            job_active <= 1'b0;
            job_prime <= 1'b0;
            job_value <= 2'd0;
            job_tap <= 2'd0;
            job_group <= 9'd0;
            tail_pending <= 1'b0;
        end else begin
            if (dmrs_odd) begin
                job_active <= 1'b1;
                job_prime <= beat_group == FIRST_GROUP;
                job_value <= 2'd0;
                job_tap <= 2'd0;
                job_group <= beat_group - 9'd1;
            end else if (job_tail) begin
                job_value <= 2'd0;
                job_tap <= 2'd0;
                job_group <= LAST_GROUP;
            end else if (job_end) begin
                job_active <= 1'b0;
            end else if (job_active) begin
                if (job_tap == 2'd2) begin
                    job_tap <= 2'd0;
                    job_value <= job_value + 2'd1;
                end else begin
                    job_tap <= job_tap + 2'd1;
                end
            end
            if (dmrs_odd & (beat_group == LAST_GROUP)) begin
                tail_pending <= 1'b1;
            end else if (job_tail) begin
                tail_pending <= 1'b0;
            end
        end
    end

    // Form the OCC estimate of each port, h = (z(4m) +/- z(4m+2) + 2) >>> 2, one tap ahead of its use
    // Layer 1 subtracts the odd subcarrier.
    wire        value_layer = job_value[1];
    wire        value_i = job_value[0];
    wire [35:0] even_z0 = even_z[35:0];
    wire [35:0] even_z1 = even_z[71:36];
    wire [35:0] odd_z0 = odd_z[35:0];
    wire [35:0] odd_z1 = odd_z[71:36];

    wire [18:0] even_part0 = value_i ? {even_z0[35], even_z0[35:18]} : {even_z0[17], even_z0[17:0]};
    wire [18:0] even_part1 = value_i ? {even_z1[35], even_z1[35:18]} : {even_z1[17], even_z1[17:0]};
    wire [18:0] odd_part0 = value_i ? {odd_z0[35], odd_z0[35:18]} : {odd_z0[17], odd_z0[17:0]};
    wire [18:0] odd_part1 = value_i ? {odd_z1[35], odd_z1[35:18]} : {odd_z1[17], odd_z1[17:0]};

    // The low bits of the sums only carry into the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] estimate_sum0 = even_part0 + (value_layer ? -odd_part0 : odd_part0) + 19'd2;
    wire [18:0] estimate_sum1 = even_part1 + (value_layer ? -odd_part1 : odd_part1) + 19'd2;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [15:0] estimate0;
    reg [15:0] estimate1;

    always @(posedge gclk) begin
        estimate0 <= clamp({{3{estimate_sum0[18]}}, estimate_sum0[18:2]});
        estimate1 <= clamp({{3{estimate_sum1[18]}}, estimate_sum1[18:2]});
    end

    // Keep the two older groups, updated value by value after the job has read them
    // Port 2s holds values 0 to 3 and port 2s+1 values 4 to 7.
    reg [127:0] history1;
    reg [127:0] history2;

    wire edge_low = job_group == FIRST_GROUP;
    wire edge_high = job_group == LAST_GROUP;
    wire history_step = job_active & (job_tap == 2'd2) & ~edge_high;

    // Update each value with a fixed select, so no part-select is written at a variable offset
    genvar value;
    generate
        for (value = 0; value < 4; value = value + 1) begin : g_history
            always @(posedge gclk) begin
                if (history_step && job_value == value) begin
                    history2[16*value +: 16] <= history1[16*value +: 16];
                    history1[16*value +: 16] <= estimate0;
                    history2[64 + 16*value +: 16] <= history1[64 + 16*value +: 16];
                    history1[64 + 16*value +: 16] <= estimate1;
                end
            end
        end
    endgenerate

    // Repeat the edge groups at the band edges
    wire [15:0] older0 = history2[{1'b0, job_value, 4'd0} +: 16];
    wire [15:0] old0 = history1[{1'b0, job_value, 4'd0} +: 16];
    wire [15:0] older1 = history2[{1'b1, job_value, 4'd0} +: 16];
    wire [15:0] old1 = history1[{1'b1, job_value, 4'd0} +: 16];
    reg  [15:0] tap_estimate0;
    reg  [15:0] tap_estimate1;
    reg  [15:0] tap_coef;

    always @(*) begin
        case (job_tap)
            2'd0: begin
                tap_estimate0 = edge_low ? old0 : older0;
                tap_estimate1 = edge_low ? old1 : older1;
                tap_coef = snap_coef0;
            end
            2'd1: begin
                tap_estimate0 = old0;
                tap_estimate1 = old1;
                tap_coef = snap_coef1;
            end
            default: begin
                tap_estimate0 = edge_high ? old0 : estimate0;
                tap_estimate1 = edge_high ? old1 : estimate1;
                tap_coef = snap_coef2;
            end
        endcase
    end

    // Read the stored estimates of a PTRS subcarrier, then run six products per port
    reg        read_issued;
    reg        read_arrived;
    reg        read_half;
    reg [31:0] stored0;
    reg [31:0] stored1;
    reg        corr_active;
    reg        corr_port;
    reg  [2:0] corr_step;

    // A read may come with the symbol's first beat, so beat_start must not clear it
    always @(posedge gclk) begin
        if (rst) begin
            read_issued <= 1'b0;
            read_arrived <= 1'b0;
        end else begin
            read_issued <= read_estimate;
            read_arrived <= read_issued;
        end
    end

    always @(posedge gclk) begin
        if (read_estimate) begin
            read_half <= beat_subcarrier[2];
        end
        if (read_arrived) begin
            stored0 <= read_half ? sram0_rdata[95:64] : sram0_rdata[31:0];
            stored1 <= read_half ? sram1_rdata[95:64] : sram1_rdata[31:0];
        end
    end

    wire corr_end = corr_active & corr_port & (corr_step == 3'd5);

    always @(posedge gclk) begin
        if (rst | beat_start) begin
            corr_active <= 1'b0;
            corr_port <= 1'b0;
            corr_step <= 3'd0;
        end else if (read_arrived) begin
            corr_active <= 1'b1;
            corr_port <= 1'b0;
            corr_step <= 3'd0;
        end else if (corr_end) begin
            corr_active <= 1'b0;
        end else if (corr_active) begin
            if (corr_step == 3'd5) begin
                corr_step <= 3'd0;
                corr_port <= 1'b1;
            end else begin
                corr_step <= corr_step + 3'd1;
            end
        end
    end

    // Pick the correlator products. With z = y * conj(r), cI gets rI*yI*hI + rQ*yQ*hI + rI*yQ*hQ - rQ*yI*hQ and
    // cQ gets -rQ*yI*hI + rI*yQ*hI - rQ*yQ*hQ - rI*yI*hQ, so each y*h product goes to both with its own sign.
    wire [31:0] corr_sample = corr_port ? next_sample[63:32] : next_sample[31:0];
    wire [31:0] corr_estimate = corr_port ? stored1 : stored0;
    wire        ref_i_negative = next_ref[1];
    wire        ref_q_negative = next_ref[0];

    reg [15:0] corr_a;
    reg [15:0] corr_b;
    reg        corr_power;
    reg        corr_negate_i;
    reg        corr_negate_q;

    always @(*) begin
        corr_power = 1'b0;
        case (corr_step)
            3'd0: begin
                corr_a = corr_sample[31:16];
                corr_b = corr_estimate[31:16];
                corr_negate_i = ref_i_negative;
                corr_negate_q = ~ref_q_negative;
            end
            3'd1: begin
                corr_a = corr_sample[15:0];
                corr_b = corr_estimate[31:16];
                corr_negate_i = ref_q_negative;
                corr_negate_q = ref_i_negative;
            end
            3'd2: begin
                corr_a = corr_sample[15:0];
                corr_b = corr_estimate[15:0];
                corr_negate_i = ref_i_negative;
                corr_negate_q = ~ref_q_negative;
            end
            3'd3: begin
                corr_a = corr_sample[31:16];
                corr_b = corr_estimate[15:0];
                corr_negate_i = ~ref_q_negative;
                corr_negate_q = ~ref_i_negative;
            end
            3'd4: begin
                corr_a = corr_estimate[31:16];
                corr_b = corr_estimate[31:16];
                corr_power = 1'b1;
                corr_negate_i = 1'b0;
                corr_negate_q = 1'b0;
            end
            default: begin
                corr_a = corr_estimate[15:0];
                corr_b = corr_estimate[15:0];
                corr_power = 1'b1;
                corr_negate_i = 1'b0;
                corr_negate_q = 1'b0;
            end
        endcase
    end

    // Load the multiplier operands
    // The second multiplier-accumulator serves only the smoother, so it shares the coefficient.
    reg signed [15:0] operand_b;

    always @(posedge gclk) begin
        if (job_active) begin
            operand_b <= tap_coef;
        end else begin
            operand_b <= corr_b;
        end
    end

    wire [31:0] operand_next = {tap_estimate1, job_active ? tap_estimate0 : corr_a};

    reg       m0_valid;
    reg       m0_smooth;
    reg       m0_first;
    reg       m0_last;
    reg [1:0] m0_value;
    reg       m0_odd;
    reg       m0_power;
    reg       m0_negate_i;
    reg       m0_negate_q;

    always @(posedge gclk) begin
        if (rst) begin
            m0_valid <= 1'b0;
        end else begin
            m0_valid <= (job_active & ~job_prime) | corr_active;
        end
    end

    always @(posedge gclk) begin
        m0_smooth <= job_active;
        m0_first <= ~job_active | (job_tap == 2'd0);
        m0_last <= job_tap == 2'd2;
        m0_value <= job_value;
        m0_odd <= job_group[0];
        m0_power <= corr_power;
        m0_negate_i <= corr_negate_i;
        m0_negate_q <= corr_negate_q;
    end

    reg       m1_valid;
    reg       m1_smooth;
    reg       m1_first;
    reg       m1_last;
    reg [1:0] m1_value;
    reg       m1_odd;
    reg       m1_power;
    reg       m1_negate_i;
    reg       m1_negate_q;

    always @(posedge gclk) begin
        if (rst) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= m0_valid;
        end
    end

    always @(posedge gclk) begin
        m1_smooth <= m0_smooth;
        m1_first <= m0_first;
        m1_last <= m0_last;
        m1_value <= m0_value;
        m1_odd <= m0_odd;
        m1_power <= m0_power;
        m1_negate_i <= m0_negate_i;
        m1_negate_q <= m0_negate_q;
    end

    // Multiply in two halves of the second operand, then add the product into the running sum, which
    // starts at the rounding constant for the smoother
    wire signed [33:0] sum_start = m1_smooth ? 34'sd8192 : 34'sd0;
    // The low bits of the second sum only carry into the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [67:0] mac_sums;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar unit;
    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : g_mac
            reg signed [15:0] operand_a;

            always @(posedge gclk) begin
                operand_a <= operand_next[unit*16 +: 16];
            end

            wire signed  [8:0] b_low = {1'b0, operand_b[7:0]};
            wire signed  [7:0] b_high = operand_b[15:8];
            wire signed [24:0] low = operand_a * b_low;
            wire signed [23:0] high = operand_a * b_high;

            reg signed [24:0] partial_low;
            reg signed [23:0] partial_high;

            always @(posedge gclk) begin
                partial_low <= low;
                partial_high <= high;
            end

            wire signed [33:0] product = {{9{partial_low[24]}}, partial_low} +
                                         {{2{partial_high[23]}}, partial_high, 8'd0};

            reg signed [33:0] mac;

            always @(posedge gclk) begin
                mac <= (m1_first ? sum_start : mac) + product;
            end

            assign mac_sums[unit*34 +: 34] = mac;
        end
    endgenerate

    wire [33:0] mac = mac_sums[33:0];

    reg       m2_valid;
    reg       m2_smooth;
    reg       m2_last;
    reg [1:0] m2_value;
    reg       m2_odd;
    reg       m2_power;
    reg       m2_negate_i;
    reg       m2_negate_q;

    always @(posedge gclk) begin
        if (rst) begin
            m2_valid <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
        end
    end

    always @(posedge gclk) begin
        m2_smooth <= m1_smooth;
        m2_last <= m1_last;
        m2_value <= m1_value;
        m2_odd <= m1_odd;
        m2_power <= m1_power;
        m2_negate_i <= m1_negate_i;
        m2_negate_q <= m1_negate_q;
    end

    // Pack smoothed estimates into one SRAM word per port
    wire [15:0] smoothed0 = clamp(mac_sums[33:14]);
    wire [15:0] smoothed1 = clamp(mac_sums[67:48]);
    wire        result_valid = m2_valid & m2_smooth & m2_last;
    wire  [2:0] result_slot = {m2_odd, m2_value};
    wire        word_complete = result_valid & m2_odd & (m2_value == 2'd3);

    reg [127:0] word0;
    reg [127:0] word1;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_word
            always @(posedge gclk) begin
                if (result_valid && result_slot == slot) begin
                    word0[16*slot +: 16] <= smoothed0;
                    word1[16*slot +: 16] <= smoothed1;
                end
            end
        end
    endgenerate

    // Register the input side's SRAM accesses
    // The word of port 2s+1 goes out one cycle after that of port 2s, so a lane can always read one SRAM.
    reg       access0;
    reg       access1;
    reg       access_write;
    reg       write_second;
    reg [7:0] access_address;
    reg [7:0] write_address;

    always @(posedge gclk) begin
        if (rst) begin
            access0 <= 1'b0;
            access1 <= 1'b0;
            access_write <= 1'b0;
            write_second <= 1'b0;
        end else begin
            access0 <= word_complete | read_estimate;
            access1 <= write_second | read_estimate;
            access_write <= word_complete | write_second;
            write_second <= word_complete;
        end
    end

    always @(posedge gclk) begin
        if (read_estimate) begin
            access_address <= beat_subcarrier[10:3];
        end else if (word_complete) begin
            access_address <= write_address;
        end
    end

    always @(posedge gclk) begin
        if (rst | beat_start) begin
            write_address <= 8'd0;
        end else if (write_second) begin
            write_address <= write_address + 8'd1;
        end
    end

    // Accumulate correlation and power
    // A negative term goes in as its complement with a carry in.
    wire        corr_valid = m2_valid & ~m2_smooth;
    wire        corr_clear = beat_start | (corr_take & ~corr_keep);
    wire        cross_valid = corr_valid & ~m2_power;
    wire        power_valid = corr_valid & m2_power;
    wire        negate_i = cross_valid & m2_negate_i;
    wire        negate_q = cross_valid & m2_negate_q;
    wire [41:0] mac_wide = {{8{mac[33]}}, mac};
    wire [41:0] corr_i_term = cross_valid ? (mac_wide ^ {42{negate_i}}) : 42'd0;
    wire [41:0] corr_q_term = cross_valid ? (mac_wide ^ {42{negate_q}}) : 42'd0;
    wire [39:0] power_term = power_valid ? mac_wide[39:0] : 40'd0;

    pnce_accumulator #(.WIDTH(42)) u_acc_i (
        .clk     (gclk),
        .clear   (corr_clear),
        .term    (corr_i_term),
        .carry_in(negate_i),
        .sum     (corr_i)
    );

    pnce_accumulator #(.WIDTH(42)) u_acc_q (
        .clk     (gclk),
        .clear   (corr_clear),
        .term    (corr_q_term),
        .carry_in(negate_q),
        .sum     (corr_q)
    );

    pnce_accumulator #(.WIDTH(40)) u_acc_p (
        .clk     (gclk),
        .clear   (corr_clear),
        .term    (power_term),
        .carry_in(1'b0),
        .sum     (corr_p)
    );

    // Wait for the carries to settle
    reg [1:0] acc_fold;

    always @(posedge gclk) begin
        if (rst) begin
            acc_fold <= 2'd0;
        end else begin
            acc_fold <= {acc_fold[0], corr_valid};
        end
    end

    // Report the end of the symbol once the pipeline is empty
    reg end_seen;
    reg done_reg;

    wire pipeline_busy = job_active | tail_pending | read_issued | read_arrived | corr_active |
                         m0_valid | m1_valid | m2_valid | access0 | access1 | write_second | (|acc_fold);

    always @(posedge gclk) begin
        if (rst) begin
            end_seen <= 1'b0;
            done_reg <= 1'b0;
        end else begin
            done_reg <= end_seen & ~pipeline_busy;
            if (beat_end) begin
                end_seen <= 1'b1;
            end else if (end_seen & ~pipeline_busy) begin
                end_seen <= 1'b0;
            end
        end
    end

    // Serve the lane read port from an SRAM that the input side leaves free
    reg lrd_sel_reg;
    reg lrd_dvalid_reg;

    wire input_uses = lrd_sel ? access1 : access0;

    always @(posedge clk) begin
        lrd_sel_reg <= lrd_sel;
    end

    always @(posedge clk) begin
        if (rst) begin
            lrd_dvalid_reg <= 1'b0;
        end else begin
            lrd_dvalid_reg <= lrd_gnt;
        end
    end

    assign lrd_gnt = lrd_req & ~input_uses;
    assign lrd_data = lrd_sel_reg ? sram1_rdata : sram0_rdata;
    assign lrd_dvalid = lrd_dvalid_reg;

    assign sram0_ce = access0 | (lrd_gnt & ~lrd_sel);
    assign sram0_we = access0 & access_write;
    assign sram0_addr = access0 ? access_address : lrd_addr;
    assign sram0_wdata = word0;
    assign sram0_gate_enable = sram0_ce;

    assign sram1_ce = access1 | (lrd_gnt & lrd_sel);
    assign sram1_we = access1 & access_write;
    assign sram1_addr = access1 ? access_address : lrd_addr;
    assign sram1_wdata = word1;
    assign sram1_gate_enable = sram1_ce;

    assign done = done_reg;

endmodule
