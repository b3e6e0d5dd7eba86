// Weight stream output

module pnce_axis_out #(
    parameter LANES = 8,
    parameter PASSES = (8 + LANES - 1) / LANES
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_enable,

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
    localparam DEPTH = 6;
    localparam DATA_WIDTH = LANES * 32;
    localparam WIDTH = DATA_WIDTH + LANES + 5;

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
    reg  [4:0] meta_valid;
    wire       fill;
    integer    k;

    wire issue = (state == RUN) & ~start_reg & (credits != 3'd0) & (&lane_ready);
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
    wire [LANES-1:0] pass_keep;

    genvar j;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_keep
            assign pass_keep[j] = (pass * LANES + j) < 8;
        end
    endgenerate

    // Issue to the lanes through a register, then follow their pipeline
    reg          [4:0] meta_last;
    reg  [5*LANES-1:0] meta_keep;
    reg         [19:0] meta_user;

    always @(posedge clk) begin
        if (rst) begin
            meta_valid <= 5'd0;
        end else begin
            meta_valid <= {meta_valid[3:0], issue};
        end
    end

    // Clock the metadata only while a beat is on its way, so that the output side draws no clock power in idle
    wire meta_clk;

    pnce_clock_gate u_meta_gate (
        .clk        (clk),
        .enable     (issue | (|meta_valid[3:0])),
        .test_enable(test_enable),
        .gclk       (meta_clk)
    );

    always @(posedge meta_clk) begin
        meta_last <= {meta_last[3:0], beat_last & pass_last};
        meta_keep <= {meta_keep[4*LANES-1:0], pass_keep};
        meta_user <= {meta_user[15:0], tag_reg};
    end

    wire             in_valid = meta_valid[4];
    wire [WIDTH-1:0] in_entry = {meta_last[4], meta_user[19:16], meta_keep[5*LANES-1:4*LANES], lane_weight};

    // Queue beats in a shift register, so that its head is a fixed register
    reg [DEPTH*WIDTH-1:0] fifo_data;
    reg             [2:0] fifo_count;

    wire       fifo_empty = fifo_count == 3'd0;
    wire       fifo_pop = fill & ~fifo_empty;
    wire       fifo_push = in_valid & ~(fill & fifo_empty);
    wire [2:0] write_slot = fifo_count - {2'd0, fifo_pop};

    // Clock the queue only when it moves
    wire fifo_clk;

    pnce_clock_gate u_fifo_gate (
        .clk        (clk),
        .enable     (fifo_push | fifo_pop),
        .test_enable(test_enable),
        .gclk       (fifo_clk)
    );

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire load = fifo_push & (write_slot == e);

            if (e < DEPTH - 1) begin : g_shift
                wire shift = fifo_pop & (fifo_count > e + 1);

                always @(posedge fifo_clk) begin
                    if (load) begin
                        fifo_data[e*WIDTH +: WIDTH] <= in_entry;
                    end else if (shift) begin
                        fifo_data[e*WIDTH +: WIDTH] <= fifo_data[(e+1)*WIDTH +: WIDTH];
                    end
                end
            end else begin : g_last
                always @(posedge fifo_clk) begin
                    if (load) begin
                        fifo_data[e*WIDTH +: WIDTH] <= in_entry;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            fifo_count <= 3'd0;
        end else begin
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    // Output pair ahead of the output register. The pair fills from registered state alone, and the
    // output register has its own clock gate, so m_axis_tready reaches only that gate and a few flags.
    reg             show_b;
    reg             valid_a;
    reg             valid_b;
    reg [WIDTH-1:0] entry_a;
    reg [WIDTH-1:0] entry_b;
    reg             out_valid;
    reg             port_valid;

    wire shown_valid = show_b ? valid_b : valid_a;

    // Fill the shown entry when it is empty, else the other one
    assign fill = (in_valid | ~fifo_empty) & ~(valid_a & valid_b);

    wire             fill_a = fill & (show_b ? valid_b : ~valid_a);
    wire             fill_b = fill & (show_b ? ~valid_b : valid_a);
    wire [WIDTH-1:0] fill_entry = fifo_empty ? in_entry : fifo_data[WIDTH-1:0];

    // Work out each flag for both values of m_axis_tready, which then only selects
    wire take_ready = shown_valid;
    wire take_held = shown_valid & ~out_valid;

    wire show_b_ready = show_b ^ take_ready;
    wire show_b_held = show_b ^ take_held;
    wire valid_a_ready = fill_a | (valid_a & ~(take_ready & ~show_b));
    wire valid_a_held = fill_a | (valid_a & ~(take_held & ~show_b));
    wire valid_b_ready = fill_b | (valid_b & ~(take_ready & show_b));
    wire valid_b_held = fill_b | (valid_b & ~(take_held & show_b));
    wire out_valid_held = out_valid | shown_valid;

    always @(posedge clk) begin
        if (rst) begin
            show_b <= 1'b0;
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            out_valid <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            show_b <= m_axis_tready ? show_b_ready : show_b_held;
            valid_a <= m_axis_tready ? valid_a_ready : valid_a_held;
            valid_b <= m_axis_tready ? valid_b_ready : valid_b_held;
            out_valid <= m_axis_tready ? shown_valid : out_valid_held;
            port_valid <= m_axis_tready ? shown_valid : out_valid_held;
        end
    end

    wire entry_clk;

    pnce_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (fill),
        .test_enable(test_enable),
        .gclk       (entry_clk)
    );

    always @(posedge entry_clk) begin
        if (fill_a) begin
            entry_a <= fill_entry;
        end
        if (fill_b) begin
            entry_b <= fill_entry;
        end
    end

    // Clock the output register only when it loads a beat or clears one, and always in reset so that its
    // sideband clears. With no beat shown or held it keeps its contents.
    wire out_clk;
    wire out_fill = (shown_valid & ~out_valid) | rst;

    pnce_clock_gate u_gate (
        .clk        (clk),
        .enable     ((m_axis_tready & out_valid) | out_fill),
        .test_enable(test_enable),
        .gclk       (out_clk)
    );

    wire [WIDTH-1:0] shown = show_b ? entry_b : entry_a;

    reg   [DATA_WIDTH-1:0] out_data;
    reg                    out_last;
    reg              [3:0] out_user;
    reg    [4*LANES-1:0] out_keep;

    always @(posedge out_clk) begin
        out_data <= shown[DATA_WIDTH-1:0];
    end

    // Keep one register for each tkeep bit, so that no register drives more than one port
    always @(posedge out_clk) begin
        if (rst) begin
            out_last <= 1'b0;
            out_user <= 4'd0;
            out_keep <= {(4*LANES){1'b0}};
        end else begin
            out_last <= shown_valid & shown[WIDTH-1];
            out_user <= shown[WIDTH-2:WIDTH-5];
            for (k = 0; k < 4 * LANES; k = k + 1) begin
                out_keep[k] <= shown_valid & shown[DATA_WIDTH + k / 4];
            end
        end
    end

    // Drive the stream straight from the output register
    generate
        if (LANES < 8) begin : g_pad
            assign m_axis_tdata = {{(256 - DATA_WIDTH){1'b0}}, out_data};
            assign m_axis_tkeep = {{(32 - 4 * LANES){1'b0}}, out_keep};
        end else begin : g_full
            assign m_axis_tdata = out_data;
            assign m_axis_tkeep = out_keep;
        end
    endgenerate

    assign m_axis_tvalid = port_valid;
    assign m_axis_tlast = out_last;
    assign m_axis_tuser = out_user;

    // Return a credit for every beat that reaches the output pair
    // Form the count's next values from the register alone, so that issue and fill only select
    wire [2:0] credits_less = credits - 3'd1;
    wire [2:0] credits_more = credits + 3'd1;

    always @(posedge clk) begin
        if (rst) begin
            credits <= CREDITS;
        end else if (issue & ~fill) begin
            credits <= credits_less;
        end else if (fill & ~issue) begin
            credits <= credits_more;
        end
    end

    // Report progress to the throttle. A beat counts as left a cycle after its transfer, from a register,
    // so that m_axis_tready stays off the counter.
    reg        sent;
    reg [15:0] beats_left;

    // Form every next count from the register alone, so that accept and sent only select
    wire [15:0] beats_less = beats_left - 16'd1;
    wire [15:0] beats_more = beats_left + SYMBOL_BEATS;
    wire [15:0] beats_more_less = beats_left + (SYMBOL_BEATS - 16'd1);

    always @(posedge clk) begin
        if (rst) begin
            sent <= 1'b0;
            beats_left <= 16'd0;
        end else begin
            sent <= out_valid & m_axis_tready;
            if (accept) begin
                beats_left <= sent ? beats_more_less : beats_more;
            end else if (sent) begin
                beats_left <= beats_less;
            end
        end
    end

    wire pending = (state == WAKE) | ((state == IDLE) & ph_valid & ph_emit & ~ph_ready_reg);

    assign out_busy = pending | (state == RUN) | (|meta_valid) | valid_a | valid_b | out_valid | ~fifo_empty;
    assign out_last_pass = (state == RUN) ? pass_last : (pending ? (PASSES == 1) : 1'b1);
    assign out_word = (state == RUN) ? beat[10:3] : (pending ? 8'd0 : 8'd198);
    assign out_beats_left = beats_left;

endmodule
