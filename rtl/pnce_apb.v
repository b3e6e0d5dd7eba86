// APB register file and clock crossing

module pnce_apb (
    input  wire        pclk,
    input  wire        presetn_sync_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    // Byte lanes below the word and data bits above the widest register are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        clk,
    input  wire        rst_sync_n,
    output reg         cfg_enable,
    output reg  [1:0]  cfg_position,
    output reg  [13:0] cfg_dmrs_mask,
    output reg  [13:0] cfg_ptrs_mask,
    output reg  [5:0]  cfg_ptrs_offset,
    output reg         cfg_ptrs_dense,
    output reg  [15:0] cfg_scrambling_id,
    output reg  [15:0] cfg_coef0,
    output reg  [15:0] cfg_coef1,
    output reg  [15:0] cfg_coef2,
    output reg  [15:0] cfg_lambda,
    output reg  [5:0]  cfg_weight_shift,
    output reg         cfg_start,
    output reg         cfg_update,
    input  wire [31:0] stat_stalls,
    input  wire [31:0] stat_symbols,
    input  wire [31:0] stat_errors
);

    localparam [31:0] ID_VALUE = 32'h504E4345;

    localparam [9:0] WORD_ID            = 10'd0;
    localparam [9:0] WORD_CTRL          = 10'd1;
    localparam [9:0] WORD_DMRS_MASK     = 10'd2;
    localparam [9:0] WORD_PTRS_MASK     = 10'd3;
    localparam [9:0] WORD_PTRS_CFG      = 10'd4;
    localparam [9:0] WORD_SCRAMBLING_ID = 10'd5;
    localparam [9:0] WORD_SMOOTH_C0     = 10'd6;
    localparam [9:0] WORD_SMOOTH_C1     = 10'd7;
    localparam [9:0] WORD_SMOOTH_C2     = 10'd8;
    localparam [9:0] WORD_LAMBDA        = 10'd9;
    localparam [9:0] WORD_WEIGHT_SHIFT  = 10'd10;
    localparam [9:0] WORD_STALLS        = 10'd12;
    localparam [9:0] WORD_SYMBOLS       = 10'd13;
    localparam [9:0] WORD_ERRORS        = 10'd14;

    // Crossing registers
    reg        cfg_req;
    reg        cfg_ack;
    reg        stat_req;
    reg        stat_ack;
    reg [95:0] stat_hold;

    // pclk side
    wire apb_reset = ~presetn_sync_n;

    // Synchronise the clk side state
    wire clk_up_p;
    wire cfg_ack_p;
    wire stat_req_p;

    pnce_sync u_sync_clk_up (
        .clk(pclk),
        .d  (rst_sync_n),
        .q  (clk_up_p)
    );

    pnce_sync u_sync_cfg_ack (
        .clk(pclk),
        .d  (cfg_ack),
        .q  (cfg_ack_p)
    );

    pnce_sync u_sync_stat_req (
        .clk(pclk),
        .d  (stat_req),
        .q  (stat_req_p)
    );

    // Decode the access
    wire [9:0] word = apb_paddr[11:2];
    wire access = apb_psel & apb_penable;
    wire hit_rw = (word >= WORD_CTRL) & (word <= WORD_WEIGHT_SHIFT);
    wire hit_status = (word >= WORD_STALLS) & (word <= WORD_ERRORS);
    wire hit_ro = (word == WORD_ID) | hit_status;

    // Configuration registers
    reg        reg_enable;
    reg [1:0]  reg_position;
    reg [13:0] reg_dmrs_mask;
    reg [13:0] reg_ptrs_mask;
    reg [5:0]  reg_ptrs_offset;
    reg        reg_ptrs_dense;
    reg [15:0] reg_scrambling_id;
    reg [15:0] reg_coef0;
    reg [15:0] reg_coef1;
    reg [15:0] reg_coef2;
    reg [15:0] reg_lambda;
    reg [5:0]  reg_weight_shift;
    reg        reg_start;

    // Transfer state
    reg cfg_inflight;
    reg cfg_pending;
    reg cfg_match_d;
    reg write_launched;
    reg apb_reset_d;

    wire cfg_match = (cfg_ack_p == cfg_req);
    wire cfg_idle = ~cfg_pending & ~cfg_inflight;
    wire write_launch = access & apb_pwrite & hit_rw & ~write_launched & cfg_idle & clk_up_p & presetn_sync_n;
    wire resend_launch = cfg_pending & ~cfg_inflight & cfg_match & clk_up_p & presetn_sync_n;

    // A returned acknowledge counts only if the clk side is still seen out of reset one cycle later. A clk
    // reset makes the acknowledge follow the request, and its synchroniser may resolve one cycle ahead of
    // the reset's own.
    wire cfg_done = cfg_inflight & cfg_match & cfg_match_d & clk_up_p;

    assign apb_pready = presetn_sync_n & cfg_idle & ~(apb_pwrite & hit_rw & ~write_launched);
    assign apb_pslverr = access & apb_pready & (apb_pwrite ? ~hit_rw : ~(hit_rw | hit_ro));

    // Update the configuration registers
    always @(posedge pclk) begin
        if (apb_reset) begin
            reg_enable <= 1'b0;
            reg_position <= 2'd0;
            reg_dmrs_mask <= 14'h0004;
            reg_ptrs_mask <= 14'h0000;
            reg_ptrs_offset <= 6'd0;
            reg_ptrs_dense <= 1'b0;
            reg_scrambling_id <= 16'h0000;
            reg_coef0 <= 16'h0000;
            reg_coef1 <= 16'h4000;
            reg_coef2 <= 16'h0000;
            reg_lambda <= 16'h0100;
            reg_weight_shift <= 6'd0;
            reg_start <= 1'b0;
        end else if (write_launch) begin
            reg_start <= (word == WORD_CTRL) & apb_pwdata[0] & ~reg_enable;
            case (word)
                WORD_CTRL: begin
                    reg_enable <= apb_pwdata[0];
                    reg_position <= apb_pwdata[2:1];
                end
                WORD_DMRS_MASK: reg_dmrs_mask <= apb_pwdata[13:0];
                WORD_PTRS_MASK: reg_ptrs_mask <= apb_pwdata[13:0];
                WORD_PTRS_CFG: begin
                    reg_ptrs_offset <= apb_pwdata[5:0];
                    reg_ptrs_dense <= apb_pwdata[8];
                end
                WORD_SCRAMBLING_ID: reg_scrambling_id <= apb_pwdata[15:0];
                WORD_SMOOTH_C0: reg_coef0 <= apb_pwdata[15:0];
                WORD_SMOOTH_C1: reg_coef1 <= apb_pwdata[15:0];
                WORD_SMOOTH_C2: reg_coef2 <= apb_pwdata[15:0];
                WORD_LAMBDA: reg_lambda <= apb_pwdata[15:0];
                default: reg_weight_shift <= apb_pwdata[5:0];
            endcase
        end else if (resend_launch) begin
            reg_start <= 1'b0;
        end
    end

    // Track the configuration transfer
    always @(posedge pclk) begin
        apb_reset_d <= apb_reset;
        if (apb_reset) begin
            cfg_pending <= 1'b1;
            cfg_inflight <= 1'b0;
            cfg_match_d <= 1'b0;
            write_launched <= 1'b0;
        end else begin
            cfg_match_d <= cfg_match;
            if (!clk_up_p) begin
                cfg_pending <= 1'b1;
                cfg_inflight <= 1'b0;
            end else if (write_launch | resend_launch) begin
                cfg_pending <= 1'b0;
                cfg_inflight <= 1'b1;
            end else if (cfg_done) begin
                cfg_inflight <= 1'b0;
            end
            if (write_launch) begin
                write_launched <= 1'b1;
            end else if (!access | apb_pready) begin
                write_launched <= 1'b0;
            end
        end
    end

    // Toggle the request
    // The request returns to 0 only when both sides are in reset, and only from the second cycle of
    // presetn, so that the clk side has stopped taking transfers before it can see the change.
    always @(posedge pclk) begin
        if (apb_reset & apb_reset_d & ~clk_up_p) begin
            cfg_req <= 1'b0;
        end else if (write_launch | resend_launch) begin
            cfg_req <= ~cfg_req;
        end
    end

    // Take the status words
    reg [31:0] status_stalls;
    reg [31:0] status_symbols;
    reg [31:0] status_errors;

    wire stat_take = (stat_req_p != stat_ack);

    always @(posedge pclk) begin
        stat_ack <= stat_req_p;
    end

    always @(posedge pclk) begin
        if (apb_reset) begin
            status_stalls <= 32'd0;
            status_symbols <= 32'd0;
            status_errors <= 32'd0;
        end else if (stat_take) begin
            status_stalls <= stat_hold[31:0];
            status_symbols <= stat_hold[63:32];
            status_errors <= stat_hold[95:64];
        end
    end

    // Read back
    always @(*) begin
        case (word)
            WORD_ID:            apb_prdata = ID_VALUE;
            WORD_CTRL:          apb_prdata = {29'd0, reg_position, reg_enable};
            WORD_DMRS_MASK:     apb_prdata = {18'd0, reg_dmrs_mask};
            WORD_PTRS_MASK:     apb_prdata = {18'd0, reg_ptrs_mask};
            WORD_PTRS_CFG:      apb_prdata = {23'd0, reg_ptrs_dense, 2'd0, reg_ptrs_offset};
            WORD_SCRAMBLING_ID: apb_prdata = {16'd0, reg_scrambling_id};
            WORD_SMOOTH_C0:     apb_prdata = {16'd0, reg_coef0};
            WORD_SMOOTH_C1:     apb_prdata = {16'd0, reg_coef1};
            WORD_SMOOTH_C2:     apb_prdata = {16'd0, reg_coef2};
            WORD_LAMBDA:        apb_prdata = {16'd0, reg_lambda};
            WORD_WEIGHT_SHIFT:  apb_prdata = {26'd0, reg_weight_shift};
            WORD_STALLS:        apb_prdata = status_stalls;
            WORD_SYMBOLS:       apb_prdata = status_symbols;
            WORD_ERRORS:        apb_prdata = status_errors;
            default:            apb_prdata = 32'd0;
        endcase
    end

    // clk side
    wire clk_reset = ~rst_sync_n;

    // Synchronise the pclk side state
    wire apb_up_c;
    wire cfg_req_c;
    wire stat_ack_c;

    pnce_sync u_sync_apb_up (
        .clk(clk),
        .d  (presetn_sync_n),
        .q  (apb_up_c)
    );

    pnce_sync u_sync_cfg_req (
        .clk(clk),
        .d  (cfg_req),
        .q  (cfg_req_c)
    );

    pnce_sync u_sync_stat_ack (
        .clk(clk),
        .d  (stat_ack),
        .q  (stat_ack_c)
    );

    // Take the configuration
    // The acknowledge follows the request in every cycle. A request seen while either side is in reset is
    // acknowledged without being taken, which realigns the toggles.
    wire cfg_link_down = clk_reset | ~apb_up_c;
    wire cfg_take = (cfg_req_c != cfg_ack);

    always @(posedge clk) begin
        cfg_ack <= cfg_req_c;
    end

    always @(posedge clk) begin
        if (cfg_link_down) begin
            cfg_enable <= 1'b0;
            cfg_position <= 2'd0;
            cfg_dmrs_mask <= 14'h0004;
            cfg_ptrs_mask <= 14'h0000;
            cfg_ptrs_offset <= 6'd0;
            cfg_ptrs_dense <= 1'b0;
            cfg_scrambling_id <= 16'h0000;
            cfg_coef0 <= 16'h0000;
            cfg_coef1 <= 16'h4000;
            cfg_coef2 <= 16'h0000;
            cfg_lambda <= 16'h0100;
            cfg_weight_shift <= 6'd0;
        end else if (cfg_take) begin
            cfg_enable <= reg_enable;
            cfg_position <= reg_position;
            cfg_dmrs_mask <= reg_dmrs_mask;
            cfg_ptrs_mask <= reg_ptrs_mask;
            cfg_ptrs_offset <= reg_ptrs_offset;
            cfg_ptrs_dense <= reg_ptrs_dense;
            cfg_scrambling_id <= reg_scrambling_id;
            cfg_coef0 <= reg_coef0;
            cfg_coef1 <= reg_coef1;
            cfg_coef2 <= reg_coef2;
            cfg_lambda <= reg_lambda;
            cfg_weight_shift <= reg_weight_shift;
        end
    end

    always @(posedge clk) begin
        if (cfg_link_down) begin
            cfg_update <= 1'b0;
            cfg_start <= 1'b0;
        end else begin
            cfg_update <= cfg_take;
            cfg_start <= cfg_take & reg_start;
        end
    end

    // Send the status words
    reg clk_reset_d;

    wire stat_send = rst_sync_n & apb_up_c & (stat_ack_c == stat_req);

    always @(posedge clk) begin
        clk_reset_d <= clk_reset;
        if (clk_reset & clk_reset_d & ~apb_up_c) begin
            stat_req <= 1'b0;
        end else if (stat_send) begin
            stat_req <= ~stat_req;
        end
    end

    always @(posedge clk) begin
        if (stat_send) begin
            stat_hold <= {stat_errors, stat_symbols, stat_stalls};
        end
    end

endmodule
