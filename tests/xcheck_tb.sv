// Known outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.678;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int SETTLE_PCLK_CYCLES = 4;
  localparam int IDLE_PCLK_CYCLES = 40;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int SIGNALS = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // No traffic on the streams or the cascade
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [10:0]  s_axis_tuser = '0;
  logic         m_axis_tready = 1'b0;
  logic         casc_w_sum_valid = 1'b0;
  logic [3:0]   casc_w_sum_tag = '0;
  logic [39:0]  casc_w_sum_num = '0;
  logic [23:0]  casc_w_sum_den = '0;
  logic         casc_w_sum_anchor = 1'b0;
  logic         casc_e_total_valid = 1'b0;
  logic [3:0]   casc_e_total_tag = '0;
  logic [39:0]  casc_e_total_num = '0;
  logic [23:0]  casc_e_total_den = '0;
  logic [15:0]  casc_e_total_phase = '0;
  logic         casc_e_total_anchor = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [3:0]   m_axis_tuser;
  wire  [31:0]  m_axis_tkeep;
  wire          casc_w_total_valid;
  wire  [3:0]   casc_w_total_tag;
  wire  [39:0]  casc_w_total_num;
  wire  [23:0]  casc_w_total_den;
  wire  [15:0]  casc_w_total_phase;
  wire          casc_w_total_anchor;
  wire          casc_e_sum_valid;
  wire  [3:0]   casc_e_sum_tag;
  wire  [39:0]  casc_e_sum_num;
  wire  [23:0]  casc_e_sum_den;
  wire          casc_e_sum_anchor;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  pnce dut (.*);

  // Clocks
  initial begin
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PERIOD_NS / 4.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Control outputs watched for unknown values
  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
                             "casc_w_total_valid", "casc_e_sum_valid", "apb_pready", "apb_pslverr",
                             "scan_out", "apb_prdata in a read"};
  bit   watching = 1'b0;
  bit   unknown [SIGNALS];
  int   first_unknown_ns [SIGNALS];
  int   passed = 0;
  int   failed = 0;

  function automatic void note(int index, bit is_unknown);
    if (watching && is_unknown && !unknown[index]) begin
      unknown[index] = 1'b1;
      first_unknown_ns[index] = int'($realtime);
    end
  endfunction

  always @(negedge clk) begin
    note(0, $isunknown(s_axis_tready));
    note(1, $isunknown(m_axis_tvalid));
    note(2, $isunknown(m_axis_tlast));
    note(3, $isunknown(m_axis_tkeep));
    note(4, $isunknown(casc_w_total_valid));
    note(5, $isunknown(casc_e_sum_valid));
    note(8, $isunknown(scan_out));
  end

  always @(negedge pclk) begin
    note(6, $isunknown(apb_pready));
    note(7, $isunknown(apb_pslverr));
    note(8, $isunknown(scan_out));
  end

  // Judge one window and start the next
  task automatic judge(string window);
    for (int index = 0; index < SIGNALS; index++) begin
      if (index == 9 && window != "APB accesses") begin
        continue;
      end
      if (unknown[index]) begin
        failed++;
        $display("%s: %s unknown at %0d ns, FAIL", window, names[index], first_unknown_ns[index]);
      end else begin
        passed++;
        $display("%s: %s known, pass", window, names[index]);
      end
      unknown[index] = 1'b0;
    end
  endtask

  // Make one APB access and return its response
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output bit completed);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    completed = 1'b0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ACCESS_TIMEOUT);
    completed = apb_pready === 1'b1;
    read_data = apb_prdata;
    error = apb_pslverr;
    note(9, !write && $isunknown(apb_prdata));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Check that an access completes with the expected response
  task automatic expect_access(string label, bit write, logic [11:0] address, logic [31:0] data,
                               bit expected_error, bit check_data, logic [31:0] expected_data);
    logic [31:0] read_data;
    logic        error;
    bit          completed;
    access(write, address, data, read_data, error, completed);
    if (!completed) begin
      failed++;
      $display("access %s: no pready within %0d pclk cycles, FAIL", label, ACCESS_TIMEOUT);
    end else if (error !== expected_error || (check_data && read_data !== expected_data)) begin
      failed++;
      $display("access %s: pslverr %b, prdata %h, FAIL", label, error, read_data);
    end else begin
      passed++;
      $display("access %s: pslverr %b, prdata %h, pass", label, error, read_data);
    end
  endtask

  initial begin
    $display("holding both resets for %0.0f ns from an unknown start", RESET_NS);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    watching = 1'b1;

    // Stay idle with the weight sink not ready
    $display("idle for %0d pclk cycles", IDLE_PCLK_CYCLES);
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    judge("idle");

    // Make a few register accesses, then idle with the input enabled
    $display("APB accesses");
    m_axis_tready = 1'b1;
    expect_access("read ID", 1'b0, 12'h000, 32'h0, 1'b0, 1'b1, 32'h504E_4345);
    expect_access("write CTRL", 1'b1, 12'h004, 32'h0000_0007, 1'b0, 1'b0, 32'h0);
    expect_access("read CTRL", 1'b0, 12'h004, 32'h0, 1'b0, 1'b1, 32'h0000_0007);
    expect_access("write DMRS_MASK", 1'b1, 12'h008, 32'h0000_0804, 1'b0, 1'b0, 32'h0);
    expect_access("read STALLS", 1'b0, 12'h030, 32'h0, 1'b0, 1'b0, 32'h0);
    expect_access("write ID", 1'b1, 12'h000, 32'h1234_5678, 1'b1, 1'b0, 32'h0);
    expect_access("read unmapped", 1'b0, 12'h0FC, 32'h0, 1'b1, 1'b1, 32'h0);
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    judge("APB accesses");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("known-output check did not finish");
    $finish;
  end

endmodule
