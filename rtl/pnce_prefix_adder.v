// Kogge-Stone prefix adder

module pnce_prefix_adder #(
    parameter WIDTH = 40
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < width; span = span * 2) begin
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    genvar level;
    genvar i;

    wire [WIDTH-1:0] half_sum = a ^ b;

    // Keep the nets of every level, so that synthesis maps the prefix tree as written instead of folding
    // it into a carry chain. The carry out, the last level's propagate and the propagate of groups that
    // reach bit 0 stay unread.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) wire [WIDTH*(LEVELS+1)-1:0] generate_all;
    (* keep *) wire [WIDTH*LEVELS-1:0]     propagate_all;

    // Fold the carry in at bit 0
    assign generate_all[0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    assign propagate_all[WIDTH-1:0] = half_sum;

    generate
        if (WIDTH > 1) begin : g_bits
            assign generate_all[WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << level;

            wire [WIDTH-1:0] generate_in = generate_all[WIDTH*level +: WIDTH];
            wire [WIDTH-1:0] propagate_in = propagate_all[WIDTH*level +: WIDTH];

            for (i = 0; i < WIDTH; i = i + 1) begin : g_node
                if (i >= SPAN) begin : g_merge
                    assign generate_all[WIDTH*(level+1) + i] = generate_in[i] | (propagate_in[i] & generate_in[i-SPAN]);
                end else begin : g_pass
                    assign generate_all[WIDTH*(level+1) + i] = generate_in[i];
                end

                if (level < LEVELS - 1) begin : g_next
                    if (i >= SPAN) begin : g_merge
                        assign propagate_all[WIDTH*(level+1) + i] = propagate_in[i] & propagate_in[i-SPAN];
                    end else begin : g_pass
                        assign propagate_all[WIDTH*(level+1) + i] = propagate_in[i];
                    end
                end
            end
        end
    endgenerate
    /* verilator lint_on UNUSEDSIGNAL */

    // Carries into each bit
    wire [WIDTH-1:0] carry = {generate_all[WIDTH*LEVELS +: WIDTH-1], carry_in};

    assign sum = half_sum ^ carry;

endmodule
