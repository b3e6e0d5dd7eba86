// Per-symbol phase solver

module pnce_solver (
    input  wire         clk,
    input  wire         rst,

    // Symbol context
    input  wire         sym_valid,
    output wire         sym_ready,
    input  wire [3:0]   sym_tag,
    input  wire         sym_good,
    input  wire         sym_dmrs,
    input  wire         sym_ptrs,
    input  wire         sym_est_valid,
    input  wire [335:0] corr_i,
    input  wire [335:0] corr_q,
    input  wire [319:0] corr_p,
    input  wire [15:0]  cfg_lambda,
    input  wire [5:0]   cfg_weight_shift,

    // Local sum to the cascade
    output reg          loc_valid,
    output reg  [3:0]   loc_tag,
    output reg  [39:0]  loc_num,
    output wire [23:0]  loc_den,
    output reg          loc_anchor,
    output reg  [15:0]  theta_prev,
    output reg          tp_valid,

    // Chain total from the cascade
    input  wire         tot_valid,
    input  wire [3:0]   tot_tag,
    input  wire [39:0]  tot_num,
    input  wire [23:0]  tot_den,
    input  wire [15:0]  tot_phase,
    input  wire         tot_anchor,
    input  wire         tot_timeout,

    // Phasors to the lanes
    output reg          ph_valid,
    input  wire         ph_ready,
    output wire [3:0]   ph_tag,
    output wire         ph_emit,
    output wire         ph_zero,
    output wire [127:0] ph_cos,
    output wire [127:0] ph_sin,

    output wire         busy
);

    localparam [3:0] STATE_IDLE   = 4'd0;
    localparam [3:0] STATE_LOCAL  = 4'd1;
    localparam [3:0] STATE_SUMS   = 4'd2;
    localparam [3:0] STATE_WAIT   = 4'd3;
    localparam [3:0] STATE_MEAN   = 4'd4;
    localparam [3:0] STATE_UPPER  = 4'd5;
    localparam [3:0] STATE_START  = 4'd6;
    localparam [3:0] STATE_DIVIDE = 4'd7;
    localparam [3:0] STATE_THETA  = 4'd8;
    localparam [3:0] STATE_COMMIT = 4'd9;
    localparam [3:0] STATE_PHASE  = 4'd10;
    localparam [3:0] STATE_HOLD   = 4'd11;

    localparam [1:0] KIND_GAIN  = 2'd0;
    localparam [1:0] KIND_NUM   = 2'd1;
    localparam [1:0] KIND_DELTA = 2'd2;

    // A divider takes 19 cycles from start to start
    localparam [4:0] ROUND_LAST = 5'd18;

    reg [3:0] state;

    reg [21:0] loc_den_value;

    reg [15:0] ref_phase;
    reg        ref_valid;

    wire accept = (state == STATE_IDLE) & sym_valid;
    wire sym_measured = sym_ptrs & ~sym_dmrs & sym_est_valid & sym_good;

    // Capture the symbol context
    reg [3:0]  symbol_tag;
    reg        symbol_good;
    reg        symbol_dmrs;
    reg        symbol_est;
    reg        measured;
    reg        contributing;
    reg        anchor_own;
    reg        power_seen;
    reg [15:0] lambda;
    reg [5:0]  weight_shift;
    reg [15:0] reference_shift;

    always @(posedge clk) begin
        if (rst) begin
            symbol_tag <= 4'd0;
            symbol_good <= 1'b0;
            symbol_dmrs <= 1'b0;
            symbol_est <= 1'b0;
            measured <= 1'b0;
            contributing <= 1'b0;
            anchor_own <= 1'b0;
            power_seen <= 1'b0;
        end else if (accept) begin
            symbol_tag <= sym_tag;
            symbol_good <= sym_good;
            symbol_dmrs <= sym_dmrs;
            symbol_est <= sym_est_valid;
            measured <= sym_measured;
            contributing <= sym_measured & ref_valid & tp_valid;
            anchor_own <= sym_est_valid & ref_valid & tp_valid & ~sym_dmrs & sym_good;
            power_seen <= sym_measured & (|corr_p);
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            lambda <= cfg_lambda;
            weight_shift <= cfg_weight_shift;
            reference_shift <= ref_phase - theta_prev;
        end
    end

    // Feed one subarray per cycle to the CORDIC, then the sums
    reg [3:0] vector_count;

    wire       vector_feed = (state == STATE_LOCAL) & ~vector_count[3];
    wire       vector_total = (state == STATE_LOCAL) & (vector_count == 4'd10);
    wire [2:0] vector_select = vector_count[2:0];

    wire [41:0] corr_i_selected = corr_i[42*vector_select +: 42];
    wire [41:0] corr_q_selected = corr_q[42*vector_select +: 42];

    always @(posedge clk) begin
        if (accept) begin
            vector_count <= 4'd0;
        end else if ((state == STATE_LOCAL) & (vector_count != 4'd11)) begin
            vector_count <= vector_count + 4'd1;
        end
    end

    // CORDIC requests
    reg        request_valid;
    reg        request_rotate;
    reg [3:0]  request_index;
    reg [44:0] request_x;
    reg [44:0] request_y;
    reg [15:0] request_phase;

    reg        delta_valid;
    reg [2:0]  delta_index;
    reg [15:0] delta_value;
    reg [15:0] phase_base;
    reg        use_delta;

    wire [15:0] delta_used = use_delta ? delta_value : 16'd0;

    reg [22:0] sum_i_low;
    reg [22:0] sum_q_low;
    reg [21:0] sum_i_high;
    reg [21:0] sum_q_high;

    always @(posedge clk) begin
        if (rst) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= vector_feed | vector_total | delta_valid;
        end
    end

    always @(posedge clk) begin
        if (vector_feed) begin
            request_rotate <= 1'b0;
            request_index <= {1'b0, vector_select};
            if (measured) begin
                request_x <= {{3{corr_i_selected[41]}}, corr_i_selected};
                request_y <= {{3{corr_q_selected[41]}}, corr_q_selected};
            end else begin
                request_x <= 45'd0;
                request_y <= 45'd0;
            end
        end else if (vector_total) begin
            request_rotate <= 1'b0;
            request_index <= 4'd8;
            request_x <= {sum_i_high, sum_i_low};
            request_y <= {sum_q_high, sum_q_low};
        end else if (delta_valid) begin
            request_rotate <= 1'b1;
            request_index <= {1'b0, delta_index};
            request_phase <= phase_base + delta_used;
        end
    end

    // Sum the correlations in two halves. The low carry enters the high half one cycle later.
    wire        sum_add = request_valid & ~request_rotate & ~request_index[3];
    wire [44:0] sum_i_term = sum_add ? request_x : 45'd0;
    wire [44:0] sum_q_term = sum_add ? request_y : 45'd0;
    wire [23:0] sum_i_low_next = {1'b0, sum_i_low} + {1'b0, sum_i_term[22:0]};
    wire [23:0] sum_q_low_next = {1'b0, sum_q_low} + {1'b0, sum_q_term[22:0]};

    reg sum_i_carry;
    reg sum_q_carry;

    always @(posedge clk) begin
        if (accept) begin
            sum_i_low <= 23'd0;
            sum_q_low <= 23'd0;
            sum_i_high <= 22'd0;
            sum_q_high <= 22'd0;
            sum_i_carry <= 1'b0;
            sum_q_carry <= 1'b0;
        end else begin
            sum_i_low <= sum_i_low_next[22:0];
            sum_q_low <= sum_q_low_next[22:0];
            sum_i_carry <= sum_i_low_next[23];
            sum_q_carry <= sum_q_low_next[23];
            sum_i_high <= sum_i_high + sum_i_term[44:23] + {21'd0, sum_i_carry};
            sum_q_high <= sum_q_high + sum_q_term[44:23] + {21'd0, sum_q_carry};
        end
    end

    wire        cordic_valid;
    wire        cordic_rotate;
    wire [3:0]  cordic_index;
    wire [15:0] cordic_angle;
    wire [15:0] cordic_cos;
    wire [15:0] cordic_sin;

    pnce_cordic u_cordic (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (request_valid),
        .in_rotate  (request_rotate),
        .in_index   (request_index),
        .in_x       (request_x),
        .in_y       (request_y),
        .in_phase   (request_phase),
        .out_valid  (cordic_valid),
        .out_rotate (cordic_rotate),
        .out_index  (cordic_index),
        .out_angle  (cordic_angle),
        .out_cos    (cordic_cos),
        .out_sin    (cordic_sin)
    );

    // Collect the phases of the subarrays and of their sum
    reg [127:0] arg_all;
    reg [15:0]  arg_sum;
    reg [3:0]   arg_count;

    wire angle_result = cordic_valid & ~cordic_rotate;

    always @(posedge clk) begin
        if (angle_result && cordic_index[3]) begin
            arg_sum <= cordic_angle;
        end
    end

    // Write each subarray's entry with a fixed select, so no part-select is written at a variable offset
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_arg
            always @(posedge clk) begin
                if (angle_result && cordic_index == entry) begin
                    arg_all[16*entry +: 16] <= cordic_angle;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (accept) begin
            arg_count <= 4'd0;
        end else if (angle_result) begin
            arg_count <= arg_count + 4'd1;
        end
    end

    // Issue the weights in pairs, one round per divider period
    reg [4:0] round_timer;
    reg [3:0] weight_count;

    wire       weight_issue = (state == STATE_LOCAL) & ~weight_count[3] & (round_timer < 5'd2);
    wire [2:0] weight_select = weight_count[2:0];

    always @(posedge clk) begin
        if (accept) begin
            round_timer <= 5'd0;
            weight_count <= 4'd0;
        end else if (state == STATE_LOCAL) begin
            if (round_timer == ROUND_LAST) begin
                round_timer <= 5'd0;
            end else begin
                round_timer <= round_timer + 5'd1;
            end
            if (weight_issue) begin
                weight_count <= weight_count + 4'd1;
            end
        end
    end

    reg        power_valid;
    reg [2:0]  power_index;
    reg [39:0] power_value;

    reg        weight_valid;
    reg [2:0]  weight_index;
    reg [31:0] weight_value;

    reg        divide_valid;
    reg [2:0]  divide_index;
    reg [31:0] divide_weight;
    reg [32:0] divide_divisor;
    reg        divide_zero;

    wire [39:0] power_shifted = power_value >> weight_shift;

    always @(posedge clk) begin
        if (rst) begin
            power_valid <= 1'b0;
            weight_valid <= 1'b0;
            divide_valid <= 1'b0;
        end else begin
            power_valid <= weight_issue;
            weight_valid <= power_valid;
            divide_valid <= weight_valid;
        end
    end

    always @(posedge clk) begin
        power_index <= weight_select;
        if (measured) begin
            power_value <= corr_p[40*weight_select +: 40];
        end else begin
            power_value <= 40'd0;
        end

        // Clamp the shifted power to 32 bits
        weight_index <= power_index;
        if (|power_shifted[39:32]) begin
            weight_value <= 32'hFFFFFFFF;
        end else begin
            weight_value <= power_shifted[31:0];
        end

        divide_index <= weight_index;
        divide_weight <= weight_value;
        divide_divisor <= {1'b0, weight_value} + {17'd0, lambda};
        divide_zero <= (weight_value == 32'd0) & (lambda == 16'd0);
    end

    // Share the first divider with the mean
    wire        mean_start = state == STATE_START;
    wire        gain_start_even = divide_valid & ~divide_index[0];
    wire        gain_start_odd = divide_valid & divide_index[0];

    reg  [40:0] mean_plus;
    reg  [39:0] mean_minus;
    reg         mean_negative;
    reg         den_zero;
    reg         restart;

    wire [39:0] mean_dividend = mean_plus[40] ? mean_minus : mean_plus[39:0];

    wire [47:0] even_dividend = mean_start ? {8'd0, mean_dividend} : {divide_weight, 16'd0};
    wire [32:0] even_divisor = mean_start ? {9'd0, tot_den} : divide_divisor;

    wire        even_done;
    wire [17:0] even_quotient;
    wire        odd_done;
    wire [17:0] odd_quotient;

    pnce_divider #(
        .DIVIDEND_WIDTH (48),
        .DIVISOR_WIDTH  (33),
        .QUOTIENT_WIDTH (18)
    ) u_divider_even (
        .clk      (clk),
        .rst      (rst),
        .start    (gain_start_even | mean_start),
        .dividend (even_dividend),
        .divisor  (even_divisor),
        .done     (even_done),
        .quotient (even_quotient)
    );

    pnce_divider #(
        .DIVIDEND_WIDTH (48),
        .DIVISOR_WIDTH  (33),
        .QUOTIENT_WIDTH (18)
    ) u_divider_odd (
        .clk      (clk),
        .rst      (rst),
        .start    (gain_start_odd),
        .dividend ({divide_weight, 16'd0}),
        .divisor  (divide_divisor),
        .done     (odd_done),
        .quotient (odd_quotient)
    );

    reg [2:0] even_index;
    reg       even_zero;
    reg [2:0] odd_index;
    reg       odd_zero;

    always @(posedge clk) begin
        if (gain_start_even) begin
            even_index <= divide_index;
            even_zero <= divide_zero;
        end
        if (gain_start_odd) begin
            odd_index <= divide_index;
            odd_zero <= divide_zero;
        end
    end

    // Store the gains, clamped to 65535
    reg [127:0] gain_all;
    reg [3:0]   gain_count;

    wire even_gain = even_done & (state == STATE_LOCAL);
    wire odd_gain = odd_done & (state == STATE_LOCAL);

    wire [15:0] even_clamped = (|even_quotient[17:16]) ? 16'hFFFF : even_quotient[15:0];
    wire [15:0] odd_clamped = (|odd_quotient[17:16]) ? 16'hFFFF : odd_quotient[15:0];

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_gain
            always @(posedge clk) begin
                if (even_gain && even_index == entry) begin
                    gain_all[16*entry +: 16] <= even_zero ? 16'd0 : even_clamped;
                end
                if (odd_gain && odd_index == entry) begin
                    gain_all[16*entry +: 16] <= odd_zero ? 16'd0 : odd_clamped;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (accept) begin
            gain_count <= 4'd0;
        end else begin
            gain_count <= gain_count + {3'd0, even_gain} + {3'd0, odd_gain};
        end
    end

    // Shared multiplier
    reg [3:0]  gain_issued;
    reg        scale_pending;
    reg [18:0] scale;
    reg [2:0]  scale_index;

    reg        offset_valid;
    reg [2:0]  offset_index;
    reg [15:0] offset_value;
    reg [15:0] mean;

    wire issue_num = (state == STATE_SUMS) & scale_pending;
    wire issue_gain = (state == STATE_SUMS) & ~scale_pending & ~gain_issued[3];
    wire issue_delta = offset_valid;

    wire [15:0] arg_scaled = arg_all[16*scale_index +: 16];
    wire [15:0] x_scaled = arg_scaled + reference_shift;
    wire [15:0] gain_next = gain_all[16*gain_issued[2:0] +: 16];
    wire [15:0] gain_offset = gain_all[16*offset_index +: 16];
    wire [17:0] offset_minus_mean = {{2{offset_value[15]}}, offset_value} - {{2{mean[15]}}, mean};

    reg [18:0] operand_a;
    reg [17:0] operand_b;
    reg [4:0]  operand_tag;

    always @* begin
        if (issue_num) begin
            operand_a = scale;
            operand_b = {{2{x_scaled[15]}}, x_scaled};
            operand_tag = {KIND_NUM, scale_index};
        end else if (issue_gain) begin
            operand_a = {3'd0, lambda};
            operand_b = {2'd0, gain_next};
            operand_tag = {KIND_GAIN, gain_issued[2:0]};
        end else begin
            operand_a = {3'd0, gain_offset};
            operand_b = offset_minus_mean;
            operand_tag = {KIND_DELTA, offset_index};
        end
    end

    wire        product_valid;
    wire [4:0]  product_tag;
    wire [37:0] product;

    pnce_multiplier #(
        .TAG_WIDTH (5)
    ) u_multiplier (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (issue_num | issue_gain | issue_delta),
        .in_tag      (operand_tag),
        .in_a        (operand_a),
        .in_b        (operand_b),
        .out_valid   (product_valid),
        .out_tag     (product_tag),
        .out_product (product)
    );

    wire product_gain = product_valid & (product_tag[4:3] == KIND_GAIN);
    wire product_num = product_valid & (product_tag[4:3] == KIND_NUM);
    wire product_delta = product_valid & (product_tag[4:3] == KIND_DELTA);

    // Round a_s = (LAMBDA * g_s + 4096) >> 13
    always @(posedge clk) begin
        if (accept) begin
            gain_issued <= 4'd0;
            scale_pending <= 1'b0;
        end else begin
            if (issue_gain) begin
                gain_issued <= gain_issued + 4'd1;
            end
            if (product_gain) begin
                scale_pending <= 1'b1;
            end else if (issue_num) begin
                scale_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (product_gain) begin
            scale <= product[31:13] + {18'd0, product[12]};
            scale_index <= product_tag[2:0];
        end
    end

    // Accumulate the local sums N and D
    reg [39:0] num_sum;
    reg [21:0] den_sum;
    reg [3:0]  num_count;

    always @(posedge clk) begin
        if (accept) begin
            num_sum <= 40'd0;
            den_sum <= 22'd0;
            num_count <= 4'd0;
        end else begin
            if (product_num) begin
                num_sum <= num_sum + {{2{product[37]}}, product};
                num_count <= num_count + 4'd1;
            end
            if (issue_num) begin
                den_sum <= den_sum + {3'd0, scale};
            end
        end
    end

    wire sums_done = (state == STATE_SUMS) & (num_count == 4'd8);

    always @(posedge clk) begin
        if (rst) begin
            loc_valid <= 1'b0;
        end else begin
            loc_valid <= sums_done;
        end
    end

    always @(posedge clk) begin
        if (sums_done) begin
            loc_tag <= symbol_tag;
            loc_anchor <= anchor_own;
            if (contributing) begin
                loc_num <= num_sum;
                loc_den_value <= den_sum;
            end else begin
                loc_num <= 40'd0;
                loc_den_value <= 22'd0;
            end
        end
    end

    // Divide for the chain mean, floor((N + floor(D/2)) / D) saturated to 16 bits
    wire tot_accept = (state == STATE_WAIT) & tot_valid & (tot_tag == symbol_tag);
    wire tot_missing = (state == STATE_WAIT) & tot_timeout;

    reg timed_out;

    // Form N + floor(D/2) and, for a negative one, D - 1 - (N + floor(D/2)), in two halves
    reg plus_carry;
    reg minus_carry;

    wire [20:0] plus_lower = {1'b0, tot_num[19:0]} + {1'b0, tot_den[20:1]};
    wire [20:0] minus_lower = {1'b0, ~tot_num[19:0]} + {1'b0, tot_den[20:1]} + {20'd0, tot_den[0]};

    always @(posedge clk) begin
        if (state == STATE_MEAN) begin
            mean_plus[19:0] <= plus_lower[19:0];
            mean_minus[19:0] <= minus_lower[19:0];
            plus_carry <= plus_lower[20];
            minus_carry <= minus_lower[20];
            den_zero <= tot_den == 24'd0;
            // A total taken after a missed one may come from a restarted origin, since only an east end
            // reset keeps totals from the instances that are not in reset
            restart <= ~tp_valid | (tot_phase != theta_prev);
        end
        if (state == STATE_UPPER) begin
            mean_plus[40:20] <= {tot_num[39], tot_num[39:20]} + {18'd0, tot_den[23:21]} + {20'd0, plus_carry};
            mean_minus[39:20] <= ~tot_num[39:20] + {17'd0, tot_den[23:21]} + {19'd0, minus_carry};
        end
        if (mean_start) begin
            mean_negative <= mean_plus[40];
        end
    end

    wire positive_large = |even_quotient[17:15];
    wire negative_large = even_quotient[17] | even_quotient[16] | (even_quotient[15] & (|even_quotient[14:0]));

    always @(posedge clk) begin
        if (tot_accept) begin
            timed_out <= 1'b0;
        end else if (tot_missing) begin
            timed_out <= 1'b1;
        end
        if (tot_missing) begin
            mean <= 16'd0;
        end else if ((state == STATE_DIVIDE) & even_done) begin
            if (den_zero) begin
                mean <= 16'd0;
            end else if (mean_negative) begin
                mean <= negative_large ? 16'h8000 : (~even_quotient[15:0] + 16'd1);
            end else begin
                mean <= positive_large ? 16'h7FFF : even_quotient[15:0];
            end
        end
    end

    // Take up the chain phase and choose the rotation base
    reg [15:0] theta;

    always @(posedge clk) begin
        if (state == STATE_THETA) begin
            if (timed_out) begin
                theta <= theta_prev;
            end else begin
                theta <= tot_phase + mean;
            end
        end
    end

    wire dmrs_good = symbol_dmrs & symbol_good;
    wire ref_kept = ref_valid & ~restart;
    wire acquire = ~symbol_dmrs & ~ref_kept & symbol_est & ~den_zero & power_seen;

    always @(posedge clk) begin
        if (rst) begin
            theta_prev <= 16'd0;
            tp_valid <= 1'b0;
            ref_phase <= 16'd0;
            ref_valid <= 1'b0;
        end else if (state == STATE_COMMIT) begin
            if (timed_out) begin
                tp_valid <= 1'b0;
                ref_valid <= ref_valid & ~dmrs_good;
            end else begin
                theta_prev <= theta;
                tp_valid <= 1'b1;
                if (dmrs_good) begin
                    if (~den_zero | ~tot_anchor) begin
                        ref_phase <= theta;
                        ref_valid <= 1'b1;
                    end else begin
                        ref_valid <= 1'b0;
                    end
                end else if (acquire) begin
                    ref_phase <= theta - arg_sum;
                    ref_valid <= 1'b1;
                end else begin
                    ref_valid <= ref_kept;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (state == STATE_COMMIT) begin
            use_delta <= 1'b0;
            if (timed_out) begin
                if (ref_valid & ~dmrs_good) begin
                    phase_base <= theta - ref_phase;
                end else begin
                    phase_base <= 16'd0;
                end
            end else if (dmrs_good) begin
                phase_base <= 16'd0;
            end else if (acquire) begin
                phase_base <= arg_sum;
            end else if (ref_kept) begin
                phase_base <= theta - ref_phase;
                use_delta <= contributing;
            end else begin
                phase_base <= 16'd0;
            end
        end
    end

    // Form the residuals delta_s = (g_s * (x_s - mean) + 32768) >>> 16
    reg [3:0] offset_count;

    wire offset_feed = (state == STATE_PHASE) & ~offset_count[3];

    always @(posedge clk) begin
        if (state == STATE_COMMIT) begin
            offset_count <= 4'd0;
        end else if (offset_feed) begin
            offset_count <= offset_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            offset_valid <= 1'b0;
            delta_valid <= 1'b0;
        end else begin
            offset_valid <= offset_feed;
            delta_valid <= product_delta;
        end
    end

    always @(posedge clk) begin
        offset_index <= offset_count[2:0];
        offset_value <= arg_all[16*offset_count[2:0] +: 16] + reference_shift;
        delta_index <= product_tag[2:0];
        delta_value <= product[31:16] + {15'd0, product[15]};
    end

    // Collect the phasors
    reg [127:0] cos_all;
    reg [127:0] sin_all;
    reg [2:0]   phasor_count;

    wire phasor_result = cordic_valid & cordic_rotate;
    wire phasors_done = phasor_result & (phasor_count == 3'd7);

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_phasor
            always @(posedge clk) begin
                if (phasor_result && cordic_index[2:0] == entry) begin
                    cos_all[16*entry +: 16] <= cordic_cos;
                    sin_all[16*entry +: 16] <= cordic_sin;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (state == STATE_COMMIT) begin
            phasor_count <= 3'd0;
        end else if (phasor_result) begin
            phasor_count <= phasor_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ph_valid <= 1'b0;
        end else if (phasors_done) begin
            ph_valid <= 1'b1;
        end else if (ph_ready) begin
            ph_valid <= 1'b0;
        end
    end

    // Step through the symbol
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (sym_valid) begin
                        state <= STATE_LOCAL;
                    end
                end
                STATE_LOCAL: begin
                    if ((arg_count == 4'd9) & (gain_count == 4'd8)) begin
                        state <= STATE_SUMS;
                    end
                end
                STATE_SUMS: begin
                    if (num_count == 4'd8) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (tot_accept) begin
                        state <= STATE_MEAN;
                    end else if (tot_missing) begin
                        state <= STATE_THETA;
                    end
                end
                STATE_MEAN: begin
                    state <= STATE_UPPER;
                end
                STATE_UPPER: begin
                    state <= STATE_START;
                end
                STATE_START: begin
                    state <= STATE_DIVIDE;
                end
                STATE_DIVIDE: begin
                    if (even_done) begin
                        state <= STATE_THETA;
                    end
                end
                STATE_THETA: begin
                    state <= STATE_COMMIT;
                end
                STATE_COMMIT: begin
                    state <= STATE_PHASE;
                end
                STATE_PHASE: begin
                    if (phasors_done) begin
                        state <= STATE_HOLD;
                    end
                end
                STATE_HOLD: begin
                    if (ph_ready) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign loc_den = {2'd0, loc_den_value};
    assign sym_ready = state == STATE_IDLE;
    assign busy = state != STATE_IDLE;
    assign ph_tag = symbol_tag;
    assign ph_emit = symbol_good;
    assign ph_zero = ~symbol_est;
    assign ph_cos = cos_all;
    assign ph_sin = sin_all;

endmodule
