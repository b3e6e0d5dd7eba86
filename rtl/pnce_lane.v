// Rotation lane

module pnce_lane #(
    parameter LANES = 8,
    parameter INDEX = 0,
    parameter PASSES = (8 + LANES - 1) / LANES
) (
    input  wire                  clk,
    input  wire                  rst,

    // Symbol control
    input  wire                  lane_start,
    input  wire                  lane_zero,
    input  wire                  lane_advance,
    output wire                  lane_ready,

    // Phasor of each pass
    input  wire [PASSES*16-1:0]  pass_cos,
    input  wire [PASSES*16-1:0]  pass_sin,

    // Slice read ports, one per pass
    output wire [PASSES-1:0]     lrd_req,
    output wire                  lrd_sel,
    output wire [7:0]            lrd_addr,
    input  wire [PASSES-1:0]     lrd_gnt,
    input  wire [PASSES*128-1:0] lrd_data,
    input  wire [PASSES-1:0]     lrd_dvalid,

    output wire [31:0]           weight
);

    localparam LAST_READ = 9'd395;
    localparam LAST_BEAT = 11'd1583;

    genvar q;

    // Passes with a subarray for this lane
    wire [PASSES-1:0] pass_active;
    wire [PASSES-1:0] request_onehot;
    wire [PASSES-1:0] consume_onehot;

    reg  [1:0]        request_pass;
    reg  [1:0]        consume_pass;

    generate
        for (q = 0; q < PASSES; q = q + 1) begin : g_pass
            assign pass_active[q] = (q * LANES + INDEX) < 8;
            assign request_onehot[q] = request_pass == q;
            assign consume_onehot[q] = consume_pass == q;
        end
    endgenerate

    // Read requests
    reg        request_active;
    reg  [8:0] request_index;
    reg  [1:0] reserved;
    reg  [1:0] filled;
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg        zero_mode;
    reg [10:0] beat;
    reg        beat_last;

    wire request_want = request_active & (reserved != 2'd3);
    wire grant = |(lrd_gnt & request_onehot) & request_want;
    wire request_last = request_index == LAST_READ;
    wire next_pass_active = |(pass_active & (request_onehot << 1));

    assign lrd_req = request_onehot & {PASSES{request_want}};
    assign lrd_sel = request_index[0];
    assign lrd_addr = request_index[8:1];

    // Consume one word every four weights
    wire arrival = |lrd_dvalid;
    wire consume_active = |(pass_active & consume_onehot);
    wire take = lane_advance & consume_active & ~zero_mode;
    wire pop = take & (beat[1:0] == 2'd3);

    // Promise the weight after this one, so the advance can come from a register. At a word's last
    // weight that takes the next word as well, unless the lane's last pass ends here.
    wire next_consume_active = |(pass_active & (consume_onehot << 1));
    wire need_two = (beat[1:0] == 2'd3) & ~(beat_last & ~next_consume_active);
    wire have_one = (filled != 2'd0) | arrival;
    wire have_two = filled[1] | ((filled == 2'd1) & arrival);

    assign lane_ready = zero_mode | ~consume_active | (need_two ? have_two : have_one);

    always @(posedge clk) begin
        if (rst) begin
            request_active <= 1'b0;
            request_pass <= 2'd0;
            request_index <= 9'd0;
        end else if (lane_start) begin
            request_active <= ~lane_zero;
            request_pass <= 2'd0;
            request_index <= 9'd0;
        end else if (grant) begin
            if (request_last) begin
                request_index <= 9'd0;
                request_pass <= request_pass + 2'd1;
                request_active <= next_pass_active;
            end else begin
                request_index <= request_index + 9'd1;
            end
        end
    end

    // Reserve a buffer slot per granted read
    always @(posedge clk) begin
        if (rst | lane_start) begin
            reserved <= 2'd0;
        end else begin
            reserved <= reserved + {1'b0, grant} - {1'b0, pop};
        end
    end

    // Collect read data
    reg [127:0] arrival_data;
    integer     port;

    always @(*) begin
        arrival_data = 128'd0;
        for (port = 0; port < PASSES; port = port + 1) begin
            if (lrd_dvalid[port]) begin
                arrival_data = arrival_data | lrd_data[port*128 +: 128];
            end
        end
    end

    reg [127:0] buffer_0;
    reg [127:0] buffer_1;
    reg [127:0] buffer_2;

    always @(posedge clk) begin
        if (arrival & (write_pointer == 2'd0)) begin
            buffer_0 <= arrival_data;
        end
        if (arrival & (write_pointer == 2'd1)) begin
            buffer_1 <= arrival_data;
        end
        if (arrival & (write_pointer == 2'd2)) begin
            buffer_2 <= arrival_data;
        end
    end

    always @(posedge clk) begin
        if (rst | lane_start) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            filled <= 2'd0;
        end else begin
            if (arrival) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            end
            filled <= filled + {1'b0, arrival} - {1'b0, pop};
        end
    end

    // Track the weight position. The last weight of a pass is flagged a cycle ahead to keep the compare off lane_ready.
    always @(posedge clk) begin
        if (rst) begin
            zero_mode <= 1'b0;
            consume_pass <= 2'd0;
            beat <= 11'd0;
            beat_last <= 1'b0;
        end else if (lane_start) begin
            zero_mode <= lane_zero;
            consume_pass <= 2'd0;
            beat <= 11'd0;
            beat_last <= 1'b0;
        end else if (lane_advance) begin
            beat_last <= beat == LAST_BEAT - 11'd1;
            if (beat_last) begin
                beat <= 11'd0;
                consume_pass <= consume_pass + 2'd1;
            end else begin
                beat <= beat + 11'd1;
            end
        end
    end

    // Hold the phasor of every pass, the current one lowest
    reg [PASSES*16-1:0] held_cos;
    reg [PASSES*16-1:0] held_sin;

    always @(posedge clk) begin
        if (lane_start) begin
            held_cos <= pass_cos;
            held_sin <= pass_sin;
        end else if (lane_advance & beat_last) begin
            held_cos <= held_cos >> 16;
            held_sin <= held_sin >> 16;
        end
    end

    // Derive cos, cos+sin and sin-cos one cycle behind, so each pass change meets its first weight
    wire [16:0] cos_wide = {held_cos[15], held_cos[15:0]};
    wire [16:0] sin_wide = {held_sin[15], held_sin[15:0]};

    reg [15:0] phasor_cos;
    reg [16:0] phasor_sum;
    reg [16:0] phasor_difference;

    always @(posedge clk) begin
        phasor_cos <= held_cos[15:0];
        phasor_sum <= cos_wide + sin_wide;
        phasor_difference <= sin_wide - cos_wide;
    end

    // Select the estimate
    reg [127:0] head_word;
    reg  [31:0] head_estimate;
    reg  [31:0] estimate;

    always @(*) begin
        case (read_pointer)
            2'd0:    head_word = buffer_0;
            2'd1:    head_word = buffer_1;
            default: head_word = buffer_2;
        endcase
    end

    always @(*) begin
        case (beat[1:0])
            2'd0:    head_estimate = head_word[31:0];
            2'd1:    head_estimate = head_word[63:32];
            2'd2:    head_estimate = head_word[95:64];
            default: head_estimate = head_word[127:96];
        endcase
    end

    wire [16:0] head_sum = {head_estimate[31], head_estimate[31:16]} + {head_estimate[15], head_estimate[15:0]};

    reg [16:0] estimate_sum;

    // Zero the estimate outside live weights, so idle lanes emit zero
    always @(posedge clk) begin
        estimate <= take ? head_estimate : 32'd0;
        estimate_sum <= take ? head_sum : 17'd0;
    end

    // Form nibble products of k1 = (eI+eQ)cos, k2 = eI(sin-cos) and k3 = eQ(cos+sin)
    wire signed [16:0] sum_operand = estimate_sum;
    wire signed [16:0] difference_operand = phasor_difference;
    wire signed [16:0] phasor_sum_operand = phasor_sum;

    reg [83:0] k1_nibbles;
    reg [83:0] k2_nibbles;
    reg [83:0] k3_nibbles;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_nibble
            wire signed [4:0] cos_nibble;
            wire signed [4:0] i_nibble;
            wire signed [4:0] q_nibble;

            // Only the top nibble of each factor carries the sign
            if (n == 3) begin : g_signed
                assign cos_nibble = {phasor_cos[15], phasor_cos[15:12]};
                assign i_nibble = {estimate[31], estimate[31:28]};
                assign q_nibble = {estimate[15], estimate[15:12]};
            end else begin : g_unsigned
                assign cos_nibble = {1'b0, phasor_cos[4*n +: 4]};
                assign i_nibble = {1'b0, estimate[16+4*n +: 4]};
                assign q_nibble = {1'b0, estimate[4*n +: 4]};
            end

            always @(posedge clk) begin
                k1_nibbles[21*n +: 21] <= sum_operand * cos_nibble;
                k2_nibbles[21*n +: 21] <= difference_operand * i_nibble;
                k3_nibbles[21*n +: 21] <= phasor_sum_operand * q_nibble;
            end
        end
    endgenerate

    // Join the nibble products
    wire [32:0] k1_sum = {{12{k1_nibbles[20]}}, k1_nibbles[20:0]} + {{8{k1_nibbles[41]}}, k1_nibbles[41:21], 4'd0}
                       + {{4{k1_nibbles[62]}}, k1_nibbles[62:42], 8'd0} + {k1_nibbles[83:63], 12'd0};
    wire [32:0] k2_sum = {{12{k2_nibbles[20]}}, k2_nibbles[20:0]} + {{8{k2_nibbles[41]}}, k2_nibbles[41:21], 4'd0}
                       + {{4{k2_nibbles[62]}}, k2_nibbles[62:42], 8'd0} + {k2_nibbles[83:63], 12'd0};
    wire [32:0] k3_sum = {{12{k3_nibbles[20]}}, k3_nibbles[20:0]} + {{8{k3_nibbles[41]}}, k3_nibbles[41:21], 4'd0}
                       + {{4{k3_nibbles[62]}}, k3_nibbles[62:42], 8'd0} + {k3_nibbles[83:63], 12'd0};

    reg [32:0] k1;
    reg [32:0] k2;
    reg [32:0] k3;

    always @(posedge clk) begin
        k1 <= k1_sum;
        k2 <= k2_sum;
        k3 <= k3_sum;
    end

    // Round half up: wI = k1 - k3, wQ = k1 + k2. The low bits of each sum only carry into the rounding.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] sum_i = k1 - k3 + 33'd8192;
    wire [32:0] sum_q = k1 + k2 + 33'd8192;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [18:0] rounded_i = sum_i[32:14];
    wire [18:0] rounded_q = sum_q[32:14];

    // Saturate to 16 bits
    wire overflow_i = rounded_i[18:15] != {4{rounded_i[18]}};
    wire overflow_q = rounded_q[18:15] != {4{rounded_q[18]}};
    wire [15:0] saturated_i = overflow_i ? {rounded_i[18], {15{~rounded_i[18]}}} : rounded_i[15:0];
    wire [15:0] saturated_q = overflow_q ? {rounded_q[18], {15{~rounded_q[18]}}} : rounded_q[15:0];

    reg [31:0] weight_out;

    always @(posedge clk) begin
        weight_out <= {saturated_i, saturated_q};
    end

    assign weight = weight_out;

endmodule
