// Symbol control

module pnce_ctrl (
    input  wire         clk,
    input  wire         rst,

    // Configuration
    input  wire [13:0]  cfg_dmrs_mask,
    input  wire [13:0]  cfg_ptrs_mask,
    input  wire [5:0]   cfg_ptrs_offset,
    input  wire         cfg_ptrs_dense,
    input  wire [15:0]  cfg_coef0,
    input  wire [15:0]  cfg_coef1,
    input  wire [15:0]  cfg_coef2,
    input  wire [15:0]  cfg_lambda,
    input  wire [5:0]   cfg_weight_shift,

    // Input side
    input  wire         in_last_taken,
    input  wire         in_sym_start,
    input  wire [3:0]   in_sym_number,
    input  wire         in_sym_end,
    input  wire         in_sym_good,
    input  wire [3:0]   in_sym_tag,
    input  wire         in_stall,
    input  wire         err_framing,
    output wire         in_open_ok,
    output wire [11:0]  in_beat_limit,
    output wire         in_busy,

    // Symbol snapshot to the slices
    output wire         snap_dmrs,
    output wire         snap_ptrs,
    output wire         snap_est_valid,
    output wire [5:0]   snap_ptrs_offset,
    output wire         snap_ptrs_dense,
    output wire [15:0]  snap_coef0,
    output wire [15:0]  snap_coef1,
    output wire [15:0]  snap_coef2,

    // Slices
    input  wire [7:0]   slice_done,
    output wire         corr_take,
    output wire         corr_keep,

    // Solver
    input  wire         sym_ready,
    input  wire         solver_busy,
    output wire         sym_valid,
    output wire [3:0]   sym_tag,
    output wire         sym_good,
    output wire         sym_dmrs,
    output wire         sym_ptrs,
    output wire         sym_est_valid,
    output wire [15:0]  sym_lambda,
    output wire [5:0]   sym_weight_shift,

    // Output side
    input  wire         out_busy,
    input  wire         out_last_pass,
    input  wire [7:0]   out_word,
    input  wire [15:0]  out_beats_left,

    // Cascade errors
    input  wire         err_west_timeout,
    input  wire         err_total_timeout,
    input  wire         err_tag_drop,

    // Root gates
    output wire         gate_solver_en,
    output wire         gate_lanes_en,

    // Status
    output wire [31:0]  stat_stalls,
    output wire [31:0]  stat_symbols,
    output wire [31:0]  stat_errors
);

    localparam IDLE = 3'd0;
    localparam WAIT = 3'd1;
    localparam TAKE = 3'd2;
    localparam HAND = 3'd3;
    localparam SOLVE = 3'd4;

    localparam NO_LIMIT = 12'd3168;
    localparam LAST_LIMIT = 12'd3167;
    localparam PASS_BEATS = 16'd1584;
    localparam TAIL_BEATS = 16'd128;

    // Snapshot the configuration at a symbol's first beat
    reg         snap_dmrs_reg;
    reg         snap_ptrs_reg;
    reg   [5:0] snap_offset_reg;
    reg         snap_dense_reg;
    reg  [15:0] snap_coef0_reg;
    reg  [15:0] snap_coef1_reg;
    reg  [15:0] snap_coef2_reg;
    reg  [15:0] snap_lambda_reg;
    reg   [5:0] snap_shift_reg;

    wire [15:0] dmrs_mask = {2'b00, cfg_dmrs_mask};
    wire [15:0] ptrs_mask = {2'b00, cfg_ptrs_mask};
    wire        start_dmrs = dmrs_mask[in_sym_number];
    wire        start_ptrs = ptrs_mask[in_sym_number] & ~start_dmrs;

    // Decode the symbol's kind into registers first, and take it a cycle after the rest of the snapshot
    // The first beat waits for the reference longer than that, so no beat sees the old kind.
    reg kind_dmrs;
    reg kind_ptrs;
    reg start_seen;

    always @(posedge clk) begin
        if (rst) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= in_sym_start;
        end
        kind_dmrs <= start_dmrs;
        kind_ptrs <= start_ptrs;
    end

    always @(posedge clk) begin
        if (rst) begin
            snap_dmrs_reg <= 1'b0;
            snap_ptrs_reg <= 1'b0;
        end else if (start_seen) begin
            snap_dmrs_reg <= kind_dmrs;
            snap_ptrs_reg <= kind_ptrs;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            snap_offset_reg <= 6'd0;
            snap_dense_reg <= 1'b0;
            snap_coef0_reg <= 16'd0;
            snap_coef1_reg <= 16'd0;
            snap_coef2_reg <= 16'd0;
            snap_lambda_reg <= 16'd0;
            snap_shift_reg <= 6'd0;
        end else if (in_sym_start) begin
            snap_offset_reg <= cfg_ptrs_offset;
            snap_dense_reg <= cfg_ptrs_dense;
            snap_coef0_reg <= cfg_coef0;
            snap_coef1_reg <= cfg_coef1;
            snap_coef2_reg <= cfg_coef2;
            snap_lambda_reg <= cfg_lambda;
            snap_shift_reg <= cfg_weight_shift;
        end
    end

    // Keep est_valid across symbols
    reg est_valid;

    always @(posedge clk) begin
        if (rst) begin
            est_valid <= 1'b0;
        end else if (in_sym_end & snap_dmrs_reg) begin
            if (in_sym_good) begin
                est_valid <= 1'b1;
            end else if (err_framing) begin
                est_valid <= 1'b0;
            end
        end
    end

    // Hand each symbol to the solver a fixed number of cycles after its last beat was taken at the port, so
    // that every kind of symbol gives its local sum in the same cycle. The longest drain ends at least a cycle
    // earlier. It comes when the last beat completes DMRS group 395 and the smoother still has the jobs of
    // groups 394 and 395.
    localparam HAND_CYCLES = 6'd34;

    reg   [5:0] hand_count;

    always @(posedge clk) begin
        if (rst) begin
            hand_count <= HAND_CYCLES;
        end else if (in_last_taken) begin
            hand_count <= 6'd0;
        end else if (hand_count != HAND_CYCLES) begin
            hand_count <= hand_count + 6'd1;
        end
    end

    wire hand_due = hand_count == HAND_CYCLES;

    // The slices hold the correlation in their accumulators, so the next symbol waits until the solver is free
    // again.
    reg   [2:0] state;
    reg   [1:0] settle_count;
    reg   [7:0] done_seen;
    reg         context_good;
    reg   [3:0] context_tag;

    wire all_done = &(done_seen | slice_done);
    wire solver_free = sym_ready & ~solver_busy;

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            settle_count <= 2'd0;
            done_seen <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    done_seen <= 8'd0;
                    if (in_sym_end) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    done_seen <= done_seen | slice_done;
                    if (all_done & solver_free & hand_due) begin
                        state <= TAKE;
                    end
                end
                TAKE: begin
                    state <= HAND;
                end
                HAND: begin
                    state <= SOLVE;
                    settle_count <= 2'd0;
                end
                default: begin
                    if (settle_count != 2'd3) begin
                        settle_count <= settle_count + 2'd1;
                    end else if (solver_free) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            context_good <= 1'b0;
            context_tag <= 4'd0;
        end else if (in_sym_end & (state == IDLE)) begin
            context_good <= in_sym_good;
            context_tag <= in_sym_tag;
        end
    end

    // Present the symbol context until the next hand-over
    reg         sym_valid_reg;
    reg   [3:0] sym_tag_reg;
    reg         sym_good_reg;
    reg         sym_dmrs_reg;
    reg         sym_ptrs_reg;
    reg         sym_est_valid_reg;
    reg  [15:0] sym_lambda_reg;
    reg   [5:0] sym_shift_reg;

    always @(posedge clk) begin
        if (rst) begin
            sym_valid_reg <= 1'b0;
            sym_tag_reg <= 4'd0;
            sym_good_reg <= 1'b0;
            sym_dmrs_reg <= 1'b0;
            sym_ptrs_reg <= 1'b0;
            sym_est_valid_reg <= 1'b0;
            sym_lambda_reg <= 16'd0;
            sym_shift_reg <= 6'd0;
        end else begin
            sym_valid_reg <= state == TAKE;
            if (state == TAKE) begin
                sym_tag_reg <= context_tag;
                sym_good_reg <= context_good;
                sym_dmrs_reg <= snap_dmrs_reg;
                sym_ptrs_reg <= snap_ptrs_reg;
                sym_est_valid_reg <= est_valid;
                sym_lambda_reg <= snap_lambda_reg;
                sym_shift_reg <= snap_shift_reg;
            end
        end
    end

    // Throttle the input
    reg  [1:0] clear_count;
    reg [11:0] limit_reg;

    // Take the throttle's terms into registers first, so that the output side's and the solver's flags
    // end there. The limit then follows the same rules a cycle later, which only holds the input longer.
    wire earlier_pending = (state != IDLE) | ~sym_ready | solver_busy | out_busy;
    wire last_pass_only = out_busy & out_last_pass & (out_beats_left <= PASS_BEATS) & (state == IDLE) & solver_free;
    wire [7:0] word_floor = (out_word == 8'd0) ? 8'd1 : out_word;
    wire last_blocked = (state != IDLE) | ~solver_free | (out_beats_left > TAIL_BEATS);

    reg        pending_seen;
    reg        last_pass_seen;
    reg  [7:0] word_seen;
    reg        blocked_seen;
    reg        dmrs_seen;

    always @(posedge clk) begin
        if (rst) begin
            pending_seen <= 1'b1;
            last_pass_seen <= 1'b0;
            word_seen <= 8'd1;
            blocked_seen <= 1'b1;
            dmrs_seen <= 1'b0;
        end else begin
            pending_seen <= earlier_pending;
            last_pass_seen <= last_pass_only;
            word_seen <= word_floor;
            blocked_seen <= last_blocked;
            dmrs_seen <= snap_dmrs_reg;
        end
    end

    // Lift the DMRS write limit only after three clear cycles, which covers the hand-over from the solver
    // to the output side, and keep the old limit meanwhile.
    wire earlier_clear = clear_count == 2'd3;
    wire [11:0] dmrs_limit = earlier_clear ? NO_LIMIT : last_pass_seen ? {word_seen, 4'd0} : 12'd16;
    wire [11:0] write_limit = dmrs_seen ? dmrs_limit : NO_LIMIT;

    always @(posedge clk) begin
        if (rst) begin
            clear_count <= 2'd0;
            limit_reg <= 12'd16;
        end else begin
            if (pending_seen) begin
                clear_count <= 2'd0;
            end else if (!earlier_clear) begin
                clear_count <= clear_count + 2'd1;
            end
            if (pending_seen | earlier_clear) begin
                limit_reg <= (blocked_seen & (write_limit > LAST_LIMIT)) ? LAST_LIMIT : write_limit;
            end
        end
    end

    // Open the root gates
    reg gate_solver_reg;
    reg gate_lanes_reg;

    always @(posedge clk) begin
        if (rst) begin
            gate_solver_reg <= 1'b1;
            gate_lanes_reg <= 1'b1;
        end else begin
            gate_solver_reg <= solver_busy | (state != IDLE) | sym_valid_reg;
            gate_lanes_reg <= out_busy;
        end
    end

    // Count status events
    reg [31:0] stalls;
    reg [31:0] symbols;
    reg  [7:0] framing_errors;
    reg  [7:0] west_timeouts;
    reg  [7:0] total_timeouts;
    reg  [7:0] tag_drops;

    always @(posedge clk) begin
        if (rst) begin
            stalls <= 32'd0;
            symbols <= 32'd0;
            framing_errors <= 8'd0;
            west_timeouts <= 8'd0;
            total_timeouts <= 8'd0;
            tag_drops <= 8'd0;
        end else begin
            if (in_stall) begin
                stalls <= stalls + 32'd1;
            end
            if (in_sym_end & in_sym_good) begin
                symbols <= symbols + 32'd1;
            end
            if (err_framing & (framing_errors != 8'hff)) begin
                framing_errors <= framing_errors + 8'd1;
            end
            if (err_west_timeout & (west_timeouts != 8'hff)) begin
                west_timeouts <= west_timeouts + 8'd1;
            end
            if (err_total_timeout & (total_timeouts != 8'hff)) begin
                total_timeouts <= total_timeouts + 8'd1;
            end
            if (err_tag_drop & (tag_drops != 8'hff)) begin
                tag_drops <= tag_drops + 8'd1;
            end
        end
    end

    // Outputs
    assign in_open_ok = state == IDLE;
    assign in_beat_limit = limit_reg;
    assign in_busy = (state == WAIT) | (state == TAKE);

    assign snap_dmrs = snap_dmrs_reg;
    assign snap_ptrs = snap_ptrs_reg;
    assign snap_est_valid = est_valid;
    assign snap_ptrs_offset = snap_offset_reg;
    assign snap_ptrs_dense = snap_dense_reg;
    assign snap_coef0 = snap_coef0_reg;
    assign snap_coef1 = snap_coef1_reg;
    assign snap_coef2 = snap_coef2_reg;

    assign corr_take = state == TAKE;
    assign corr_keep = context_good;

    assign sym_valid = sym_valid_reg;
    assign sym_tag = sym_tag_reg;
    assign sym_good = sym_good_reg;
    assign sym_dmrs = sym_dmrs_reg;
    assign sym_ptrs = sym_ptrs_reg;
    assign sym_est_valid = sym_est_valid_reg;
    assign sym_lambda = sym_lambda_reg;
    assign sym_weight_shift = sym_shift_reg;

    assign gate_solver_en = gate_solver_reg;
    assign gate_lanes_en = gate_lanes_reg;

    assign stat_stalls = stalls;
    assign stat_symbols = symbols;
    assign stat_errors = {tag_drops, total_timeouts, west_timeouts, framing_errors};

endmodule
