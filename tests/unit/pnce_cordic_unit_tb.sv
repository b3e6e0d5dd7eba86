// CORDIC testbench

`timescale 1ns/1ps

module pnce_cordic_unit_tb;

    localparam integer MAX_VECTORS = 100000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    reg        in_valid = 1'b0;
    reg        in_rotate = 1'b0;
    reg [3:0]  in_index = 4'd0;
    reg [44:0] in_x = 45'd0;
    reg [44:0] in_y = 45'd0;
    reg [15:0] in_phase = 16'd0;

    wire        out_valid;
    wire        out_rotate;
    wire [3:0]  out_index;
    wire [15:0] out_angle;
    wire [15:0] out_cos;
    wire [15:0] out_sin;

    pnce_cordic dut (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (in_valid),
        .in_rotate  (in_rotate),
        .in_index   (in_index),
        .in_x       (in_x),
        .in_y       (in_y),
        .in_phase   (in_phase),
        .out_valid  (out_valid),
        .out_rotate (out_rotate),
        .out_index  (out_index),
        .out_angle  (out_angle),
        .out_cos    (out_cos),
        .out_sin    (out_sin)
    );

    always #0.339 clk = ~clk;

    reg        vector_rotate [0:MAX_VECTORS-1];
    reg [44:0] vector_x [0:MAX_VECTORS-1];
    reg [44:0] vector_y [0:MAX_VECTORS-1];
    reg [15:0] vector_phase [0:MAX_VECTORS-1];
    reg [15:0] expect_angle [0:MAX_VECTORS-1];
    reg [15:0] expect_cos [0:MAX_VECTORS-1];
    reg [15:0] expect_sin [0:MAX_VECTORS-1];

    integer seed = 1;
    integer count = 0;
    integer sent = 0;
    integer received = 0;
    integer errors = 0;
    integer cycles = 0;
    integer file;
    integer code;
    integer index;
    reg [8*256-1:0] vector_path;
    reg [3:0] r_mode;
    reg [47:0] r_x;
    reg [47:0] r_y;
    reg [15:0] r_phase;
    reg [15:0] r_angle;
    reg [15:0] r_cos;
    reg [15:0] r_sin;

    // Read the vectors
    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = "build/unit/pnce_cordic/vectors.txt";
        end
        file = $fopen(vector_path, "r");
        if (file == 0) begin
            $display("cordic: cannot open %0s", vector_path);
            $display("BENCH FAIL");
            $finish;
        end
        code = $fscanf(file, "%d\n", count);
        if (code != 1 || count > MAX_VECTORS) begin
            $display("cordic: bad vector count");
            $display("BENCH FAIL");
            $finish;
        end
        for (index = 0; index < count; index = index + 1) begin
            code = $fscanf(file, "%h %h %h %h %h %h %h\n", r_mode, r_x, r_y, r_phase, r_angle, r_cos, r_sin);
            if (code != 7) begin
                $display("cordic: bad vector line %0d", index);
                $display("BENCH FAIL");
                $finish;
            end
            vector_rotate[index] = r_mode[0];
            vector_x[index] = r_x[44:0];
            vector_y[index] = r_y[44:0];
            vector_phase[index] = r_phase;
            expect_angle[index] = r_angle;
            expect_cos[index] = r_cos;
            expect_sin[index] = r_sin;
        end
        $fclose(file);
        $display("cordic: %0d vectors read, seed %0d", count, seed);
    end

    // Drive one vector per cycle with random gaps
    always @(negedge clk) begin
        cycles = cycles + 1;
        if (cycles == 4) begin
            rst = 1'b0;
        end
        in_valid = 1'b0;
        in_x = {$random(seed), $random(seed)};
        in_y = {$random(seed), $random(seed)};
        in_phase = $random(seed);
        in_rotate = $random(seed);
        if (!rst && sent < count && ($random(seed) & 7) != 0) begin
            in_valid = 1'b1;
            in_rotate = vector_rotate[sent];
            in_index = sent[3:0];
            in_x = vector_x[sent];
            in_y = vector_y[sent];
            in_phase = vector_phase[sent];
            sent = sent + 1;
        end
    end

    // Check results in order
    always @(negedge clk) begin
        if (!rst && out_valid) begin
            if (out_index != received[3:0] || out_rotate != vector_rotate[received]) begin
                errors = errors + 1;
                $display("cordic: result %0d out of order", received);
            end else if (vector_rotate[received]) begin
                if (out_cos !== expect_cos[received] || out_sin !== expect_sin[received]) begin
                    errors = errors + 1;
                    if (errors <= 20) begin
                        $display("cordic: phase %04h gave (%04h, %04h), expected (%04h, %04h)", vector_phase[received],
                                 out_cos, out_sin, expect_cos[received], expect_sin[received]);
                    end
                end
            end else if (out_angle !== expect_angle[received]) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("cordic: atan2(%012h, %012h) gave %04h, expected %04h", vector_x[received],
                             vector_y[received], out_angle, expect_angle[received]);
                end
            end
            received = received + 1;
            if (received % 20000 == 0) begin
                $display("cordic: %0d results checked", received);
            end
            if (received == count) begin
                $display("cordic: %0d results, %0d mismatches", received, errors);
                if (errors == 0) begin
                    $display("BENCH PASS");
                end else begin
                    $display("BENCH FAIL");
                end
                $finish;
            end
        end
    end

    // Watchdog
    always @(negedge clk) begin
        if (cycles > 4 * count + 1000) begin
            $display("cordic: watchdog after %0d cycles, %0d results", cycles, received);
            $display("BENCH FAIL");
            $finish;
        end
    end

endmodule
