// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 64'hC3A5_0F96_E1D2_4B78;
  localparam real HALF_PERIOD_NS = 5.0;

  // Shift mode with both resets released
  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs held still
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

  // Chain lengths from the stitch report
  int  chain_length [CHAINS];
  bit  chain_done [CHAINS];
  bit  chain_failed [CHAINS];
  int  passed = 0;
  int  failed = 0;

  initial begin
    string file_name;
    int    handle;
    int    chain;
    int    length;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE given");
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    foreach (chain_length[index]) begin
      chain_length[index] = 0;
    end
    while ($fscanf(handle, "%d %d", chain, length) == 2) begin
      chain_length[chain] = length;
    end
    $fclose(handle);
    foreach (chain_length[index]) begin
      if (chain_length[index] < 1) begin
        $fatal(1, "chain %0d has no length in %s", index, file_name);
      end
    end
  end

  // Clocks in phase, so every chain shifts on the same edges whatever its clock
  initial begin
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // Turn the pattern by the chain number, so that no two chains carry the same stream
  function automatic logic pattern_bit(int chain, int index);
    return PATTERN[(index + 5 * chain) % PATTERN_BITS];
  endfunction

  // Drive and check each chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    int shifts = 0;

    always @(posedge clk) begin
      shifts <= shifts + 1;
    end

    // Present the next bit and read scan_out half a period before each shift
    always @(negedge clk) begin
      int length;
      logic expected;
      length = chain_length[chain];
      if (length > 0 && !chain_done[chain]) begin
        if (shifts >= length) begin
          expected = pattern_bit(chain, shifts - length) ^ length[0];
          if (scan_out[chain] !== expected && !chain_failed[chain]) begin
            chain_failed[chain] = 1'b1;
            $display("chain %2d: bit %0d came out as %b after %0d shifts, expected %b", chain,
                     shifts - length, scan_out[chain], shifts, expected);
          end
        end
        if (shifts == length + PATTERN_BITS - 1) begin
          chain_done[chain] = 1'b1;
          if (chain_failed[chain]) begin
            failed++;
            $display("chain %2d: %4d flops, FAIL", chain, length);
          end else begin
            passed++;
            $display("chain %2d: %4d flops, %0d bits out after %0d shifts, %s, pass", chain, length,
                     PATTERN_BITS, length, length[0] ? "inverted" : "not inverted");
          end
        end
        scan_in[chain] <= pattern_bit(chain, shifts);
      end
    end
  end

  // Finish when every chain has shifted its pattern out
  initial begin
    #1;
    $display("shifting %0d bits through %0d chains", PATTERN_BITS, CHAINS);
    wait (passed + failed == CHAINS);
    #(4 * HALF_PERIOD_NS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000.0;
    $display("%0d passed, %0d failed", passed, CHAINS - passed);
    $error("scan shift did not finish");
    $finish;
  end

endmodule
