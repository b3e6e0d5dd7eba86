// Cascade testbench

`timescale 1ns/1ps

module pnce_cascade_unit_tb;

    localparam integer WEST_WAIT = 160;
    localparam integer TOTAL_WAIT = 320;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.339 clk = ~clk;

    reg [1:0]  cfg_position = 2'd0;
    reg        w_sum_valid = 1'b0;
    reg [3:0]  w_sum_tag = 4'd0;
    reg [39:0] w_sum_num = 40'd0;
    reg [23:0] w_sum_den = 24'd0;
    reg        w_sum_anchor = 1'b0;
    reg        e_total_valid = 1'b0;
    reg [3:0]  e_total_tag = 4'd0;
    reg [39:0] e_total_num = 40'd0;
    reg [23:0] e_total_den = 24'd0;
    reg [15:0] e_total_phase = 16'd0;
    reg        e_total_anchor = 1'b0;
    reg        loc_valid = 1'b0;
    reg [3:0]  loc_tag = 4'd0;
    reg [39:0] loc_num = 40'd0;
    reg [23:0] loc_den = 24'd0;
    reg        loc_anchor = 1'b0;
    reg [15:0] theta_prev = 16'd0;
    reg        tp_valid = 1'b0;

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
    wire        tot_valid;
    wire [3:0]  tot_tag;
    wire [39:0] tot_num;
    wire [23:0] tot_den;
    wire [15:0] tot_phase;
    wire        tot_anchor;
    wire        tot_timeout;
    wire        err_west_timeout;
    wire        err_total_timeout;
    wire        err_tag_drop;

    pnce_cascade dut (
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

    integer seed = 1;
    integer cycle = 0;
    integer errors = 0;
    integer checks = 0;

    // Events seen at the outputs
    integer east_count = 0;
    integer east_cycle = -1;
    reg [68:0] east_seen = 69'd0;
    integer total_count = 0;
    integer total_cycle = -1;
    reg [84:0] total_seen = 85'd0;
    integer timeout_count = 0;
    integer timeout_cycle = -1;
    integer return_count = 0;
    integer return_cycle = -1;
    reg [84:0] return_seen = 85'd0;
    integer west_timeouts = 0;
    integer west_timeout_cycle = -1;
    integer total_timeouts = 0;
    integer drops = 0;
    integer drop_cycle = -1;
    reg last_east = 1'b0;
    reg last_total = 1'b0;
    reg last_return = 1'b0;

    task automatic check(input [8*48-1:0] what, input [127:0] got, input [127:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("cascade: %0s: got %0h, expected %0h (cycle %0d)", what, got, want, cycle);
            end
        end
    endtask

    // One cycle: record the outputs, then release the pulses
    task automatic tick;
        begin
            @(negedge clk);
            cycle = cycle + 1;
            if (e_sum_valid) begin
                east_count = east_count + 1;
                east_cycle = cycle;
                east_seen = {e_sum_tag, e_sum_num, e_sum_den, e_sum_anchor};
            end
            if (tot_valid) begin
                total_count = total_count + 1;
                total_cycle = cycle;
                total_seen = {tot_tag, tot_num, tot_den, tot_phase, tot_anchor};
            end
            if (tot_timeout) begin
                timeout_count = timeout_count + 1;
                timeout_cycle = cycle;
            end
            if (w_total_valid) begin
                return_count = return_count + 1;
                return_cycle = cycle;
                return_seen = {w_total_tag, w_total_num, w_total_den, w_total_phase, w_total_anchor};
            end
            if (err_west_timeout) begin
                west_timeouts = west_timeouts + 1;
                west_timeout_cycle = cycle;
            end
            if (err_total_timeout) total_timeouts = total_timeouts + 1;
            if (err_tag_drop) begin
                drops = drops + 1;
                drop_cycle = cycle;
            end
            if ((e_sum_valid && last_east) || (tot_valid && last_total) || (w_total_valid && last_return)) begin
                errors = errors + 1;
                $display("cascade: a valid pulse lasted more than one cycle (cycle %0d)", cycle);
            end
            last_east = e_sum_valid;
            last_total = tot_valid;
            last_return = w_total_valid;
            loc_valid = 1'b0;
            w_sum_valid = 1'b0;
            e_total_valid = 1'b0;
        end
    endtask

    task automatic ticks(input integer count);
        integer number;
        begin
            for (number = 0; number < count; number = number + 1) begin
                tick;
            end
        end
    endtask

    task automatic restart(input [1:0] position);
        begin
            rst = 1'b1;
            cfg_position = position;
            ticks(3);
            rst = 1'b0;
            east_count = 0;
            total_count = 0;
            timeout_count = 0;
            return_count = 0;
            west_timeouts = 0;
            total_timeouts = 0;
            drops = 0;
            tick;
        end
    endtask

    // Drive a local sum now; it is taken at the next edge
    task automatic send_local(input [3:0] tag, input [39:0] num, input [23:0] den, input anchor);
        begin
            loc_valid = 1'b1;
            loc_tag = tag;
            loc_num = num;
            loc_den = den;
            loc_anchor = anchor;
        end
    endtask

    task automatic send_west(input [3:0] tag, input [39:0] num, input [23:0] den, input anchor);
        begin
            w_sum_valid = 1'b1;
            w_sum_tag = tag;
            w_sum_num = num;
            w_sum_den = den;
            w_sum_anchor = anchor;
        end
    endtask

    task automatic send_total(input [3:0] tag, input [39:0] num, input [23:0] den, input [15:0] phase, input anchor);
        begin
            e_total_valid = 1'b1;
            e_total_tag = tag;
            e_total_num = num;
            e_total_den = den;
            e_total_phase = phase;
            e_total_anchor = anchor;
        end
    endtask

    reg [39:0] own_num;
    reg [23:0] own_den;
    reg [39:0] west_num;
    reg [23:0] west_den;
    reg [39:0] east_num;
    reg [23:0] east_den;
    reg [15:0] phase;
    integer local_cycle;
    integer arrival_cycle;
    integer send_cycle;
    integer round;

    task automatic random_operands;
        begin
            own_num = {$random(seed), $random(seed)};
            own_den = $random(seed);
            west_num = {$random(seed), $random(seed)};
            west_den = $random(seed);
            east_num = {$random(seed), $random(seed)};
            east_den = $random(seed);
            phase = $random(seed);
        end
    endtask

    // Single instance: its own sum is the total, with its own phase
    task automatic test_single;
        begin
            $display("cascade: single instance");
            restart(2'd3);
            for (round = 0; round < 20; round = round + 1) begin
                random_operands;
                tp_valid = round[0];
                theta_prev = phase;
                send_west(4'd3, west_num, west_den, 1'b1);
                send_total(4'd3, east_num, east_den, phase, 1'b1);
                tick;
                send_local(4'd3, own_num, own_den, round[1]);
                local_cycle = cycle;
                ticks(8);
                check("single total cycle", total_cycle, local_cycle + 4);
                check("single total", total_seen, {4'd3, own_num, own_den, round[0] ? phase : 16'd0, round[1]});
                check("single forwarded cycle", return_cycle, local_cycle + 4);
                check("single forwarded", return_seen, total_seen);
            end
            ticks(400);
            check("single east sums", east_count, 0);
            check("single totals", total_count, 20);
            check("single time-outs", timeout_count, 0);
            check("single dropped tags", drops, 0);
        end
    endtask

    // West end: west sums ignored, totals from the east, total time-out at 320 cycles
    task automatic test_west_end;
        begin
            $display("cascade: west end");
            restart(2'd1);
            for (round = 0; round < 20; round = round + 1) begin
                random_operands;
                send_west(4'd6, west_num, west_den, 1'b1);
                tick;
                send_local(4'd6, own_num, own_den, round[0]);
                local_cycle = cycle;
                ticks(5);
                check("west end east cycle", east_cycle, local_cycle + 2);
                check("west end east sum", east_seen, {4'd6, own_num, own_den, round[0]});
                if (round[1]) begin
                    send_total(4'd7, east_num, east_den, phase, 1'b0);
                    ticks(3);
                end
                send_total(4'd6, east_num, east_den, phase, round[2]);
                send_cycle = cycle;
                ticks(4);
                check("west end total cycle", total_cycle, send_cycle + 2);
                check("west end total", total_seen, {4'd6, east_num, east_den, phase, round[2]});
                check("west end forwarded cycle", return_cycle, send_cycle + 2);
                check("west end forwarded", return_seen, total_seen);
                ticks(20);
            end
            check("west end dropped tags", drops, 10);
            check("west end totals", total_count, 20);

            // Last cycle of the total wait, then one cycle late
            send_local(4'd9, own_num, own_den, 1'b0);
            local_cycle = cycle;
            ticks(TOTAL_WAIT - 1);
            send_total(4'd9, east_num, east_den, phase, 1'b0);
            ticks(5);
            check("total on the last cycle", total_cycle, local_cycle + TOTAL_WAIT + 1);
            check("no time-out on the last cycle", timeout_count, 0);
            send_local(4'd10, own_num, own_den, 1'b0);
            local_cycle = cycle;
            ticks(TOTAL_WAIT);
            send_total(4'd10, east_num, east_den, phase, 1'b0);
            ticks(5);
            check("time-out cycle", timeout_cycle, local_cycle + TOTAL_WAIT + 1);
            check("late total dropped", drop_cycle, local_cycle + TOTAL_WAIT + 2);
            check("west end time-outs", total_timeouts, 1);
            check("west end totals after the wait", total_count, 21);
            check("west end west time-outs", west_timeouts, 0);
        end
    endtask

    // Middle: held west sums, the one-cycle add, the west wait of 160 cycles
    task automatic test_middle;
        begin
            $display("cascade: middle");
            restart(2'd0);
            for (round = 0; round < 40; round = round + 1) begin
                random_operands;
                if (round[0]) begin
                    send_west(round[3:0], west_num, west_den, round[1]);
                    arrival_cycle = cycle;
                    ticks(1 + ($random(seed) & 31));
                    send_local(round[3:0], own_num, own_den, round[2]);
                    local_cycle = cycle;
                    ticks(4);
                    check("held west sum cycle", east_cycle, local_cycle + 2);
                end else begin
                    send_local(round[3:0], own_num, own_den, round[2]);
                    local_cycle = cycle;
                    ticks(1 + ($random(seed) % WEST_WAIT + WEST_WAIT) % WEST_WAIT);
                    send_west(round[3:0], west_num, west_den, round[1]);
                    arrival_cycle = cycle;
                    ticks(4);
                    check("one-cycle add", east_cycle, arrival_cycle + 2);
                end
                check("joined sum", east_seen, {round[3:0], west_num + own_num, west_den + own_den, round[1] | round[2]});
                send_total(round[3:0], east_num, east_den, phase, 1'b0);
                ticks(6);
                check("middle total", total_seen, {round[3:0], east_num, east_den, phase, 1'b0});
            end
            check("middle dropped tags", drops, 0);
            check("middle west time-outs", west_timeouts, 0);

            // West sum on the last cycle of the wait, then one cycle late
            random_operands;
            send_local(4'd1, own_num, own_den, 1'b0);
            local_cycle = cycle;
            ticks(WEST_WAIT - 1);
            send_west(4'd1, west_num, west_den, 1'b0);
            ticks(4);
            check("west sum on the last cycle", east_cycle, local_cycle + WEST_WAIT + 1);
            check("joined on the last cycle", east_seen, {4'd1, west_num + own_num, west_den + own_den, 1'b0});
            send_total(4'd1, east_num, east_den, phase, 1'b0);
            ticks(10);
            send_local(4'd2, own_num, own_den, 1'b1);
            local_cycle = cycle;
            ticks(WEST_WAIT);
            send_west(4'd2, west_num, west_den, 1'b0);
            ticks(4);
            check("west time-out cycle", west_timeout_cycle, local_cycle + WEST_WAIT + 1);
            check("own sum alone", east_cycle, local_cycle + WEST_WAIT + 2);
            check("own sum alone value", east_seen, {4'd2, own_num, own_den, 1'b1});
            send_total(4'd2, east_num, east_den, phase, 1'b0);
            ticks(10);

            // The late sum is dropped when the next local sum is ready
            check("late west sum kept", drops, 0);
            send_local(4'd3, own_num, own_den, 1'b0);
            local_cycle = cycle;
            ticks(4);
            check("late west sum dropped", drop_cycle, local_cycle + 2);

            // A wrong tag while waiting, then the right one
            ticks(20);
            send_west(4'd11, west_num, west_den, 1'b0);
            ticks(10);
            send_west(4'd3, west_num, west_den, 1'b1);
            arrival_cycle = cycle;
            ticks(4);
            check("sum after a wrong tag", east_cycle, arrival_cycle + 2);
            check("sum after a wrong tag value", east_seen, {4'd3, west_num + own_num, west_den + own_den, 1'b1});
            send_total(4'd3, east_num, east_den, phase, 1'b0);
            ticks(10);
            check("dropped tags so far", drops, 2);

            // A newer sum replaces the held one before the local sum
            send_west(4'd4, {40{1'b1}}, 24'd5, 1'b0);
            ticks(3);
            send_west(4'd4, west_num, west_den, 1'b0);
            ticks(3);
            send_local(4'd4, own_num, own_den, 1'b0);
            ticks(4);
            check("replaced sum", east_seen, {4'd4, west_num + own_num, west_den + own_den, 1'b0});
            check("replaced sum counted", drops, 3);

            send_total(4'd4, east_num, east_den, phase, 1'b0);
            ticks(10);

            // A west drop and a total drop in the same cycle count twice
            send_local(4'd7, own_num, own_den, 1'b0);
            ticks(3);
            send_west(4'd12, west_num, west_den, 1'b0);
            send_total(4'd13, east_num, east_den, phase, 1'b0);
            ticks(4);
            check("two drops in one cycle", drops, 5);
            send_west(4'd7, west_num, west_den, 1'b0);
            ticks(4);
            send_total(4'd7, east_num, east_den, phase, 1'b0);
            ticks(10);
            check("middle west time-outs after the wait", west_timeouts, 1);
            check("middle total time-outs", total_timeouts, 0);
        end
    endtask

    // East end: the joined sum is the total, with its own phase
    task automatic test_east_end;
        begin
            $display("cascade: east end");
            restart(2'd2);
            for (round = 0; round < 20; round = round + 1) begin
                random_operands;
                tp_valid = 1'b1;
                theta_prev = phase;
                send_local(4'd8, own_num, own_den, 1'b0);
                ticks(1 + ($random(seed) & 63));
                send_west(4'd8, west_num, west_den, round[0]);
                send_total(4'd8, east_num, east_den, 16'd0, 1'b1);
                arrival_cycle = cycle;
                ticks(6);
                check("east end total cycle", total_cycle, arrival_cycle + 4);
                check("east end total", total_seen, {4'd8, west_num + own_num, west_den + own_den, phase, round[0]});
                check("east end forwarded", return_seen, total_seen);
            end
            check("east end east sums", east_count, 0);
            check("east end dropped tags", drops, 0);
        end
    endtask

    // Reset in the middle of a wait
    task automatic test_reset;
        begin
            $display("cascade: reset while waiting");
            restart(2'd0);
            send_west(4'd5, west_num, west_den, 1'b0);
            tick;
            send_local(4'd6, own_num, own_den, 1'b0);
            ticks(10);
            rst = 1'b1;
            ticks(2);
            rst = 1'b0;
            ticks(WEST_WAIT + TOTAL_WAIT);
            check("no time-out after reset", west_timeouts + total_timeouts, 0);
            check("no east sum after reset", east_count, 0);
            send_local(4'd5, own_num, own_den, 1'b0);
            ticks(WEST_WAIT + 4);
            check("held sum cleared by reset", west_timeouts, 1);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("cascade: seed %0d", seed);
        ticks(3);
        test_single;
        test_west_end;
        test_middle;
        test_east_end;
        test_reset;
        $display("cascade: %0d checks, %0d mismatches", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $display("cascade: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
