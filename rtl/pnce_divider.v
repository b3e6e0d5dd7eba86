// Sequential non-restoring divider

module pnce_divider #(
    parameter DIVIDEND_WIDTH = 48,
    parameter DIVISOR_WIDTH = 33,
    parameter QUOTIENT_WIDTH = 18
) (
    input  wire                      clk,
    input  wire                      rst,

    input  wire                      start,
    input  wire [DIVIDEND_WIDTH-1:0] dividend,
    input  wire [DIVISOR_WIDTH-1:0]  divisor,

    output reg                       done,
    output wire [QUOTIENT_WIDTH-1:0] quotient
);

    // The quotient is exact below 2^(QUOTIENT_WIDTH-1). Its top bit is set for any larger quotient,
    // and the lower bits are then meaningless. DIVIDEND_WIDTH - QUOTIENT_WIDTH must not exceed DIVISOR_WIDTH.
    localparam REMAINDER_WIDTH = DIVISOR_WIDTH + 1;
    localparam UPPER_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
    localparam [4:0] STEPS = QUOTIENT_WIDTH;

    reg [REMAINDER_WIDTH-1:0] remainder;
    reg [QUOTIENT_WIDTH-1:0]  bits;
    reg [DIVISOR_WIDTH-1:0]   divisor_held;
    reg [4:0]                 steps_left;
    reg                       active;

    // Subtract while the partial remainder is positive, add back otherwise
    wire [REMAINDER_WIDTH:0] shifted = {remainder, bits[QUOTIENT_WIDTH-1]};
    wire [REMAINDER_WIDTH:0] operand = {2'b00, divisor_held};
    wire [REMAINDER_WIDTH:0] trial = remainder[REMAINDER_WIDTH-1] ? shifted + operand : shifted - operand;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= active & (steps_left == 5'd1);
            if (start) begin
                active <= 1'b1;
            end else if (steps_left == 5'd1) begin
                active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            remainder <= {{(REMAINDER_WIDTH-UPPER_WIDTH){1'b0}}, dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]};
            bits <= dividend[QUOTIENT_WIDTH-1:0];
            divisor_held <= divisor;
            steps_left <= STEPS;
        end else if (active) begin
            remainder <= trial[REMAINDER_WIDTH-1:0];
            bits <= {bits[QUOTIENT_WIDTH-2:0], ~trial[REMAINDER_WIDTH-1]};
            steps_left <= steps_left - 5'd1;
        end
    end

    assign quotient = bits;

endmodule
