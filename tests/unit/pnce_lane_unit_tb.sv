// Lane and output buffer unit testbench

`timescale 1ns/1ps

module pnce_lane_unit_tb;

    parameter LANES = 8;
    localparam PASSES = (8 + LANES - 1) / LANES;
    localparam PASS_BEATS = 1584;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.339 clk = ~clk;

    // Read the vectors
    string vectors;
    int refuse_percent;
    int hold_percent;
    int gap_cycles;
    int tail_mode;

    reg [127:0] sram_words [0:4095];
    reg [267:0] symbols [0:15];
    reg [295:0] expected [0:65535];
    reg  [31:0] counts [0:1];

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $fatal(1, "no +vectors=DIR");
        end
        if (!$value$plusargs("refuse=%d", refuse_percent)) begin
            refuse_percent = 0;
        end
        if (!$value$plusargs("hold=%d", hold_percent)) begin
            hold_percent = 0;
        end
        if (!$value$plusargs("gap=%d", gap_cycles)) begin
            gap_cycles = 0;
        end
        if (!$value$plusargs("tail=%d", tail_mode)) begin
            tail_mode = 0;
        end
        $readmemh({vectors, "/sram.hex"}, sram_words);
        $readmemh({vectors, "/symbols.hex"}, symbols);
        $readmemh({vectors, "/expect.hex"}, expected);
        $readmemh({vectors, "/counts.hex"}, counts);
        $display("lane unit: LANES=%0d passes=%0d symbols=%0d beats=%0d refuse=%0d%% hold=%0d%% tail=%0d",
                 LANES, PASSES, counts[0], counts[1], refuse_percent, hold_percent, tail_mode);
    end

    // Device under test
    wire         ph_ready;
    reg          ph_valid;
    reg    [3:0] ph_tag;
    reg          ph_emit;
    reg          ph_zero;
    reg  [127:0] ph_cos;
    reg  [127:0] ph_sin;

    wire               lane_start;
    wire               lane_zero;
    wire               lane_advance;
    wire [LANES-1:0]   lane_ready;
    wire [LANES*32-1:0] lane_weight;

    wire [255:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tready;
    wire         m_axis_tlast;
    wire   [3:0] m_axis_tuser;
    wire  [31:0] m_axis_tkeep;

    wire         out_busy;
    wire         out_last_pass;
    wire   [7:0] out_word;
    wire  [15:0] out_beats_left;

    pnce_axis_out #(.LANES(LANES)) u_axis_out (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (1'b0),
        .ph_valid      (ph_valid),
        .ph_ready      (ph_ready),
        .ph_tag        (ph_tag),
        .ph_emit       (ph_emit),
        .ph_zero       (ph_zero),
        .lane_start    (lane_start),
        .lane_zero     (lane_zero),
        .lane_advance  (lane_advance),
        .lane_ready    (lane_ready),
        .lane_weight   (lane_weight),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tkeep  (m_axis_tkeep),
        .out_busy      (out_busy),
        .out_last_pass (out_last_pass),
        .out_word      (out_word),
        .out_beats_left(out_beats_left)
    );

    // Gate the lanes' clock as control does, with the enable registered from out_busy
    reg  lanes_enable;
    reg  lanes_latch;
    wire clk_lanes = clk & lanes_latch;

    always @(posedge clk) begin
        lanes_enable <= rst | out_busy;
    end

    always @(negedge clk) begin
        lanes_latch <= lanes_enable;
    end

    // Slice read ports with random refusals
    wire         slice_req [0:7];
    wire         slice_sel [0:7];
    wire   [7:0] slice_addr [0:7];
    wire         slice_gnt [0:7];
    reg  [127:0] slice_data [0:7];
    reg          slice_dvalid [0:7];
    reg    [1:0] slice_busy [0:7];
    int          port_reads [0:15];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            assign slice_gnt[s] = slice_req[s] & ~slice_busy[s][slice_sel[s]];

            always @(posedge clk) begin
                slice_busy[s][0] <= ($urandom % 100) < refuse_percent;
                slice_busy[s][1] <= ($urandom % 100) < refuse_percent;
                slice_dvalid[s] <= slice_gnt[s];
                if (slice_gnt[s]) begin
                    slice_data[s] <= sram_words[(2 * s + slice_sel[s]) * 256 + slice_addr[s]];
                    port_reads[2 * s + slice_sel[s]] <= port_reads[2 * s + slice_sel[s]] + 1;
                    if (slice_addr[s] > 8'd197) begin
                        $error("slice %0d read beyond word 197", s);
                    end
                end else begin
                    slice_data[s] <= {128{1'bx}};
                end
                if (lane_start) begin
                    port_reads[2 * s] <= 0;
                    port_reads[2 * s + 1] <= 0;
                end
            end
        end
    endgenerate

    // Lanes, wired as the top wires them
    genvar j;
    genvar q;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            wire [PASSES-1:0]     req;
            wire                  sel;
            wire [7:0]            addr;
            wire [PASSES-1:0]     gnt;
            wire [PASSES*128-1:0] data;
            wire [PASSES-1:0]     dvalid;
            wire [PASSES*16-1:0]  cos;
            wire [PASSES*16-1:0]  sin;

            for (q = 0; q < PASSES; q = q + 1) begin : g_pass
                if (q * LANES + j < 8) begin : g_used
                    assign slice_req[q * LANES + j] = req[q];
                    assign slice_sel[q * LANES + j] = sel;
                    assign slice_addr[q * LANES + j] = addr;
                    assign gnt[q] = slice_gnt[q * LANES + j];
                    assign data[q * 128 +: 128] = slice_data[q * LANES + j];
                    assign dvalid[q] = slice_dvalid[q * LANES + j];
                    assign cos[q * 16 +: 16] = ph_cos[(q * LANES + j) * 16 +: 16];
                    assign sin[q * 16 +: 16] = ph_sin[(q * LANES + j) * 16 +: 16];
                end else begin : g_unused
                    assign gnt[q] = 1'b0;
                    assign data[q * 128 +: 128] = 128'd0;
                    assign dvalid[q] = 1'b0;
                    assign cos[q * 16 +: 16] = 16'd0;
                    assign sin[q * 16 +: 16] = 16'd0;
                end
            end

            pnce_lane #(.LANES(LANES), .INDEX(j)) u_lane (
                .clk         (clk_lanes),
                .rst         (rst),
                .lane_start  (lane_start),
                .lane_zero   (lane_zero),
                .lane_advance(lane_advance),
                .lane_ready  (lane_ready[j]),
                .pass_cos    (cos),
                .pass_sin    (sin),
                .lrd_req     (req),
                .lrd_sel     (sel),
                .lrd_addr    (addr),
                .lrd_gnt     (gnt),
                .lrd_data    (data),
                .lrd_dvalid  (dvalid),
                .weight      (lane_weight[j * 32 +: 32])
            );
        end
    endgenerate

    // Offer phasor sets as the solver does
    int symbol_index;
    int gap;
    int current_zero;
    longint offer_cycle;

    always @(posedge clk) begin
        if (rst) begin
            ph_valid <= 1'b0;
            symbol_index <= 0;
            gap <= 3;
            current_zero <= 0;
        end else if (ph_valid & ph_ready) begin
            ph_valid <= 1'b0;
            ph_cos <= {$urandom, $urandom, $urandom, $urandom};
            ph_sin <= {$urandom, $urandom, $urandom, $urandom};
            symbol_index <= symbol_index + 1;
            gap <= gap_cycles + ($urandom % 8);
            if (ph_emit) begin
                current_zero <= ph_zero;
            end
        end else if (!ph_valid && gap > 0) begin
            gap <= gap - 1;
        end else if (!ph_valid && symbol_index < counts[0]) begin
            ph_valid <= 1'b1;
            if (symbol_index == 0) begin
                offer_cycle <= cycle + 1;
            end
            {ph_tag, ph_emit, ph_zero, ph_cos, ph_sin} <= {symbols[symbol_index][267:264],
                                                          symbols[symbol_index][260],
                                                          symbols[symbol_index][256],
                                                          symbols[symbol_index][255:0]};
        end
    end

    // Follow the beats owed to the sink. A symbol's beats count from the edge before its phasor handshake,
    // and a beat stops counting on the second edge after its transfer.
    localparam SYMBOL_BEATS = PASSES * PASS_BEATS;

    int  granted;
    int  transfers;
    int  transfers_counted;
    int  owed;
    int  owed_errors;
    int  takes_odd;
    int  takes_even;
    reg  [1:0] leaving_history;
    wire handshake = ph_valid & ph_ready & ph_emit;
    wire leaving = m_axis_tvalid & m_axis_tready;

    assign owed = SYMBOL_BEATS * (granted + handshake) - transfers_counted;

    always @(posedge clk) begin
        if (rst) begin
            granted <= 0;
            transfers <= 0;
            transfers_counted <= 0;
            owed_errors <= 0;
            takes_odd <= 0;
            takes_even <= 0;
            leaving_history <= 2'd0;
        end else begin
            granted <= granted + handshake;
            transfers <= transfers + leaving;
            transfers_counted <= transfers;
            leaving_history <= {leaving_history[0], leaving};

            // Compare the count every cycle
            if (out_beats_left != owed) begin
                if (owed_errors < 5) begin
                    $error("out_beats_left is %0d, wants %0d (%0d symbols taken, %0d beats counted out)",
                           out_beats_left, owed, granted + handshake, transfers_counted);
                end
                owed_errors <= owed_errors + 1;
            end

            // Note each take of phasors while a beat leaves, by the parity of the beats then owed
            if (handshake && leaving_history[1]) begin
                if ((SYMBOL_BEATS * granted - transfers_counted + 1) % 2 == 1) begin
                    takes_odd <= takes_odd + 1;
                end else begin
                    takes_even <= takes_even + 1;
                end
            end
        end
    end

    // In the tail run, hold the stream in the first cycle that the output side waits for a phasor set, for
    // every second symbol. The output side takes the set two cycles later, while the previous symbol's last
    // beats still leave, so the takes meet an odd and an even count of owed beats.
    reg  [7:0] word_prev;
    reg        last_pass_prev;
    wire       first_wait = (out_word == 8'd0) & last_pass_prev & (word_prev >= 8'd197) & ph_valid & ~ph_ready;
    wire       tail_hold = (tail_mode != 0) & first_wait & (granted % 2 == 1);

    always @(posedge clk) begin
        word_prev <= out_word;
        last_pass_prev <= out_last_pass;
    end

    // Check every beat at the stream
    reg tready_drawn;

    assign m_axis_tready = tready_drawn & ~tail_hold;

    int beat_index;
    int errors;
    longint cycle;
    longint first_cycle;
    int pass_gaps;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        tready_drawn <= ($urandom % 100) >= hold_percent;
        if (!rst && m_axis_tvalid && m_axis_tready) begin
            if (beat_index >= counts[1]) begin
                $error("extra beat %0d", beat_index);
                errors <= errors + 1;
            end else if ({m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata} !== {expected[beat_index][292],
                                                                                    expected[beat_index][291:288],
                                                                                    expected[beat_index][287:0]}) begin
                if (errors < 5) begin
                    $display("beat %0d: got   %b %h %h %h", beat_index, m_axis_tlast, m_axis_tuser, m_axis_tkeep,
                             m_axis_tdata);
                    $display("beat %0d: wants %b %h %h %h", beat_index, expected[beat_index][292],
                             expected[beat_index][291:288], expected[beat_index][287:256],
                             expected[beat_index][255:0]);
                end
                errors <= errors + 1;
            end
            if (out_beats_left == 16'd0) begin
                $error("out_beats_left is zero while a beat leaves");
                errors <= errors + 1;
            end
            if (beat_index % (PASSES * PASS_BEATS) == 0) begin
                first_cycle <= cycle;
                if (beat_index == 0) begin
                    $display("first beat %0d cycles after the first phasors were offered", cycle - offer_cycle);
                end
            end
            if (m_axis_tlast) begin
                $display("symbol done at beat %0d: %0d cycles from first to last beat", beat_index + 1,
                         cycle - first_cycle + 1);
                if (refuse_percent == 0 && hold_percent == 0 && tail_mode == 0 &&
                    cycle - first_cycle + 1 != PASSES * PASS_BEATS) begin
                    $error("symbol took %0d cycles, wants %0d", cycle - first_cycle + 1, PASSES * PASS_BEATS);
                    errors <= errors + 1;
                end
            end
            beat_index <= beat_index + 1;
        end
    end

    // Check that the throttle status never runs ahead of the reads
    always @(posedge clk) begin
        if (!rst && out_busy && out_last_pass && !current_zero && !lane_start) begin
            for (int sub = (PASSES - 1) * LANES; sub < 8; sub++) begin
                if (port_reads[2 * sub] < out_word || port_reads[2 * sub + 1] < out_word) begin
                    $error("out_word %0d ahead of the reads of subarray %0d (%0d, %0d)", out_word, sub,
                           port_reads[2 * sub], port_reads[2 * sub + 1]);
                    errors <= errors + 1;
                end
            end
        end
    end

    // Run and judge
    initial begin
        errors = 0;
        beat_index = 0;
        cycle = 0;
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        fork
            begin
                wait (beat_index == counts[1] && symbol_index == counts[0]);
                repeat (20) @(posedge clk);
            end
            begin
                repeat (400000) @(posedge clk);
                $display("watchdog: %0d of %0d beats", beat_index, counts[1]);
                errors = errors + 1;
            end
        join_any
        if (out_busy || out_beats_left != 16'd0) begin
            $display("output side not idle at the end: busy %b, beats left %0d", out_busy, out_beats_left);
            errors = errors + 1;
        end
        $display("phasors taken while a beat leaves: %0d with an odd count owed, %0d with an even one", takes_odd,
                 takes_even);
        if (owed_errors != 0) begin
            $display("out_beats_left wrong in %0d cycles", owed_errors);
            errors = errors + owed_errors;
        end
        if (tail_mode != 0 && (takes_odd == 0 || takes_even == 0)) begin
            $display("tail run missed a take with an odd or an even count owed");
            errors = errors + 1;
        end
        $display("%0d beats checked, %0d errors", beat_index, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
