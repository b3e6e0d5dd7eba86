// Pipelined multiplier, 19-bit unsigned by 18-bit signed

module pnce_multiplier #(
    parameter TAG_WIDTH = 5
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 in_valid,
    input  wire [TAG_WIDTH-1:0] in_tag,
    input  wire [18:0]          in_a,
    input  wire [17:0]          in_b,

    output wire                 out_valid,
    output wire [TAG_WIDTH-1:0] out_tag,
    output wire [37:0]          out_product
);

    reg [3:0] stage_valid;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[2:0], in_valid};
        end
    end

    // Operand registers
    reg [TAG_WIDTH-1:0] operand_tag;
    reg [18:0]          operand_a;
    reg [17:0]          operand_b;

    always @(posedge clk) begin
        operand_tag <= in_tag;
        operand_a <= in_a;
        operand_b <= in_b;
    end

    // Partial products on three 6-bit slices of b, the top slice signed
    wire [24:0] product_low = operand_a * operand_b[5:0];
    wire [24:0] product_middle = operand_a * operand_b[11:6];
    wire [24:0] product_high = $signed({1'b0, operand_a}) * $signed(operand_b[17:12]);

    reg [TAG_WIDTH-1:0] partial_tag;
    reg [24:0]          partial_low;
    reg [24:0]          partial_middle;
    reg [24:0]          partial_high;

    always @(posedge clk) begin
        partial_tag <= operand_tag;
        partial_low <= product_low;
        partial_middle <= product_middle;
        partial_high <= product_high;
    end

    // Low and middle slices
    reg [TAG_WIDTH-1:0] lower_tag;
    reg [31:0]          lower_sum;
    reg [24:0]          upper_part;

    always @(posedge clk) begin
        lower_tag <= partial_tag;
        lower_sum <= {1'b0, partial_middle, 6'd0} + {7'd0, partial_low};
        upper_part <= partial_high;
    end

    // Final sum
    reg [TAG_WIDTH-1:0] product_tag;
    reg [37:0]          product;

    always @(posedge clk) begin
        product_tag <= lower_tag;
        product <= {upper_part[24], upper_part, 12'd0} + {6'd0, lower_sum};
    end

    assign out_valid = stage_valid[3];
    assign out_tag = product_tag;
    assign out_product = product;

endmodule
