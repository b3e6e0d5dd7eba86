// Segmented accumulator

module pnce_accumulator #(
    parameter WIDTH = 42
) (
    input  wire             clk,
    input  wire             clear,
    input  wire [WIDTH-1:0] term,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    // Add in three segments
    // Each carry joins the next segment one cycle later, so the sum is final two cycles after the last term.
    reg [13:0]       low;
    reg [13:0]       middle;
    reg [WIDTH-29:0] high;
    reg              carry_low;
    reg              carry_middle;

    wire [14:0] low_sum = {1'b0, low} + {1'b0, term[13:0]} + {14'd0, carry_in};
    wire [14:0] middle_sum = {1'b0, middle} + {1'b0, term[27:14]} + {14'd0, carry_low};

    always @(posedge clk) begin
        if (clear) begin
            low <= 14'd0;
            middle <= 14'd0;
            high <= {(WIDTH - 28){1'b0}};
            carry_low <= 1'b0;
            carry_middle <= 1'b0;
        end else begin
            low <= low_sum[13:0];
            carry_low <= low_sum[14];
            middle <= middle_sum[13:0];
            carry_middle <= middle_sum[14];
            high <= high + term[WIDTH-1:28] + {{(WIDTH - 29){1'b0}}, carry_middle};
        end
    end

    assign sum = {high, middle, low};

endmodule
