// Weight stream output

module pnce_axis_out #(
    parameter LANES = 8,
    parameter PASSES = (8 + LANES - 1) / LANES
) (
    input  wire                clk,
    input  wire                rst,

    // Phasor set from the solver
    input  wire                ph_valid,
    output wire                ph_ready,
    input  wire [3:0]          ph_tag,
    input  wire                ph_emit,
    input  wire                ph_zero,

    // Lane control
    output wire                lane_start,
    output wire                lane_zero,
    output wire                lane_advance,
    input  wire [LANES-1:0]    lane_ready,
    input  wire [LANES*32-1:0] lane_weight,

    // Weight stream
    output wire [255:0]        m_axis_tdata,
    output wire                m_axis_tvalid,
    input  wire                m_axis_tready,
    output wire                m_axis_tlast,
    output wire [3:0]          m_axis_tuser,
    output wire [31:0]         m_axis_tkeep,

    // Throttle status
    output wire                out_busy,
    output wire                out_last_pass,
    output wire [7:0]          out_word,
    output wire [15:0]         out_beats_left
);

    localparam LAST_BEAT = 11'd1583;
    localparam [31:0] LAST_PASS_WIDE = PASSES - 1;
    localparam [31:0] SYMBOL_BEATS_WIDE = PASSES * 1584;
    localparam [1:0] LAST_PASS = LAST_PASS_WIDE[1:0];
    localparam [15:0] SYMBOL_BEATS = SYMBOL_BEATS_WIDE[15:0];
    localparam CREDITS = 3'd6;

    localparam IDLE = 2'd0;
    localparam WAKE = 2'd1;
    localparam RUN = 2'd2;

    reg  [1:0] state;
    reg  [1:0] wake_count;
    reg        ph_ready_reg;
    reg        start_reg;
    reg        zero_reg;
    reg  [3:0] tag_reg;
    reg  [1:0] pass;
    reg [10:0] beat;
    reg  [2:0] credits;
    reg        out_valid;

    wire pop = m_axis_tvalid & m_axis_tready;
    wire issue = (state == RUN) & ~start_reg & ((credits != 3'd0) | pop) & (&lane_ready);
    wire pass_last = pass == LAST_PASS;
    wire beat_last = beat == LAST_BEAT;
    wire accept = (state == WAKE) & (wake_count == 2'd0);

    // Sequence the passes of a symbol
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            wake_count <= 2'd0;
            ph_ready_reg <= 1'b0;
            start_reg <= 1'b0;
        end else begin
            ph_ready_reg <= 1'b0;
            start_reg <= 1'b0;
            case (state)
                IDLE: begin
                    if (ph_valid & ~ph_ready_reg) begin
                        if (ph_emit) begin
                            state <= WAKE;
                            wake_count <= 2'd1;
                        end else begin
                            ph_ready_reg <= 1'b1;
                        end
                    end
                end
                // The lanes' root gate opens on out_busy, so the start waits here for its enable
                WAKE: begin
                    if (accept) begin
                        state <= RUN;
                        ph_ready_reg <= 1'b1;
                        start_reg <= 1'b1;
                    end else begin
                        wake_count <= wake_count - 2'd1;
                    end
                end
                default: begin
                    if (issue & beat_last & pass_last) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Take the symbol's sideband with the phasors
    always @(posedge clk) begin
        if (accept) begin
            zero_reg <= ph_zero;
            tag_reg <= ph_tag;
        end
    end

    assign ph_ready = ph_ready_reg;
    assign lane_start = start_reg;
    assign lane_zero = zero_reg;
    assign lane_advance = meta_valid[0];

    // Count issued beats and passes
    always @(posedge clk) begin
        if (rst | accept) begin
            pass <= 2'd0;
            beat <= 11'd0;
        end else if (issue) begin
            if (beat_last) begin
                beat <= 11'd0;
                pass <= pass + 2'd1;
            end else begin
                beat <= beat + 11'd1;
            end
        end
    end

    // Lanes with a subarray in this pass
    wire [7:0] pass_keep;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_keep
            assign pass_keep[j] = (j < LANES) && ((pass * LANES + j) < 8);
        end
    endgenerate

    // Issue to the lanes through a register, then follow their pipeline
    reg  [4:0] meta_valid;
    reg  [4:0] meta_last;
    reg [39:0] meta_keep;
    reg [19:0] meta_user;

    always @(posedge clk) begin
        if (rst) begin
            meta_valid <= 5'd0;
        end else begin
            meta_valid <= {meta_valid[3:0], issue};
        end
    end

    always @(posedge clk) begin
        meta_last <= {meta_last[3:0], beat_last & pass_last};
        meta_keep <= {meta_keep[31:0], pass_keep};
        meta_user <= {meta_user[15:0], tag_reg};
    end

    wire [255:0] beat_data;

    generate
        if (LANES < 8) begin : g_pad
            assign beat_data = {{(256 - LANES * 32){1'b0}}, lane_weight};
        end else begin : g_full
            assign beat_data = lane_weight;
        end
    endgenerate

    wire         in_valid = meta_valid[4];
    wire [268:0] in_entry = {meta_last[4], meta_user[19:16], meta_keep[39:32], beat_data};

    // Buffer beats behind the output register
    reg [268:0] fifo_0;
    reg [268:0] fifo_1;
    reg [268:0] fifo_2;
    reg [268:0] fifo_3;
    reg [268:0] fifo_4;
    reg   [2:0] fifo_count;
    reg   [2:0] fifo_read;
    reg   [2:0] fifo_write;
    reg [268:0] fifo_head;

    wire out_load = ~out_valid | m_axis_tready;
    wire fifo_empty = fifo_count == 3'd0;
    wire fifo_pop = out_load & ~fifo_empty;
    wire fifo_push = in_valid & ~(out_load & fifo_empty);

    always @(*) begin
        case (fifo_read)
            3'd0:    fifo_head = fifo_0;
            3'd1:    fifo_head = fifo_1;
            3'd2:    fifo_head = fifo_2;
            3'd3:    fifo_head = fifo_3;
            default: fifo_head = fifo_4;
        endcase
    end

    always @(posedge clk) begin
        if (fifo_push & (fifo_write == 3'd0)) begin
            fifo_0 <= in_entry;
        end
        if (fifo_push & (fifo_write == 3'd1)) begin
            fifo_1 <= in_entry;
        end
        if (fifo_push & (fifo_write == 3'd2)) begin
            fifo_2 <= in_entry;
        end
        if (fifo_push & (fifo_write == 3'd3)) begin
            fifo_3 <= in_entry;
        end
        if (fifo_push & (fifo_write == 3'd4)) begin
            fifo_4 <= in_entry;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_count <= 3'd0;
            fifo_read <= 3'd0;
            fifo_write <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_write <= (fifo_write == 3'd4) ? 3'd0 : fifo_write + 3'd1;
            end
            if (fifo_pop) begin
                fifo_read <= (fifo_read == 3'd4) ? 3'd0 : fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    // Register the stream at the pins
    wire [268:0] out_next = fifo_empty ? in_entry : fifo_head;
    wire         out_fill = out_load & (in_valid | ~fifo_empty);

    reg [255:0] out_data;
    reg         out_last;
    reg   [3:0] out_user;
    reg  [31:0] out_keep;

    always @(posedge clk) begin
        if (out_fill) begin
            out_data <= out_next[255:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_user <= 4'd0;
            out_keep <= 32'd0;
        end else if (out_load) begin
            out_valid <= in_valid | ~fifo_empty;
            if (out_fill) begin
                out_last <= out_next[268];
                out_user <= out_next[267:264];
                out_keep <= {{4{out_next[263]}}, {4{out_next[262]}}, {4{out_next[261]}}, {4{out_next[260]}},
                             {4{out_next[259]}}, {4{out_next[258]}}, {4{out_next[257]}}, {4{out_next[256]}}};
            end
        end
    end

    // The reset synchroniser asserts at once, so no beat leaves while reset is active
    assign m_axis_tvalid = out_valid & ~rst;
    assign m_axis_tdata = out_data;
    assign m_axis_tlast = out_last;
    assign m_axis_tuser = out_user;
    assign m_axis_tkeep = out_keep;

    // Hand out one credit per free place behind the lanes
    always @(posedge clk) begin
        if (rst) begin
            credits <= CREDITS;
        end else begin
            credits <= credits - {2'd0, issue} + {2'd0, pop};
        end
    end

    // Report progress to the throttle
    reg [15:0] beats_left;

    always @(posedge clk) begin
        if (rst) begin
            beats_left <= 16'd0;
        end else if (accept) begin
            beats_left <= beats_left + SYMBOL_BEATS - {15'd0, pop};
        end else begin
            beats_left <= beats_left - {15'd0, pop};
        end
    end

    wire pending = (state == WAKE) | ((state == IDLE) & ph_valid & ph_emit & ~ph_ready_reg);

    assign out_busy = pending | (state == RUN) | (|meta_valid) | out_valid | ~fifo_empty;
    assign out_last_pass = (state == RUN) ? pass_last : (pending ? (PASSES == 1) : 1'b1);
    assign out_word = (state == RUN) ? beat[10:3] : (pending ? 8'd0 : 8'd198);
    assign out_beats_left = beats_left;

endmodule
