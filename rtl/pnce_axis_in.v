// Sample input slice

module pnce_axis_in (
    input  wire         clk,
    input  wire         rst,

    // Sample stream
    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [10:0]  s_axis_tuser,

    // Configuration
    input  wire         cfg_enable,
    input  wire         cfg_start,
    input  wire         snap_dmrs,
    input  wire [5:0]   snap_ptrs_offset,
    input  wire         snap_ptrs_dense,

    // Sequencing from control
    input  wire         in_open_ok,
    input  wire [11:0]  in_beat_limit,
    input  wire         in_busy,

    // Symbol events to control
    output wire         in_sym_start,
    output wire [3:0]   in_sym_number,
    output wire         in_sym_end,
    output wire         in_sym_good,
    output wire [3:0]   in_sym_tag,
    output wire         in_stall,
    output wire         err_framing,

    // Input root gate
    output wire         gate_input_en,

    // Reference generator
    output wire         ref_start,
    output wire [6:0]   ref_slot,
    output wire [3:0]   ref_symbol,
    output wire         ref_advance,
    input  wire         ref_ready,

    // Beats to the slices
    output wire         beat_valid,
    output wire         beat_second,
    output wire         beat_start,
    output wire         beat_end,
    output wire [10:0]  beat_subcarrier,
    output wire         beat_ptrs,
    output wire [255:0] beat_data
);

    localparam LAST_INDEX = 12'd3167;
    localparam OVER_INDEX = 12'd3168;
    localparam LAST_ADVANCE = 12'd3163;
    localparam IDLE_CYCLES = 4'd15;
    localparam DMRS_SPACING = 2'd1;

    reg         tready_reg;
    reg         capture_reg;
    reg         held_full;
    reg         hold_first;
    reg   [1:0] hold_count;
    reg         held_first;
    reg         held_last;
    reg         held_keep;
    reg  [11:0] held_index;
    reg  [10:0] held_user;
    reg [255:0] held_data;
    reg  [11:0] next_index;
    reg         symbol_open;
    reg         symbol_resync;
    reg         resync;
    reg  [10:0] ptrs_next;
    reg         start_pulse;
    reg         stall_reg;
    reg         gate_reg;
    reg   [3:0] idle_count;
    reg   [1:0] pace_count;

    // Accept a beat
    // A beat offered during reset is not taken, because every state register resets and s_axis_tready is low.
    wire accept = s_axis_tvalid & tready_reg;
    wire accept_first = accept & ~symbol_open;

    assign s_axis_tready = tready_reg & ~rst;

    // Release the held beat once the reference is ready
    wire release_hold = hold_first & (hold_count == 2'd3) & ref_ready;
    wire release_beat = held_full & ~hold_first;

    // Index of the next beat after this cycle
    wire [11:0] index_plus = (next_index == OVER_INDEX) ? OVER_INDEX : next_index + 12'd1;
    wire        limit_now = (next_index == OVER_INDEX) | (next_index < in_beat_limit);
    wire        limit_plus = (index_plus == OVER_INDEX) | (index_plus < in_beat_limit);

    // Space DMRS beats two cycles apart, the rate of the smoother
    wire [1:0] pace_accept = snap_dmrs ? DMRS_SPACING : 2'd0;
    wire [1:0] pace_idle = pace_count - {1'b0, pace_count != 2'd0};
    wire [1:0] pace_after = accept ? pace_accept : pace_idle;

    wire hold_accept = ~symbol_open | (hold_first & ~release_hold);
    wire hold_idle = hold_first & ~release_hold;
    wire hold_after = accept ? hold_accept : hold_idle;
    wire full_after = accept | (held_full & hold_first);

    // Keep the input gate open while the input side has work
    wire busy = held_full | symbol_open | in_busy | (idle_count != 4'd0);
    wire active = (s_axis_tvalid & cfg_enable) | held_full | symbol_open | in_busy;
    wire gate_next = rst | active | (idle_count != 4'd0);

    // Ready for the next cycle, worked out for both outcomes of this cycle so that s_axis_tvalid and
    // s_axis_tlast only select
    // A beat with tlast leaves full_after high, so the next first beat waits at least one cycle.
    wire stream_accept = ~hold_accept & limit_plus & (pace_accept == 2'd0);
    wire ready_accept = cfg_enable & ~s_axis_tlast & stream_accept;
    wire first_idle = in_open_ok & ~in_sym_end & ~(held_full & hold_first);
    wire stream_idle = ~hold_idle & limit_now & (pace_idle == 2'd0);
    wire ready_idle = cfg_enable & (busy | s_axis_tvalid) & (symbol_open ? stream_idle : first_idle);
    wire ready_next = accept ? ready_accept : ready_idle;

    always @(posedge clk) begin
        if (rst) begin
            tready_reg <= 1'b0;
            capture_reg <= 1'b0;
            gate_reg <= 1'b1;
            idle_count <= IDLE_CYCLES;
            stall_reg <= 1'b0;
            pace_count <= 2'd0;
        end else begin
            pace_count <= pace_after;
            tready_reg <= ready_next;
            capture_reg <= ready_next;
            gate_reg <= gate_next;
            idle_count <= active ? IDLE_CYCLES : idle_count - {3'd0, idle_count != 4'd0};
            stall_reg <= s_axis_tvalid & ~s_axis_tready & cfg_enable;
        end
    end

    // Track symbol framing
    always @(posedge clk) begin
        if (rst) begin
            held_full <= 1'b0;
            hold_first <= 1'b0;
            hold_count <= 2'd0;
            next_index <= 12'd0;
            symbol_open <= 1'b0;
            symbol_resync <= 1'b0;
            resync <= 1'b1;
            start_pulse <= 1'b0;
        end else begin
            held_full <= full_after;
            hold_first <= hold_after;
            start_pulse <= accept_first;
            if (capture_reg & ~symbol_open) begin
                hold_count <= 2'd0;
            end else if (hold_count != 2'd3) begin
                hold_count <= hold_count + 2'd1;
            end
            if (accept) begin
                symbol_open <= ~s_axis_tlast;
                next_index <= accept_first ? 12'd1 : index_plus;
            end
            if (accept_first) begin
                symbol_resync <= resync;
            end
            if (cfg_start | (accept & s_axis_tlast)) begin
                resync <= 1'b0;
            end
        end
    end

    // Capture the beat
    // The data register loads whenever its own copy of tready is high, so that neither s_axis_tvalid nor the
    // tready port drives its 256 enables. A cycle without a beat leaves held_full low.
    always @(posedge clk) begin
        if (capture_reg) begin
            held_data <= s_axis_tdata;
        end
    end

    // The beat's tags load with the data as well. A cycle without a beat leaves them unread, because a held
    // beat keeps tready low and a released beat is read in the cycle after it was taken.
    always @(posedge clk) begin
        if (capture_reg) begin
            held_user <= s_axis_tuser;
            held_last <= s_axis_tlast;
            held_first <= ~symbol_open;
            held_index <= symbol_open ? next_index : 12'd0;
            held_keep <= symbol_open ? ~symbol_resync & (next_index != OVER_INDEX) : ~resync;
        end
    end

    // Step through the PTRS subcarriers
    wire [10:0] ptrs_step = snap_ptrs_dense ? 11'd24 : 11'd48;

    always @(posedge clk) begin
        if (hold_first) begin
            ptrs_next <= {5'd0, snap_ptrs_offset};
        end else if (release_beat & held_index[0] & (held_index[11:1] == ptrs_next)) begin
            ptrs_next <= ptrs_next + ptrs_step;
        end
    end

    // Beat to the slices
    assign beat_valid = release_beat & held_keep;
    assign beat_second = held_index[0];
    assign beat_start = release_beat & held_first;
    assign beat_end = release_beat & held_last;
    assign beat_subcarrier = held_index[11:1];
    assign beat_ptrs = held_index[11:1] == ptrs_next;
    assign beat_data = held_data;

    // Symbol events
    wire end_good = ~symbol_resync & (held_index == LAST_INDEX);

    assign in_sym_start = start_pulse;
    assign in_sym_number = held_user[3:0];
    assign in_sym_end = beat_end;
    assign in_sym_good = end_good;
    assign in_sym_tag = held_user[3:0];
    assign in_stall = stall_reg;
    assign err_framing = beat_end & ~end_good & ~symbol_resync;
    assign gate_input_en = gate_reg;

    // Reference generator controls
    assign ref_start = start_pulse;
    assign ref_slot = held_user[10:4];
    assign ref_symbol = held_user[3:0];
    assign ref_advance = release_beat & (held_index[1:0] == 2'd3) & (held_index <= LAST_ADVANCE);

endmodule
