// Cascade edge registers and running sum

module pnce_cascade (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  cfg_position,

    // West edge
    input  wire        casc_w_sum_valid,
    input  wire [3:0]  casc_w_sum_tag,
    input  wire [39:0] casc_w_sum_num,
    input  wire [23:0] casc_w_sum_den,
    input  wire        casc_w_sum_anchor,
    output wire        casc_w_total_valid,
    output wire [3:0]  casc_w_total_tag,
    output wire [39:0] casc_w_total_num,
    output wire [23:0] casc_w_total_den,
    output wire [15:0] casc_w_total_phase,
    output wire        casc_w_total_anchor,

    // East edge
    output wire        casc_e_sum_valid,
    output wire [3:0]  casc_e_sum_tag,
    output wire [39:0] casc_e_sum_num,
    output wire [23:0] casc_e_sum_den,
    output wire        casc_e_sum_anchor,
    input  wire        casc_e_total_valid,
    input  wire [3:0]  casc_e_total_tag,
    input  wire [39:0] casc_e_total_num,
    input  wire [23:0] casc_e_total_den,
    input  wire [15:0] casc_e_total_phase,
    input  wire        casc_e_total_anchor,

    // Solver
    input  wire        loc_valid,
    input  wire [3:0]  loc_tag,
    input  wire [39:0] loc_num,
    input  wire [23:0] loc_den,
    input  wire        loc_anchor,
    input  wire [15:0] theta_prev,
    input  wire        tp_valid,
    output reg         tot_valid,
    output reg  [3:0]  tot_tag,
    output reg  [39:0] tot_num,
    output reg  [23:0] tot_den,
    output reg  [15:0] tot_phase,
    output reg         tot_anchor,
    output reg         tot_timeout,

    // Error events
    output reg         err_west_timeout,
    output reg         err_total_timeout,
    output reg         err_tag_drop
);

    localparam [7:0] WEST_LAST = 8'd159;
    localparam [8:0] TOTAL_LAST = 9'd319;

    // The middle and the east end take the west sum. The east end and a single instance close the chain.
    wire takes_west = ~cfg_position[0];
    wire closes_chain = cfg_position[1];

    // Own sum, next to the adder
    reg [3:0]  own_tag;
    reg [39:0] own_num;
    reg [23:0] own_den;
    reg        own_anchor;

    always @(posedge clk) begin
        if (loc_valid) begin
            own_tag <= loc_tag;
            own_num <= loc_num;
            own_den <= loc_den;
            own_anchor <= loc_anchor;
        end
    end

    // West input register, held until used or replaced
    reg        west_valid;
    reg [3:0]  west_tag;
    reg [39:0] west_num;
    reg [23:0] west_den;
    reg        west_anchor;

    wire west_arrival = casc_w_sum_valid & takes_west;

    // Load the data on any valid pulse, so that the pin only drives the enables. Only west_valid depends
    // on the position.
    always @(posedge clk) begin
        if (casc_w_sum_valid) begin
            west_tag <= casc_w_sum_tag;
            west_num <= casc_w_sum_num;
            west_den <= casc_w_sum_den;
            west_anchor <= casc_w_sum_anchor;
        end
    end

    // Wait for the west sum of the local tag
    reg       up_wait;
    reg       up_alone;
    reg [7:0] up_count;

    wire west_match = west_valid & (west_tag == own_tag);
    wire send_joined = up_wait & west_match;
    wire west_expired = up_wait & ~west_match & (up_count == WEST_LAST);
    wire west_drop = west_valid & ~send_joined & (west_arrival | (up_wait & ~west_match));

    always @(posedge clk) begin
        if (rst) begin
            west_valid <= 1'b0;
        end else if (west_arrival) begin
            west_valid <= 1'b1;
        end else if (send_joined | west_drop) begin
            west_valid <= 1'b0;
        end
    end

    // Copies of up_alone drive the select of the east output register, to keep its fan-out off the add path
    reg [3:0] alone_select;

    always @(posedge clk) begin
        if (rst) begin
            up_wait <= 1'b0;
            up_alone <= 1'b0;
            alone_select <= 4'd0;
        end else if (loc_valid) begin
            up_wait <= takes_west;
            up_alone <= ~takes_west;
            alone_select <= {4{~takes_west}};
        end else begin
            if (send_joined | west_expired) begin
                up_wait <= 1'b0;
            end
            up_alone <= west_expired;
            alone_select <= {4{west_expired}};
        end
    end

    always @(posedge clk) begin
        if (loc_valid) begin
            up_count <= 8'd0;
        end else if (up_wait) begin
            up_count <= up_count + 8'd1;
        end
    end

    // One-cycle add between the west input register and the east output register
    wire send = send_joined | up_alone;

    reg        east_valid;
    reg        east_closing;
    reg [3:0]  east_tag;
    reg [39:0] east_num;
    reg [23:0] east_den;
    reg        east_anchor;

    wire [39:0] joined_num;
    wire [23:0] joined_den;

    pnce_prefix_adder #(
        .WIDTH (40)
    ) u_add_num (
        .a        (west_num),
        .b        (own_num),
        .carry_in (1'b0),
        .sum      (joined_num)
    );

    pnce_prefix_adder #(
        .WIDTH (24)
    ) u_add_den (
        .a        (west_den),
        .b        (own_den),
        .carry_in (1'b0),
        .sum      (joined_den)
    );

    always @(posedge clk) begin
        if (rst) begin
            east_valid <= 1'b0;
            east_closing <= 1'b0;
        end else begin
            east_valid <= send & ~closes_chain;
            east_closing <= send & closes_chain;
        end
    end

    always @(posedge clk) begin
        east_tag <= own_tag;
        east_num[19:0] <= alone_select[0] ? own_num[19:0] : joined_num[19:0];
        east_num[39:20] <= alone_select[1] ? own_num[39:20] : joined_num[39:20];
        east_den <= alone_select[2] ? own_den : joined_den;
        east_anchor <= alone_select[3] ? own_anchor : (west_anchor | own_anchor);
    end

    assign casc_e_sum_valid = east_valid;
    assign casc_e_sum_tag = east_tag;
    assign casc_e_sum_num = east_num;
    assign casc_e_sum_den = east_den;
    assign casc_e_sum_anchor = east_anchor;

    // East input register. At the end of the chain it takes the combined sum as the total.
    reg        total_valid;
    reg [3:0]  total_tag;
    reg [39:0] total_num;
    reg [23:0] total_den;
    reg [15:0] total_phase;
    reg        total_anchor;

    // A middle instance or a west end forwards every total, also while it is in reset, so that its reset
    // never keeps a total from the instances west of it
    always @(posedge clk) begin
        if (closes_chain) begin
            total_valid <= east_closing & ~rst;
        end else begin
            total_valid <= casc_e_total_valid;
        end
    end

    always @(posedge clk) begin
        if (closes_chain) begin
            total_tag <= east_tag;
            total_num <= east_num;
            total_den <= east_den;
            total_anchor <= east_anchor;
            total_phase <= tp_valid ? theta_prev : 16'd0;
        end else begin
            total_tag <= casc_e_total_tag;
            total_num <= casc_e_total_num;
            total_den <= casc_e_total_den;
            total_anchor <= casc_e_total_anchor;
            total_phase <= casc_e_total_phase;
        end
    end

    // Return path to the west neighbour
    reg        return_valid;
    reg [3:0]  return_tag;
    reg [39:0] return_num;
    reg [23:0] return_den;
    reg [15:0] return_phase;
    reg        return_anchor;

    always @(posedge clk) begin
        return_valid <= total_valid;
    end

    always @(posedge clk) begin
        return_tag <= total_tag;
        return_num <= total_num;
        return_den <= total_den;
        return_phase <= total_phase;
        return_anchor <= total_anchor;
    end

    assign casc_w_total_valid = return_valid;
    assign casc_w_total_tag = return_tag;
    assign casc_w_total_num = return_num;
    assign casc_w_total_den = return_den;
    assign casc_w_total_phase = return_phase;
    assign casc_w_total_anchor = return_anchor;

    // Take the total of the waited tag
    reg       total_wait;
    reg [8:0] total_count;

    wire total_match = total_valid & total_wait & (total_tag == own_tag);
    wire total_expired = total_wait & ~total_match & (total_count == TOTAL_LAST);
    wire total_drop = total_valid & ~total_match;

    always @(posedge clk) begin
        if (rst) begin
            total_wait <= 1'b0;
        end else if (loc_valid) begin
            total_wait <= 1'b1;
        end else if (total_match | total_expired) begin
            total_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (loc_valid) begin
            total_count <= 9'd0;
        end else if (total_wait) begin
            total_count <= total_count + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tot_valid <= 1'b0;
            tot_timeout <= 1'b0;
        end else begin
            tot_valid <= total_match;
            tot_timeout <= total_expired;
        end
    end

    always @(posedge clk) begin
        if (total_match) begin
            tot_tag <= total_tag;
            tot_num <= total_num;
            tot_den <= total_den;
            tot_phase <= total_phase;
            tot_anchor <= total_anchor;
        end
    end

    // Report error events. A second drop in the same cycle is reported one cycle later.
    reg drop_pending;

    always @(posedge clk) begin
        if (rst) begin
            err_west_timeout <= 1'b0;
            err_total_timeout <= 1'b0;
            err_tag_drop <= 1'b0;
            drop_pending <= 1'b0;
        end else begin
            err_west_timeout <= west_expired;
            err_total_timeout <= total_expired;
            err_tag_drop <= west_drop | total_drop | drop_pending;
            drop_pending <= (west_drop & total_drop) | (drop_pending & (west_drop | total_drop));
        end
    end

endmodule
