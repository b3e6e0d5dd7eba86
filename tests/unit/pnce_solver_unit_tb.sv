// Solver and cascade testbench

`timescale 1ns/1ps

module pnce_solver_unit_tb;

    localparam integer MAX_SYMBOLS = 1024;
    localparam integer MAX_SEGMENTS = 16;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.339 clk = ~clk;

    // Symbol context from control
    reg         sym_valid = 1'b0;
    reg [3:0]   sym_tag = 4'd0;
    reg         sym_good = 1'b0;
    reg         sym_dmrs = 1'b0;
    reg         sym_ptrs = 1'b0;
    reg         sym_est_valid = 1'b0;
    reg [335:0] corr_i = 336'd0;
    reg [335:0] corr_q = 336'd0;
    reg [319:0] corr_p = 320'd0;
    reg [15:0]  cfg_lambda = 16'd0;
    reg [5:0]   cfg_weight_shift = 6'd0;
    reg [1:0]   cfg_position = 2'd0;
    reg         ph_ready = 1'b0;

    // Neighbours
    reg         w_sum_valid = 1'b0;
    reg [3:0]   w_sum_tag = 4'd0;
    reg [39:0]  w_sum_num = 40'd0;
    reg [23:0]  w_sum_den = 24'd0;
    reg         w_sum_anchor = 1'b0;
    reg         e_total_valid = 1'b0;
    reg [3:0]   e_total_tag = 4'd0;
    reg [39:0]  e_total_num = 40'd0;
    reg [23:0]  e_total_den = 24'd0;
    reg [15:0]  e_total_phase = 16'd0;
    reg         e_total_anchor = 1'b0;

    wire        sym_ready;
    wire        busy;
    wire        loc_valid;
    wire [3:0]  loc_tag;
    wire [39:0] loc_num;
    wire [23:0] loc_den;
    wire        loc_anchor;
    wire [15:0] theta_prev;
    wire        tp_valid;
    wire        tot_valid;
    wire [3:0]  tot_tag;
    wire [39:0] tot_num;
    wire [23:0] tot_den;
    wire [15:0] tot_phase;
    wire        tot_anchor;
    wire        tot_timeout;
    wire        ph_valid;
    wire [3:0]  ph_tag;
    wire        ph_emit;
    wire        ph_zero;
    wire [127:0] ph_cos;
    wire [127:0] ph_sin;
    wire        w_total_valid;
    wire [3:0]  w_total_tag;
    wire [39:0] w_total_num;
    wire [23:0] w_total_den;
    wire [15:0] w_total_phase;
    wire        w_total_anchor;
    wire        e_sum_valid;
    wire [3:0]  e_sum_tag;
    wire [39:0] e_sum_num;
    wire [23:0] e_sum_den;
    wire        e_sum_anchor;
    wire        err_west_timeout;
    wire        err_total_timeout;
    wire        err_tag_drop;

    pnce_solver u_solver (
        .clk              (clk),
        .rst              (rst),
        .sym_valid        (sym_valid),
        .sym_ready        (sym_ready),
        .sym_tag          (sym_tag),
        .sym_good         (sym_good),
        .sym_dmrs         (sym_dmrs),
        .sym_ptrs         (sym_ptrs),
        .sym_est_valid    (sym_est_valid),
        .corr_i           (corr_i),
        .corr_q           (corr_q),
        .corr_p           (corr_p),
        .cfg_lambda       (cfg_lambda),
        .cfg_weight_shift (cfg_weight_shift),
        .loc_valid        (loc_valid),
        .loc_tag          (loc_tag),
        .loc_num          (loc_num),
        .loc_den          (loc_den),
        .loc_anchor       (loc_anchor),
        .theta_prev       (theta_prev),
        .tp_valid         (tp_valid),
        .tot_valid        (tot_valid),
        .tot_tag          (tot_tag),
        .tot_num          (tot_num),
        .tot_den          (tot_den),
        .tot_phase        (tot_phase),
        .tot_anchor       (tot_anchor),
        .tot_timeout      (tot_timeout),
        .ph_valid         (ph_valid),
        .ph_ready         (ph_ready),
        .ph_tag           (ph_tag),
        .ph_emit          (ph_emit),
        .ph_zero          (ph_zero),
        .ph_cos           (ph_cos),
        .ph_sin           (ph_sin),
        .busy             (busy)
    );

    pnce_cascade u_cascade (
        .clk                 (clk),
        .rst                 (rst),
        .cfg_position        (cfg_position),
        .casc_w_sum_valid    (w_sum_valid),
        .casc_w_sum_tag      (w_sum_tag),
        .casc_w_sum_num      (w_sum_num),
        .casc_w_sum_den      (w_sum_den),
        .casc_w_sum_anchor   (w_sum_anchor),
        .casc_w_total_valid  (w_total_valid),
        .casc_w_total_tag    (w_total_tag),
        .casc_w_total_num    (w_total_num),
        .casc_w_total_den    (w_total_den),
        .casc_w_total_phase  (w_total_phase),
        .casc_w_total_anchor (w_total_anchor),
        .casc_e_sum_valid    (e_sum_valid),
        .casc_e_sum_tag      (e_sum_tag),
        .casc_e_sum_num      (e_sum_num),
        .casc_e_sum_den      (e_sum_den),
        .casc_e_sum_anchor   (e_sum_anchor),
        .casc_e_total_valid  (e_total_valid),
        .casc_e_total_tag    (e_total_tag),
        .casc_e_total_num    (e_total_num),
        .casc_e_total_den    (e_total_den),
        .casc_e_total_phase  (e_total_phase),
        .casc_e_total_anchor (e_total_anchor),
        .loc_valid           (loc_valid),
        .loc_tag             (loc_tag),
        .loc_num             (loc_num),
        .loc_den             (loc_den),
        .loc_anchor          (loc_anchor),
        .theta_prev          (theta_prev),
        .tp_valid            (tp_valid),
        .tot_valid           (tot_valid),
        .tot_tag             (tot_tag),
        .tot_num             (tot_num),
        .tot_den             (tot_den),
        .tot_phase           (tot_phase),
        .tot_anchor          (tot_anchor),
        .tot_timeout         (tot_timeout),
        .err_west_timeout    (err_west_timeout),
        .err_total_timeout   (err_total_timeout),
        .err_tag_drop        (err_tag_drop)
    );

    // Vectors
    reg [1:0]   seg_position [0:MAX_SEGMENTS-1];
    integer     seg_first [0:MAX_SEGMENTS-1];
    integer     seg_count [0:MAX_SEGMENTS-1];
    integer     seg_west [0:MAX_SEGMENTS-1];
    integer     seg_total [0:MAX_SEGMENTS-1];
    integer     seg_drop [0:MAX_SEGMENTS-1];

    reg [3:0]   s_tag [0:MAX_SYMBOLS-1];
    reg         s_good [0:MAX_SYMBOLS-1];
    reg         s_dmrs [0:MAX_SYMBOLS-1];
    reg         s_ptrs [0:MAX_SYMBOLS-1];
    reg         s_est [0:MAX_SYMBOLS-1];
    reg [15:0]  s_lambda [0:MAX_SYMBOLS-1];
    reg [5:0]   s_shift [0:MAX_SYMBOLS-1];
    integer     s_west_mode [0:MAX_SYMBOLS-1];
    integer     s_total_mode [0:MAX_SYMBOLS-1];
    integer     s_west_delay [0:MAX_SYMBOLS-1];
    integer     s_total_delay [0:MAX_SYMBOLS-1];
    reg [15:0]  s_phase [0:MAX_SYMBOLS-1];
    integer     s_ready_delay [0:MAX_SYMBOLS-1];
    reg [39:0]  s_west_num [0:MAX_SYMBOLS-1];
    reg [23:0]  s_west_den [0:MAX_SYMBOLS-1];
    reg         s_west_anchor [0:MAX_SYMBOLS-1];
    reg [39:0]  s_east_num [0:MAX_SYMBOLS-1];
    reg [23:0]  s_east_den [0:MAX_SYMBOLS-1];
    reg         s_east_anchor [0:MAX_SYMBOLS-1];
    reg [335:0] s_corr_i [0:MAX_SYMBOLS-1];
    reg [335:0] s_corr_q [0:MAX_SYMBOLS-1];
    reg [319:0] s_corr_p [0:MAX_SYMBOLS-1];
    reg [39:0]  x_loc_num [0:MAX_SYMBOLS-1];
    reg [23:0]  x_loc_den [0:MAX_SYMBOLS-1];
    reg         x_loc_anchor [0:MAX_SYMBOLS-1];
    reg [39:0]  x_sum_num [0:MAX_SYMBOLS-1];
    reg [23:0]  x_sum_den [0:MAX_SYMBOLS-1];
    reg         x_sum_anchor [0:MAX_SYMBOLS-1];
    reg         x_emit [0:MAX_SYMBOLS-1];
    reg         x_zero [0:MAX_SYMBOLS-1];
    reg [15:0]  x_phase [0:MAX_SYMBOLS-1];
    reg [127:0] x_cos [0:MAX_SYMBOLS-1];
    reg [127:0] x_sin [0:MAX_SYMBOLS-1];

    integer segments = 0;
    integer symbols = 0;
    integer file;
    integer code;
    integer seg;
    integer sym;
    integer field;
    integer count;
    reg [8*256-1:0] vector_path;
    reg [63:0] word [0:31];

    // Read one line of hex fields
    task automatic read_fields(input integer wanted);
        integer number;
        begin
            for (number = 0; number < wanted; number = number + 1) begin
                code = $fscanf(file, "%h", word[number]);
                if (code != 1) begin
                    $display("solver: bad vector file near symbol %0d", symbols);
                    $display("BENCH FAIL");
                    $finish;
                end
            end
        end
    endtask

    task automatic read_vectors;
        begin
            if (!$value$plusargs("vectors=%s", vector_path)) begin
                vector_path = "build/unit/pnce_solver/vectors.txt";
            end
            file = $fopen(vector_path, "r");
            if (file == 0) begin
                $display("solver: cannot open %0s", vector_path);
                $display("BENCH FAIL");
                $finish;
            end
            read_fields(1);
            segments = word[0];
            for (seg = 0; seg < segments; seg = seg + 1) begin
                read_fields(2);
                seg_position[seg] = word[0][1:0];
                seg_count[seg] = word[1];
                seg_first[seg] = symbols;
                for (sym = 0; sym < seg_count[seg]; sym = sym + 1) begin
                    read_fields(13);
                    s_tag[symbols] = word[0][3:0];
                    s_good[symbols] = word[1][0];
                    s_dmrs[symbols] = word[2][0];
                    s_ptrs[symbols] = word[3][0];
                    s_est[symbols] = word[4][0];
                    s_lambda[symbols] = word[5][15:0];
                    s_shift[symbols] = word[6][5:0];
                    s_west_mode[symbols] = word[7];
                    s_total_mode[symbols] = word[8];
                    s_west_delay[symbols] = word[9];
                    s_total_delay[symbols] = word[10];
                    s_phase[symbols] = word[11][15:0];
                    s_ready_delay[symbols] = word[12];
                    read_fields(6);
                    s_west_num[symbols] = word[0][39:0];
                    s_west_den[symbols] = word[1][23:0];
                    s_west_anchor[symbols] = word[2][0];
                    s_east_num[symbols] = word[3][39:0];
                    s_east_den[symbols] = word[4][23:0];
                    s_east_anchor[symbols] = word[5][0];
                    read_fields(24);
                    for (field = 0; field < 8; field = field + 1) begin
                        s_corr_i[symbols][42*field +: 42] = word[field][41:0];
                        s_corr_q[symbols][42*field +: 42] = word[8+field][41:0];
                        s_corr_p[symbols][40*field +: 40] = word[16+field][39:0];
                    end
                    read_fields(6);
                    x_loc_num[symbols] = word[0][39:0];
                    x_loc_den[symbols] = word[1][23:0];
                    x_loc_anchor[symbols] = word[2][0];
                    x_sum_num[symbols] = word[3][39:0];
                    x_sum_den[symbols] = word[4][23:0];
                    x_sum_anchor[symbols] = word[5][0];
                    read_fields(19);
                    x_emit[symbols] = word[0][0];
                    x_zero[symbols] = word[1][0];
                    x_phase[symbols] = word[2][15:0];
                    for (field = 0; field < 8; field = field + 1) begin
                        x_cos[symbols][16*field +: 16] = word[3+field][15:0];
                        x_sin[symbols][16*field +: 16] = word[11+field][15:0];
                    end
                    symbols = symbols + 1;
                end
                read_fields(3);
                seg_west[seg] = word[0];
                seg_total[seg] = word[1];
                seg_drop[seg] = word[2];
            end
            $fclose(file);
            $display("solver: %0d segments, %0d symbols read", segments, symbols);
        end
    endtask

    // Bench state
    integer errors = 0;
    integer cycle = 0;
    integer current = 0;
    integer start_cycle = 0;
    integer local_cycle = 0;
    integer total_time = -1;
    integer total_wrong_time = -1;
    integer ready_time = -1;
    integer phasor_seen = 0;
    integer phasor_taken = 0;
    integer local_seen = 0;
    integer closing_seen = 0;
    integer west_timeouts = 0;
    integer total_timeouts = 0;
    integer drops = 0;
    integer latency_local_min = 1000000;
    integer latency_local_max = 0;
    integer latency_finish_min = 1000000;
    integer latency_finish_max = 0;
    integer total_cycle = 0;
    integer latency_symbol_min = 1000000;
    integer latency_symbol_max = 0;
    reg [39:0] reply_num = 40'd0;
    reg [23:0] reply_den = 24'd0;
    reg        reply_anchor = 1'b0;
    reg [1:0]  sent_valid = 2'd0;
    reg [84:0] sent_total [0:1];
    reg        last_loc_valid = 1'b0;
    reg        last_tot_valid = 1'b0;

    task automatic mismatch(input [8*40-1:0] what, input [127:0] got, input [127:0] want);
        begin
            errors = errors + 1;
            if (errors <= 30) begin
                $display("solver: symbol %0d %0s: got %0h, expected %0h", current, what, got, want);
            end
        end
    endtask

    // One cycle: look at the outputs, then drive the inputs for the next edge
    task automatic step;
        begin
            @(negedge clk);
            cycle = cycle + 1;

            // Handshake and pulse rules
            if (!rst && sym_ready !== !busy) begin
                mismatch("sym_ready against busy", {127'd0, sym_ready}, {127'd0, !busy});
            end
            if (loc_valid && last_loc_valid) begin
                mismatch("loc_valid longer than a cycle", 128'd1, 128'd0);
            end
            if (tot_valid && last_tot_valid) begin
                mismatch("tot_valid longer than a cycle", 128'd1, 128'd0);
            end
            last_loc_valid = loc_valid;
            last_tot_valid = tot_valid;
            if (err_west_timeout) west_timeouts = west_timeouts + 1;
            if (err_total_timeout) total_timeouts = total_timeouts + 1;
            if (err_tag_drop) drops = drops + 1;

            // Local sum
            if (!rst && loc_valid) begin
                local_seen = local_seen + 1;
                local_cycle = cycle;
                if (cycle - start_cycle < latency_local_min) latency_local_min = cycle - start_cycle;
                if (cycle - start_cycle > latency_local_max) latency_local_max = cycle - start_cycle;
                if (loc_tag !== s_tag[current]) mismatch("loc_tag", {124'd0, loc_tag}, {124'd0, s_tag[current]});
                if (loc_num !== x_loc_num[current]) mismatch("loc_num", {88'd0, loc_num}, {88'd0, x_loc_num[current]});
                if (loc_den !== x_loc_den[current]) mismatch("loc_den", {104'd0, loc_den}, {104'd0, x_loc_den[current]});
                if (loc_anchor !== x_loc_anchor[current]) begin
                    mismatch("loc_anchor", {127'd0, loc_anchor}, {127'd0, x_loc_anchor[current]});
                end
                if (s_total_mode[current] == 4) begin
                    total_time = cycle + 345;
                end
            end

            // Running sum to the east neighbour
            if (!rst && e_sum_valid) begin
                if (cfg_position[1]) begin
                    mismatch("east sum at the chain end", 128'd1, 128'd0);
                end
                if (e_sum_tag !== s_tag[current]) mismatch("east tag", {124'd0, e_sum_tag}, {124'd0, s_tag[current]});
                if (e_sum_num !== x_sum_num[current]) mismatch("east num", {88'd0, e_sum_num}, {88'd0, x_sum_num[current]});
                if (e_sum_den !== x_sum_den[current]) mismatch("east den", {104'd0, e_sum_den}, {104'd0, x_sum_den[current]});
                if (e_sum_anchor !== x_sum_anchor[current]) begin
                    mismatch("east anchor", {127'd0, e_sum_anchor}, {127'd0, x_sum_anchor[current]});
                end
                reply_num = e_sum_num + s_east_num[current];
                reply_den = e_sum_den + s_east_den[current];
                reply_anchor = e_sum_anchor | s_east_anchor[current];
                case (s_total_mode[current])
                    1: total_time = cycle + s_total_delay[current];
                    2: begin
                        total_wrong_time = cycle + s_total_delay[current];
                        total_time = total_wrong_time + 4;
                    end
                    3: total_wrong_time = cycle + s_total_delay[current];
                    default: ;
                endcase
            end

            // Totals forwarded west
            if (!rst && w_total_valid) begin
                if (cfg_position[1]) begin
                    closing_seen = closing_seen + 1;
                    if (w_total_tag !== s_tag[current]) begin
                        mismatch("closing tag", {124'd0, w_total_tag}, {124'd0, s_tag[current]});
                    end
                    if (w_total_num !== x_sum_num[current]) begin
                        mismatch("closing num", {88'd0, w_total_num}, {88'd0, x_sum_num[current]});
                    end
                    if (w_total_den !== x_sum_den[current]) begin
                        mismatch("closing den", {104'd0, w_total_den}, {104'd0, x_sum_den[current]});
                    end
                    if (w_total_anchor !== x_sum_anchor[current]) begin
                        mismatch("closing anchor", {127'd0, w_total_anchor}, {127'd0, x_sum_anchor[current]});
                    end
                    if (w_total_phase !== x_phase[current]) begin
                        mismatch("closing phase", {112'd0, w_total_phase}, {112'd0, x_phase[current]});
                    end
                end else if (!sent_valid[1]) begin
                    mismatch("forwarded total without a total", 128'd1, 128'd0);
                end else if ({w_total_tag, w_total_num, w_total_den, w_total_phase, w_total_anchor} !== sent_total[1]) begin
                    mismatch("forwarded total", {43'd0, w_total_tag, w_total_num, w_total_den, w_total_phase,
                             w_total_anchor}, {43'd0, sent_total[1]});
                end
            end else if (!rst && !cfg_position[1] && sent_valid[1]) begin
                mismatch("total not forwarded", 128'd0, 128'd1);
            end

            // Phasors
            if (!rst && ph_valid && phasor_seen == 0) begin
                phasor_seen = 1;
                ready_time = cycle + s_ready_delay[current];
                if (cycle - total_cycle < latency_finish_min) latency_finish_min = cycle - total_cycle;
                if (cycle - total_cycle > latency_finish_max) latency_finish_max = cycle - total_cycle;
                if (cycle - start_cycle < latency_symbol_min) latency_symbol_min = cycle - start_cycle;
                if (cycle - start_cycle > latency_symbol_max) latency_symbol_max = cycle - start_cycle;
                if (ph_tag !== s_tag[current]) mismatch("ph_tag", {124'd0, ph_tag}, {124'd0, s_tag[current]});
                if (ph_emit !== x_emit[current]) mismatch("ph_emit", {127'd0, ph_emit}, {127'd0, x_emit[current]});
                if (ph_zero !== x_zero[current]) mismatch("ph_zero", {127'd0, ph_zero}, {127'd0, x_zero[current]});
                if (ph_cos !== x_cos[current]) mismatch("ph_cos", ph_cos, x_cos[current]);
                if (ph_sin !== x_sin[current]) mismatch("ph_sin", ph_sin, x_sin[current]);
            end
            if (tot_valid || tot_timeout) begin
                total_cycle = cycle;
            end
            // Drive the inputs for the next edge
            sym_valid = 1'b0;
            ph_ready = phasor_seen == 1 && phasor_taken == 0 && cycle >= ready_time;
            if (ph_ready && !ph_valid) begin
                mismatch("ph_valid dropped before ph_ready", 128'd0, 128'd1);
            end
            if (ph_ready) begin
                phasor_taken = 1;
            end
            w_sum_valid = 1'b0;
            if (s_west_mode[current] != 0 && cycle == start_cycle + 1 + s_west_delay[current]) begin
                w_sum_valid = 1'b1;
                w_sum_tag = s_west_mode[current] == 2 ? s_tag[current] ^ 4'd8 : s_tag[current];
                w_sum_num = s_west_num[current];
                w_sum_den = s_west_den[current];
                w_sum_anchor = s_west_anchor[current];
            end
            e_total_valid = 1'b0;
            if (!cfg_position[1] && (cycle == total_time || cycle == total_wrong_time)) begin
                e_total_valid = 1'b1;
                e_total_tag = cycle == total_wrong_time ? s_tag[current] ^ 4'd8 : s_tag[current];
                e_total_num = reply_num;
                e_total_den = reply_den;
                e_total_phase = s_phase[current];
                e_total_anchor = reply_anchor;
            end
            sent_valid = {sent_valid[0], e_total_valid};
            sent_total[1] = sent_total[0];
            sent_total[0] = {e_total_tag, e_total_num, e_total_den, e_total_phase, e_total_anchor};
        end
    endtask

    // Offer one symbol and follow it to its phasors
    task automatic run_symbol;
        integer limit;
        begin
            while (!sym_ready) begin
                step;
            end
            sym_valid = 1'b1;
            sym_tag = s_tag[current];
            sym_good = s_good[current];
            sym_dmrs = s_dmrs[current];
            sym_ptrs = s_ptrs[current];
            sym_est_valid = s_est[current];
            corr_i = s_corr_i[current];
            corr_q = s_corr_q[current];
            corr_p = s_corr_p[current];
            cfg_lambda = s_lambda[current];
            cfg_weight_shift = s_shift[current];
            start_cycle = cycle;
            total_time = -1;
            total_wrong_time = -1;
            phasor_seen = 0;
            phasor_taken = 0;
            local_seen = 0;
            closing_seen = 0;
            limit = cycle + 2000;
            while ((phasor_taken == 0 || total_time >= cycle || sent_valid != 2'd0) && cycle < limit) begin
                step;
            end
            if (cycle >= limit) begin
                mismatch("watchdog", 128'd0, 128'd1);
            end
            if (local_seen != 1) begin
                mismatch("loc_valid count", local_seen, 128'd1);
            end
            if (cfg_position[1] && closing_seen != 1) begin
                mismatch("closing total count", closing_seen, 128'd1);
            end
        end
    endtask

    initial begin
        read_vectors;
        for (seg = 0; seg < segments; seg = seg + 1) begin
            rst = 1'b1;
            cfg_position = seg_position[seg];
            current = seg_first[seg];
            repeat (5) step;
            rst = 1'b0;
            west_timeouts = 0;
            total_timeouts = 0;
            drops = 0;
            latency_local_min = 1000000;
            latency_local_max = 0;
            latency_finish_min = 1000000;
            latency_finish_max = 0;
            latency_symbol_min = 1000000;
            latency_symbol_max = 0;
            for (count = 0; count < seg_count[seg]; count = count + 1) begin
                current = seg_first[seg] + count;
                run_symbol;
            end
            repeat (400) step;
            if (west_timeouts != seg_west[seg]) mismatch("west time-outs", west_timeouts, seg_west[seg]);
            if (total_timeouts != seg_total[seg]) mismatch("total time-outs", total_timeouts, seg_total[seg]);
            if (drops != seg_drop[seg]) mismatch("dropped tags", drops, seg_drop[seg]);
            $display("solver: position %0d, %0d symbols, local sum after %0d to %0d cycles, phasors %0d to %0d cycles after the total, errors so far %0d",
                     seg_position[seg], seg_count[seg], latency_local_min, latency_local_max, latency_finish_min,
                     latency_finish_max, errors);
            $display("solver: position %0d, sym_valid to ph_valid %0d to %0d cycles", seg_position[seg],
                     latency_symbol_min, latency_symbol_max);
            $display("solver: position %0d events: %0d west time-outs, %0d total time-outs, %0d dropped tags",
                     seg_position[seg], west_timeouts, total_timeouts, drops);
        end
        $display("solver: %0d symbols, %0d mismatches", symbols, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
