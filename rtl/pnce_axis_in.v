// Sample input slice

module pnce_axis_in (
    input  wire         clk,
    input  wire         gclk,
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
    output wire         in_last_taken,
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

    // Beats to the slices, one copy per channel
    output wire [3:0]   beat_valid,
    output wire [3:0]   beat_second,
    output wire [3:0]   beat_start,
    output wire [3:0]   beat_end,
    output wire [43:0]  beat_subcarrier,
    output wire [3:0]   beat_ptrs,
    output wire [255:0] beat_data
);

    localparam LAST_INDEX = 12'd3167;
    localparam OVER_INDEX = 12'd3168;
    localparam LAST_ADVANCE = 12'd3163;
    localparam IDLE_CYCLES = 4'd15;
    localparam DMRS_SPACING = 2'd1;

    // Register every port input
    // Only tvalid and tlast reach logic ahead of the port's own registers, which decide the next tready.
    reg [255:0] port_data;
    reg         port_last;
    reg  [10:0] port_user;
    reg         port_valid;
    reg         port_ready;
    reg         port_hold;
    reg         port_capture;
    reg         port_open;
    reg         tready_reg;
    reg         enable_seen;
    reg         rst_seen;
    reg  [11:0] port_count;
    reg         first_next;
    reg         end_pending;

    always @(posedge clk) begin
        port_valid <= s_axis_tvalid;
    end

    // The data register loads whenever its own copy of tready is high, so that no port drives its enables
    always @(posedge clk) begin
        if (port_capture) begin
            port_data <= s_axis_tdata;
            port_last <= s_axis_tlast;
            port_user <= s_axis_tuser;
        end
    end

    assign s_axis_tready = tready_reg;

    // Find a beat in the port register, just taken or held from before
    wire port_taken = port_valid & port_ready;
    wire port_full = port_taken | port_hold;

    reg         take_ready;
    reg         take_capture;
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

    // Move a beat from the port register to the held register
    // A beat offered during reset is not taken, because every state register resets and s_axis_tready is low.
    wire accept = port_full & take_ready;
    wire accept_first = accept & ~symbol_open;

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
    wire busy = port_hold | held_full | symbol_open | in_busy | (idle_count != 4'd0);
    wire active = (port_valid & cfg_enable) | port_full | held_full | symbol_open | in_busy;
    wire gate_next = rst | active | (idle_count != 4'd0);

    // Take readiness for the next cycle, worked out for both outcomes of this cycle
    // A beat with tlast leaves full_after high, so the next first beat waits at least one cycle.
    wire stream_accept = ~hold_accept & limit_plus & (pace_accept == 2'd0);
    wire ready_accept = cfg_enable & ~port_last & stream_accept;
    wire stream_idle = ~hold_idle & limit_now & (pace_idle == 2'd0);

    // Take a first beat in the cycle after it transfers, whatever ENABLE does meanwhile, because its transfer
    // at the port is the symbol's snapshot. The port opens for a first beat only under the conditions below, so
    // they still hold in the transfer cycle.
    wire first_idle = in_open_ok & ~in_sym_end & ~(held_full & hold_first);
    wire ready_first = (busy | port_full | tready_reg) & first_idle;
    wire ready_stream = cfg_enable & (busy | port_full) & stream_idle;
    wire ready_idle = symbol_open ? ready_stream : ready_first;
    wire take_next = accept ? ready_accept : ready_idle;

    // Hold every beat at the port that the beat limit holds, so that no beat waits in the port register for
    // the limit. A beat may arrive in this cycle without being seen yet, and the port selects between its
    // index and the one after.
    wire [11:0] count_plus = (port_count == OVER_INDEX) ? OVER_INDEX : port_count + 12'd1;
    wire [11:0] count_base = port_taken ? (port_last ? 12'd0 : count_plus) : port_count;
    wire [11:0] count_after = (count_base == OVER_INDEX) ? OVER_INDEX : count_base + 12'd1;
    wire        limit_base = (count_base != OVER_INDEX) & (count_base >= in_beat_limit);
    wire        limit_after = (count_after != OVER_INDEX) & (count_after >= in_beat_limit);

    // Open the port when the port register will be free, or when the held register takes its beat
    wire port_may_full = port_open | (port_full & ~accept);
    wire port_free = cfg_enable & (busy | port_valid) & (~port_may_full | take_next);

    // A beat that arrives in this cycle is seen from the pins, so that a symbol's first beat is taken only
    // once the control has handed the previous symbol through the solver. The port closes after every beat
    // with tlast, and opens for the next first beat once the control is idle again. Both outcomes are
    // worked out from registers, and the pins only select.
    wire first_ok = in_open_ok & ~in_sym_end & ~end_pending;
    wire next_idle = port_free & ~limit_base & ~(first_next & ~first_ok);
    wire next_taken = port_free & ~limit_after;
    wire port_transfer = tready_reg & s_axis_tvalid;
    wire last_transfer = port_transfer & s_axis_tlast;
    wire port_next = port_transfer ? next_taken & ~s_axis_tlast : next_idle;

    always @(posedge clk) begin
        if (rst) begin
            tready_reg <= 1'b0;
            port_capture <= 1'b0;
            port_open <= 1'b0;
            port_ready <= 1'b0;
            port_hold <= 1'b0;
            port_count <= 12'd0;
            first_next <= 1'b1;
            end_pending <= 1'b0;
            take_ready <= 1'b0;
            take_capture <= 1'b0;
            gate_reg <= 1'b1;
            idle_count <= IDLE_CYCLES;
            stall_reg <= 1'b0;
            pace_count <= 2'd0;
        end else begin
            tready_reg <= port_next;
            port_capture <= port_next;
            port_open <= port_next;
            port_ready <= port_open;
            port_hold <= port_full & ~accept;
            port_count <= count_base;
            if (port_transfer) begin
                first_next <= s_axis_tlast;
            end
            if (last_transfer) begin
                end_pending <= 1'b1;
            end else if (in_sym_end) begin
                end_pending <= 1'b0;
            end
            take_ready <= take_next;
            take_capture <= take_next;
            pace_count <= pace_after;
            gate_reg <= gate_next;
            idle_count <= active ? IDLE_CYCLES : idle_count - {3'd0, idle_count != 4'd0};
            stall_reg <= port_valid & ~port_ready & enable_seen & ~rst_seen;
        end
    end

    // Count stalls from the registered port, a cycle late
    always @(posedge clk) begin
        enable_seen <= cfg_enable;
        rst_seen <= rst;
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
            if (take_capture & ~symbol_open) begin
                hold_count <= 2'd0;
            end else if (hold_count != 2'd3) begin
                hold_count <= hold_count + 2'd1;
            end
            if (accept) begin
                symbol_open <= ~port_last;
                next_index <= accept_first ? 12'd1 : index_plus;
            end
            if (accept_first) begin
                symbol_resync <= resync;
            end
            if (cfg_start | (accept & port_last)) begin
                resync <= 1'b0;
            end
        end
    end

    // Capture the beat
    // The held register loads whenever its own copy of the take readiness is high. A cycle without a beat
    // leaves held_full low.
    wire [11:0] index_new = symbol_open ? next_index : 12'd0;
    wire        keep_new = symbol_open ? ~symbol_resync & (next_index != OVER_INDEX) : ~resync;

    always @(posedge clk) begin
        if (take_capture) begin
            held_data <= port_data;
        end
    end

    // The beat's tags load with the data as well. A cycle without a beat leaves them unread, because a held
    // beat keeps the take readiness low and a released beat is read in the cycle after it was taken.
    always @(posedge clk) begin
        if (take_capture) begin
            held_user <= port_user;
            held_last <= port_last;
            held_first <= ~symbol_open;
            held_index <= index_new;
            held_keep <= keep_new;
        end
    end

    // Step through the PTRS subcarriers
    // The step ahead is kept in a register of its own, so that no adder lies before the compare.
    reg  [10:0] ptrs_plus;

    wire [10:0] ptrs_step = snap_ptrs_dense ? 11'd24 : 11'd48;
    wire        ptrs_match = held_index[11:1] == ptrs_next;
    wire        ptrs_advance = release_beat & held_index[0] & ptrs_match;
    wire [10:0] ptrs_after = hold_first ? {5'd0, snap_ptrs_offset} : ptrs_advance ? ptrs_plus : ptrs_next;
    wire [10:0] plus_after = hold_first ? {5'd0, snap_ptrs_offset} + ptrs_step :
                             ptrs_advance ? ptrs_plus + ptrs_step : ptrs_plus;

    always @(posedge clk) begin
        ptrs_next <= ptrs_after;
        ptrs_plus <= plus_after;
    end

    // Compare both candidate indices with every candidate PTRS subcarrier, then select
    wire [10:0] offset_wide = {5'd0, snap_ptrs_offset};
    wire        new_offset = symbol_open ? next_index[11:1] == offset_wide : offset_wide == 11'd0;
    wire        new_plus = symbol_open ? next_index[11:1] == ptrs_plus : ptrs_plus == 11'd0;
    wire        new_next = symbol_open ? next_index[11:1] == ptrs_next : ptrs_next == 11'd0;
    wire        held_offset = held_index[11:1] == offset_wide;
    wire        held_plus = held_index[11:1] == ptrs_plus;
    wire        ptrs_new = hold_first ? new_offset : ptrs_advance ? new_plus : new_next;
    wire        ptrs_held = hold_first ? held_offset : ptrs_advance ? held_plus : ptrs_match;

    // Work out the next cycle's beat outputs, so that the slices see them straight from registers
    wire        release_after = full_after & ~hold_after;
    wire        first_after = take_capture ? ~symbol_open : held_first;
    wire        last_after = take_capture ? port_last : held_last;
    wire        keep_after = take_capture ? keep_new : held_keep;
    wire [11:0] index_after = take_capture ? index_new : held_index;
    wire        resync_after = accept_first ? resync : symbol_resync;

    reg   [3:0] beat_valid_reg;
    reg   [3:0] beat_second_reg;
    reg   [3:0] beat_start_reg;
    reg   [3:0] beat_end_reg;
    reg  [43:0] beat_subcarrier_reg;
    reg   [3:0] beat_ptrs_reg;
    reg         sym_end_reg;
    reg         sym_good_reg;
    reg         framing_reg;
    reg         advance_reg;

    wire end_good_after = ~resync_after & (index_after == LAST_INDEX);

    always @(posedge clk) begin
        if (rst) begin
            sym_end_reg <= 1'b0;
            framing_reg <= 1'b0;
            advance_reg <= 1'b0;
        end else begin
            sym_end_reg <= release_after & last_after;
            framing_reg <= release_after & last_after & ~end_good_after & ~resync_after;
            advance_reg <= release_after & (index_after[1:0] == 2'd3) & (index_after <= LAST_ADVANCE);
        end
    end

    always @(posedge clk) begin
        sym_good_reg <= end_good_after;
    end

    // Register the beat copies on the input gate's clock
    // The copies sit beside the slices, which the input gate clocks as well, so the ungated tree need not
    // reach them. The gate stays open from a beat in the port register until 15 cycles after the last held
    // beat, and opens during reset, so every copy has cleared before it closes.
    always @(posedge gclk) begin
        if (rst) begin
            beat_valid_reg <= 4'd0;
            beat_start_reg <= 4'd0;
            beat_end_reg <= 4'd0;
        end else begin
            beat_valid_reg <= {4{release_after & keep_after}};
            beat_start_reg <= {4{release_after & first_after}};
            beat_end_reg <= {4{release_after & last_after}};
        end
    end

    always @(posedge gclk) begin
        beat_second_reg <= {4{index_after[0]}};
        beat_subcarrier_reg <= {4{index_after[11:1]}};
        beat_ptrs_reg <= {4{take_capture ? ptrs_new : ptrs_held}};
    end

    // Beat to the slices
    assign beat_valid = beat_valid_reg;
    assign beat_second = beat_second_reg;
    assign beat_start = beat_start_reg;
    assign beat_end = beat_end_reg;
    assign beat_subcarrier = beat_subcarrier_reg;
    assign beat_ptrs = beat_ptrs_reg;
    assign beat_data = held_data;

    // Symbol events
    assign in_last_taken = port_taken & port_last;
    assign in_sym_start = start_pulse;
    assign in_sym_number = held_user[3:0];
    assign in_sym_end = sym_end_reg;
    assign in_sym_good = sym_good_reg;
    assign in_sym_tag = held_user[3:0];
    assign in_stall = stall_reg;
    assign err_framing = framing_reg;
    assign gate_input_en = gate_reg;

    // Reference generator controls
    assign ref_start = start_pulse;
    assign ref_slot = held_user[10:4];
    assign ref_symbol = held_user[3:0];
    assign ref_advance = advance_reg;

endmodule
