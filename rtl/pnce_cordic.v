// Pipelined CORDIC for phase and phasor

module pnce_cordic (
    input  wire        clk,
    input  wire        rst,

    // Request, driven from registers
    input  wire        in_valid,
    input  wire        in_rotate,
    input  wire [3:0]  in_index,
    input  wire [44:0] in_x,
    input  wire [44:0] in_y,
    input  wire [15:0] in_phase,

    // Result
    output wire        out_valid,
    output wire        out_rotate,
    output wire [3:0]  out_index,
    output wire [15:0] out_angle,
    output wire [15:0] out_cos,
    output wire [15:0] out_sin
);

    localparam STAGES = 16;
    localparam [24:0] ROTATE_START = 25'd9949;
    localparam [16:0] HALF_TURN = 17'd32768;

    // Angle of each step in 1/65536 of a turn, step 0 in the low bits
    localparam [16*STAGES-1:0] ATAN_TABLE = {
        16'd0,   16'd1,   16'd1,   16'd3,    16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,  16'd163, 16'd326, 16'd651,  16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    genvar i;

    // Magnitudes of the inputs
    wire [44:0] magnitude_x = in_x[44] ? (~in_x + 45'd1) : in_x;
    wire [44:0] magnitude_y = in_y[44] ? (~in_y + 45'd1) : in_y;

    reg        abs_valid;
    reg        abs_rotate;
    reg [3:0]  abs_index;
    reg [44:0] abs_x;
    reg [44:0] abs_y;
    reg [44:0] abs_bits;
    reg [15:0] abs_phase;

    always @(posedge clk) begin
        if (rst) begin
            abs_valid <= 1'b0;
        end else begin
            abs_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        abs_rotate <= in_rotate;
        abs_index <= in_index;
        abs_x <= in_x;
        abs_y <= in_y;
        abs_bits <= magnitude_x | magnitude_y;
        abs_phase <= in_phase;
    end

    // Scale down to 22 bits of magnitude
    reg [4:0] scale_amount;
    integer bit_position;

    always @* begin
        scale_amount = 5'd0;
        for (bit_position = 0; bit_position < 23; bit_position = bit_position + 1) begin
            if (abs_bits[22 + bit_position]) begin
                scale_amount = bit_position[4:0] + 5'd1;
            end
        end
    end

    reg        norm_valid;
    reg        norm_rotate;
    reg        norm_zero;
    reg [3:0]  norm_index;
    reg [44:0] norm_x;
    reg [44:0] norm_y;
    reg [19:0] norm_shift;
    reg [15:0] norm_phase;

    always @(posedge clk) begin
        if (rst) begin
            norm_valid <= 1'b0;
        end else begin
            norm_valid <= abs_valid;
        end
    end

    always @(posedge clk) begin
        norm_rotate <= abs_rotate;
        norm_zero <= ~|abs_bits;
        norm_index <= abs_index;
        norm_x <= abs_x;
        norm_y <= abs_y;
        norm_shift <= {4{scale_amount}};
        norm_phase <= abs_phase;
    end

    // Extend far enough that every shift code stays inside the vector. Each half of each operand has
    // its own copy of the shift code, which would otherwise drive close to a hundred selects.
    wire [54:0] extended_x = {{10{norm_x[44]}}, norm_x};
    wire [54:0] extended_y = {{10{norm_y[44]}}, norm_y};
    wire [42:0] extended_x_upper = extended_x[54:12];
    wire [42:0] extended_y_upper = extended_y[54:12];
    wire [11:0] scaled_x_lower = extended_x[{1'b0, norm_shift[4:0]} +: 12];
    wire [11:0] scaled_x_upper = extended_x_upper[{1'b0, norm_shift[9:5]} +: 12];
    wire [11:0] scaled_y_lower = extended_y[{1'b0, norm_shift[14:10]} +: 12];
    wire [11:0] scaled_y_upper = extended_y_upper[{1'b0, norm_shift[19:15]} +: 12];
    wire [23:0] scaled_x = {scaled_x_upper, scaled_x_lower};
    wire [23:0] scaled_y = {scaled_y_upper, scaled_y_lower};

    reg        shift_valid;
    reg        shift_rotate;
    reg        shift_zero;
    reg [3:0]  shift_index;
    reg [23:0] shift_x;
    reg [23:0] shift_y;
    reg [15:0] shift_phase;

    always @(posedge clk) begin
        if (rst) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= norm_valid;
        end
    end

    always @(posedge clk) begin
        shift_rotate <= norm_rotate;
        shift_zero <= norm_zero;
        shift_index <= norm_index;
        shift_x <= scaled_x;
        shift_y <= scaled_y;
        shift_phase <= norm_phase;
    end

    // Fold into the right half plane, or set up the rotation
    wire [24:0] vector_x = {shift_x[23], shift_x};
    wire [24:0] vector_y = {shift_y[23], shift_y};
    wire        phase_near = shift_phase[15] == shift_phase[14];

    reg [24:0] start_x;
    reg [24:0] start_y;
    reg [16:0] start_z;

    always @* begin
        if (shift_rotate) begin
            start_y = 25'd0;
            if (phase_near) begin
                start_x = ROTATE_START;
                start_z = {shift_phase[15], shift_phase};
            end else begin
                start_x = ~ROTATE_START + 25'd1;
                start_z = {~shift_phase[15], ~shift_phase[15], shift_phase[14:0]};
            end
        end else if (shift_x[23]) begin
            start_x = ~vector_x + 25'd1;
            start_y = ~vector_y + 25'd1;
            start_z = HALF_TURN;
        end else begin
            start_x = vector_x;
            start_y = vector_y;
            start_z = 17'd0;
        end
    end

    wire [STAGES:0]      chain_valid;
    wire [STAGES:0]      chain_rotate;
    wire [5*STAGES-1:0]  chain_turn;
    wire [STAGES:0]      chain_zero;
    wire [4*STAGES+3:0]  chain_index;
    wire [25*STAGES+24:0] chain_x;
    wire [25*STAGES+24:0] chain_y;
    wire [17*STAGES+16:0] chain_z;

    reg        prep_valid;
    reg        prep_rotate;
    reg [4:0]  prep_turn;
    reg        prep_zero;
    reg [3:0]  prep_index;
    reg [24:0] prep_x;
    reg [24:0] prep_y;
    reg [16:0] prep_z;

    always @(posedge clk) begin
        if (rst) begin
            prep_valid <= 1'b0;
        end else begin
            prep_valid <= shift_valid;
        end
    end

    always @(posedge clk) begin
        prep_rotate <= shift_rotate;
        prep_turn <= {5{shift_rotate ? ~start_z[16] : start_y[24]}};
        prep_zero <= shift_zero;
        prep_index <= shift_index;
        prep_x <= start_x;
        prep_y <= start_y;
        prep_z <= start_z;
    end

    assign chain_valid[0] = prep_valid;
    assign chain_rotate[0] = prep_rotate;
    assign chain_turn[4:0] = prep_turn;
    assign chain_zero[0] = prep_zero;
    assign chain_index[3:0] = prep_index;
    assign chain_x[24:0] = prep_x;
    assign chain_y[24:0] = prep_y;
    assign chain_z[16:0] = prep_z;

    // One micro-rotation per stage
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : g_stage
            wire [24:0] x = chain_x[25*i +: 25];
            wire [24:0] y = chain_y[25*i +: 25];
            wire [16:0] z = chain_z[17*i +: 17];
            wire [16:0] angle = {1'b0, ATAN_TABLE[16*i +: 16]};
            wire [24:0] x_step = $signed(x) >>> i;
            wire [24:0] y_step = $signed(y) >>> i;

            // Turn counterclockwise while the residual angle is positive or y is below the axis.
            // The direction of each stage is registered by the stage before, to keep the mode select
            // off the adders. Five copies of it (x low and high, y low and high, z) split its fan-out.
            wire [4:0]  counterclockwise = chain_turn[5*i +: 5];
            wire        subtract_x = counterclockwise[0];
            wire        subtract_y = ~counterclockwise[2];
            wire        subtract_z = counterclockwise[4];
            wire [24:0] invert_x = {{12{counterclockwise[1]}}, {13{counterclockwise[0]}}};
            wire [24:0] invert_y = ~{{12{counterclockwise[3]}}, {13{counterclockwise[2]}}};
            wire [24:0] next_x = x + (y_step ^ invert_x) + {24'd0, subtract_x};
            wire [24:0] next_y = y + (x_step ^ invert_y) + {24'd0, subtract_y};
            wire [16:0] next_z = z + (angle ^ {17{subtract_z}}) + {16'd0, subtract_z};

            reg        stage_valid;
            reg        stage_rotate;
            reg        stage_zero;
            reg [3:0]  stage_index;
            reg [24:0] stage_x;
            reg [24:0] stage_y;
            reg [16:0] stage_z;

            always @(posedge clk) begin
                if (rst) begin
                    stage_valid <= 1'b0;
                end else begin
                    stage_valid <= chain_valid[i];
                end
            end

            always @(posedge clk) begin
                stage_rotate <= chain_rotate[i];
                stage_zero <= chain_zero[i];
                stage_index <= chain_index[4*i +: 4];
                stage_x <= next_x;
                stage_y <= next_y;
                stage_z <= next_z;
            end

            assign chain_valid[i+1] = stage_valid;
            assign chain_rotate[i+1] = stage_rotate;
            assign chain_zero[i+1] = stage_zero;
            assign chain_index[4*(i+1) +: 4] = stage_index;
            assign chain_x[25*(i+1) +: 25] = stage_x;
            assign chain_y[25*(i+1) +: 25] = stage_y;
            assign chain_z[17*(i+1) +: 17] = stage_z;

            if (i < STAGES - 1) begin : g_turn
                reg [4:0] stage_turn;

                always @(posedge clk) begin
                    stage_turn <= {5{chain_rotate[i] ? ~next_z[16] : next_y[24]}};
                end

                assign chain_turn[5*(i+1) +: 5] = stage_turn;
            end
        end
    endgenerate

    // Results
    // The top bits of the last stage are left unused on purpose, because only vectoring needs the width.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] final_x = chain_x[25*STAGES +: 25];
    wire [24:0] final_y = chain_y[25*STAGES +: 25];
    wire [16:0] final_z = chain_z[17*STAGES +: 17];
    /* verilator lint_on UNUSEDSIGNAL */

    assign out_valid = chain_valid[STAGES];
    assign out_rotate = chain_rotate[STAGES];
    assign out_index = chain_index[4*STAGES +: 4];
    assign out_angle = chain_zero[STAGES] ? 16'd0 : final_z[15:0];
    assign out_cos = final_x[15:0];
    assign out_sin = final_y[15:0];

endmodule
