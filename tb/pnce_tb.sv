// pnce top-level testbench
`timescale 1ns/1ps

module pnce_tb;

  localparam real RESET_NS = 40.0;
  localparam int STALL_LIMIT = 40000;
  localparam int IDLE_CYCLES = 4096;
  localparam int TAKE_CYCLES = 32;
  localparam int HOLD_CYCLES = 300;

  real   period_ns = 0.678;
  real   pclk_phase_ns = 0.0;
  string test = "workload";
  string cases = "tests/cases";
  int    seed = 1;
  bit    broken = 0;
  bit    trimmed = 0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic test_mode = 0;

  wire [255:0] s_axis_tdata;
  wire         s_axis_tvalid;
  wire         s_axis_tready;
  wire         s_axis_tlast;
  wire [10:0]  s_axis_tuser;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tready;
  wire         m_axis_tlast;
  wire [3:0]   m_axis_tuser;
  wire [31:0]  m_axis_tkeep;
  wire         casc_w_sum_valid;
  wire [3:0]   casc_w_sum_tag;
  wire [39:0]  casc_w_sum_num;
  wire [23:0]  casc_w_sum_den;
  wire         casc_w_sum_anchor;
  wire         casc_w_total_valid;
  wire [3:0]   casc_w_total_tag;
  wire [39:0]  casc_w_total_num;
  wire [23:0]  casc_w_total_den;
  wire [15:0]  casc_w_total_phase;
  wire         casc_w_total_anchor;
  wire         casc_e_sum_valid;
  wire [3:0]   casc_e_sum_tag;
  wire [39:0]  casc_e_sum_num;
  wire [23:0]  casc_e_sum_den;
  wire         casc_e_sum_anchor;
  wire         casc_e_total_valid;
  wire [3:0]   casc_e_total_tag;
  wire [39:0]  casc_e_total_num;
  wire [23:0]  casc_e_total_den;
  wire [15:0]  casc_e_total_phase;
  wire         casc_e_total_anchor;
  wire         apb_psel;
  wire         apb_penable;
  wire         apb_pwrite;
  wire [11:0]  apb_paddr;
  wire [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  pnce dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tkeep        (m_axis_tkeep),
    .casc_w_sum_valid    (casc_w_sum_valid),
    .casc_w_sum_tag      (casc_w_sum_tag),
    .casc_w_sum_num      (casc_w_sum_num),
    .casc_w_sum_den      (casc_w_sum_den),
    .casc_w_sum_anchor   (casc_w_sum_anchor),
    .casc_w_total_valid  (casc_w_total_valid),
    .casc_w_total_tag    (casc_w_total_tag),
    .casc_w_total_num    (casc_w_total_num),
    .casc_w_total_den    (casc_w_total_den),
    .casc_w_total_phase  (casc_w_total_phase),
    .casc_w_total_anchor (casc_w_total_anchor),
    .casc_e_sum_valid    (casc_e_sum_valid),
    .casc_e_sum_tag      (casc_e_sum_tag),
    .casc_e_sum_num      (casc_e_sum_num),
    .casc_e_sum_den      (casc_e_sum_den),
    .casc_e_sum_anchor   (casc_e_sum_anchor),
    .casc_e_total_valid  (casc_e_total_valid),
    .casc_e_total_tag    (casc_e_total_tag),
    .casc_e_total_num    (casc_e_total_num),
    .casc_e_total_den    (casc_e_total_den),
    .casc_e_total_phase  (casc_e_total_phase),
    .casc_e_total_anchor (casc_e_total_anchor),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  pnce_agent agent (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tkeep        (m_axis_tkeep),
    .casc_w_sum_valid    (casc_w_sum_valid),
    .casc_w_sum_tag      (casc_w_sum_tag),
    .casc_w_sum_num      (casc_w_sum_num),
    .casc_w_sum_den      (casc_w_sum_den),
    .casc_w_sum_anchor   (casc_w_sum_anchor),
    .casc_w_total_valid  (casc_w_total_valid),
    .casc_w_total_tag    (casc_w_total_tag),
    .casc_w_total_num    (casc_w_total_num),
    .casc_w_total_den    (casc_w_total_den),
    .casc_w_total_phase  (casc_w_total_phase),
    .casc_w_total_anchor (casc_w_total_anchor),
    .casc_e_sum_valid    (casc_e_sum_valid),
    .casc_e_sum_tag      (casc_e_sum_tag),
    .casc_e_sum_num      (casc_e_sum_num),
    .casc_e_sum_den      (casc_e_sum_den),
    .casc_e_sum_anchor   (casc_e_sum_anchor),
    .casc_e_total_valid  (casc_e_total_valid),
    .casc_e_total_tag    (casc_e_total_tag),
    .casc_e_total_num    (casc_e_total_num),
    .casc_e_total_den    (casc_e_total_den),
    .casc_e_total_phase  (casc_e_total_phase),
    .casc_e_total_anchor (casc_e_total_anchor),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // Compute clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock, with a phase that follows the seed
  initial begin
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    pclk_phase_ns = real'((value * 7919) % 10000) / 1000.0;
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  // Watchdog
  real watchdog_ns = 200000.0;

  initial begin
    #1.0;
    #(watchdog_ns);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test, watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic real phase_ns(int step, int steps);
    return period_ns * (real'(step) + 0.5) / real'(steps);
  endfunction

  function automatic real random_phase_ns();
    return period_ns * real'(agent.random_range(2, 98)) / 100.0;
  endfunction

  // Power-on reset from an unknown state
  task automatic power_on(real length_ns);
    #0.5;
    rst_n = 0;
    presetn = 0;
    #(length_ns);
    rst_n = 1;
    presetn = 1;
    repeat (4) @(posedge clk);
    if ($isunknown({s_axis_tready, m_axis_tvalid, casc_e_sum_valid, casc_w_total_valid}))
      agent.fail($sformatf("control output unknown after reset: tready %b m_tvalid %b e_sum %b w_total %b",
                           s_axis_tready, m_axis_tvalid, casc_e_sum_valid, casc_w_total_valid));
    @(posedge pclk);
    if ($isunknown(apb_pready))
      agent.fail("apb_pready unknown after reset");
  endtask

  // Both resets at a random phase of clk
  task automatic full_reset(real length_ns);
    @(posedge clk);
    #(random_phase_ns());
    rst_n = 0;
    presetn = 0;
    agent.compute_reset(0);
    agent.shadow_reset();
    #(length_ns);
    rst_n = 1;
    presetn = 1;
  endtask

  // Wait until the source has handed over a beat index
  task automatic wait_beats(int target);
    int idle;
    int previous;
    idle = 0;
    while (!broken && agent.source_index < target) begin
      previous = agent.accepted_beats;
      @(posedge clk);
      if (agent.accepted_beats == previous)
        idle++;
      else
        idle = 0;
      if (idle > STALL_LIMIT) begin
        agent.fail($sformatf("input stalled at beat %0d of %0d", agent.source_index, agent.in_data.size()));
        broken = 1;
      end
    end
  endtask

  // Wait for every expected weight beat
  task automatic wait_weights();
    int idle;
    int previous;
    int size;
    idle = 0;
    size = agent.sink_after_reset ? agent.reset_data.size() : agent.expect_data.size();
    while (!broken && agent.sink_index < size) begin
      previous = agent.sink_index;
      @(posedge clk);
      if (agent.sink_index == previous)
        idle++;
      else
        idle = 0;
      if (idle > STALL_LIMIT) begin
        agent.fail($sformatf("weights stopped after %0d of %0d beats", agent.sink_index, size));
        broken = 1;
      end
    end
    repeat (400) @(posedge clk);
  endtask

  // Wait until nothing is in flight
  task automatic drain();
    int waited;
    waited = 0;
    while (!broken && !(agent.cycle - agent.last_output_cycle > 600 && agent.cycle - agent.last_handshake_cycle > 600 &&
                        m_axis_tvalid !== 1'b1 && agent.event_cycle.size() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        agent.fail("output never went idle");
        broken = 1;
      end
    end
  endtask

  // Stream a loaded case, with the writes due between symbols
  task automatic stream_case();
    int symbols;
    symbols = agent.symbol_first.size();
    agent.sink_check = 1;
    agent.cascade_check = 1;
    for (int s = 1; s < symbols && !broken; s++) begin
      if (agent.config_at(s)) begin
        agent.source_start(agent.symbol_first[s]);
        wait_beats(agent.symbol_first[s]);
        drain();
        agent.apply_config(s, 1);
      end
    end
    agent.source_start(agent.in_data.size());
    wait_beats(agent.in_data.size());
  endtask

  function automatic longint expected(string key, longint fallback);
    if (agent.expect_value.exists(key))
      return agent.expect_value[key];
    return fallback;
  endfunction

  // Status registers against the stream
  task automatic finish_case(bit after_reset, bit check_stalls);
    int symbols;
    longint errors_expected;
    wait_weights();
    if (after_reset || trimmed) begin
      symbols = agent.count_last(after_reset);
      errors_expected = 0;
    end else begin
      symbols = int'(expected("reg_symbols", agent.count_last(0)));
      errors_expected = expected("reg_errors", 0);
    end
    agent.check_status(symbols, errors_expected, check_stalls);
  endtask

  // One case from reset to its last weight
  task automatic run_case(string folder, int symbols = 0, bit check_stalls = 1);
    if (broken)
      return;
    agent.case_restart();
    agent.load_case({cases, "/", folder});
    agent.trim_case(symbols);
    trimmed = symbols > 0;
    full_reset(100.0);
    agent.apply_config(0);
    stream_case();
    finish_case(0, check_stalls);
  endtask

  // Throughput and latency figures
  task automatic report_figures();
    int symbols;
    int outputs;
    int input_cycles;
    int output_cycles;
    int symbol_cycles;
    symbols = agent.tlast_cycle.size();
    outputs = agent.out_last_cycle.size();
    if (symbols < 3 || outputs < 3) begin
      agent.fail("too few symbols for the figures");
      return;
    end
    input_cycles = (agent.tlast_cycle[symbols - 1] - agent.tlast_cycle[1] + symbols - 3) / (symbols - 2);
    output_cycles = (agent.out_last_cycle[outputs - 1] - agent.out_last_cycle[1] + outputs - 3) / (outputs - 2);
    symbol_cycles = input_cycles > output_cycles ? input_cycles : output_cycles;
    for (int i = 0; i < agent.out_first_cycle.size(); i++)
      if (agent.out_input_index[i] >= 0)
        $display("symbol %0d: first weight %0d cycles after its last beat", agent.out_input_index[i],
                 agent.out_first_cycle[i] - agent.tlast_cycle[agent.out_input_index[i]]);
    $display("input %0d and output %0d cycles per symbol", input_cycles, output_cycles);
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE latency_cycles %0d", agent.latency_worst);
    $display("FIGURE load_start_ns %0d", int'($ceil(agent.first_time_in[1])));
    $display("FIGURE load_end_ns %0d", int'($floor(agent.tlast_time[symbols - 1])));
  endtask

  // Sustained slot, then an idle window
  task automatic run_workload();
    real idle_start;
    watchdog_ns = 120000.0;
    power_on(100.0);
    run_case("workload");
    if (broken)
      return;
    report_figures();
    repeat (1000) @(posedge clk);
    idle_start = $realtime;
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_start_ns %0d", int'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", int'($floor($realtime)));
  endtask

  // Offer a symbol's last beat with a set number of weight beats owed
  // The sink stalls m_axis_tready once exactly owed beats of the previous symbol are left, and only then does the
  // source offer the last beat. At 128 owed it must be taken at once. Above, it must wait while the sink stays
  // stalled, and be taken at once when one more weight beat leaves.
  task automatic last_beat_at(int symbol, int owed);
    int last_index;
    int waited;
    int offered;
    last_index = symbol + 1 < agent.symbol_first.size() ? agent.symbol_first[symbol + 1] - 1 : agent.in_data.size() - 1;
    agent.source_start(last_index);
    wait_beats(last_index);
    if (broken)
      return;
    if (agent.owed_beats <= owed) begin
      agent.fail($sformatf("only %0d weight beats owed when symbol %0d is short of its last beat", agent.owed_beats,
                           symbol));
      broken = 1;
      return;
    end

    // Stall the sink at the count
    agent.owed_hold = owed;
    waited = 0;
    while (!broken && !(agent.owed_beats == owed && m_axis_tready === 1'b0)) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        agent.fail($sformatf("weight beats owed stayed at %0d, never fell to %0d", agent.owed_beats, owed));
        broken = 1;
      end
    end
    repeat (2) @(posedge clk);

    // Offer the last beat
    offered = agent.cycle;
    agent.source_start(last_index + 1);
    if (owed > agent.TAIL_BEATS) begin
      repeat (HOLD_CYCLES) @(posedge clk);
      if (agent.source_index > last_index) begin
        agent.fail($sformatf("last beat of symbol %0d taken with %0d weight beats owed", symbol, owed));
        broken = 1;
        return;
      end
      $display("last beat of symbol %0d offered with %0d weight beats owed: held for %0d cycles", symbol, owed,
               HOLD_CYCLES);
      agent.owed_hold = agent.TAIL_BEATS;
      waited = 0;
      while (!broken && agent.owed_beats > agent.TAIL_BEATS && waited <= TAKE_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      offered = agent.owed_cycle;
    end
    waited = 0;
    while (!broken && agent.source_index <= last_index && waited <= TAKE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (agent.source_index <= last_index) begin
      agent.fail($sformatf("last beat of symbol %0d not taken %0d cycles after %0d weight beats were owed", symbol,
                           TAKE_CYCLES, agent.TAIL_BEATS));
      broken = 1;
    end else begin
      $display("last beat of symbol %0d taken at cycle +%0d from %0d weight beats owed", symbol,
               agent.last_handshake_cycle - offered, agent.TAIL_BEATS);
    end
    agent.owed_hold = -1;
  endtask

  // The last-beat throttle at its bound, on symbols 3 to 5 of the workload (PTRS, plain, PTRS)
  task automatic run_last_beat();
    agent.valid_percent = 100;
    agent.ready_percent = 100;
    agent.case_restart();
    agent.load_case({cases, "/workload"});
    agent.trim_case(6);
    trimmed = 1;
    full_reset(100.0);
    agent.apply_config(0);
    agent.sink_check = 1;
    agent.cascade_check = 1;
    last_beat_at(4, agent.TAIL_BEATS);
    last_beat_at(5, agent.TAIL_BEATS + 1);
    if (broken)
      return;
    finish_case(0, 1);
  endtask

  // Random gaps on both streams, then the last-beat throttle at its bound
  task automatic run_backpressure();
    watchdog_ns = 150000.0;
    power_on(100.0);
    agent.valid_percent = agent.random_range(60, 95);
    agent.ready_percent = agent.random_range(30, 90);
    $display("source offers %0d%% of cycles, sink ready %0d%%", agent.valid_percent, agent.ready_percent);
    run_case("workload", 7);
    run_last_beat();
  endtask

  // Idle gaps before symbols
  // The input gate closes at a cycle that the ports do not show while tvalid is low, so the gap lengths sweep the
  // first 32 cycles after a last beat, where the input side drains, and one long gap closes every gate.
  task automatic run_idle_gaps();
    int symbols;
    int close;
    watchdog_ns = 120000.0;
    power_on(100.0);
    agent.case_restart();
    agent.load_case({cases, "/workload"});
    agent.trim_case(12);
    trimmed = 1;
    full_reset(100.0);
    agent.apply_config(0);
    symbols = agent.symbol_first.size();

    // Plan one gap before every symbol and one inside it, where tready was high just before
    agent.gap_plan[1] = 300;
    for (int s = 1; s < symbols; s++)
      agent.beat_gap_plan[agent.symbol_first[s] + agent.random_range(0, 3166)] = (seed * 7 + s * 5) % 40;
    for (int s = 2; s < symbols; s++) begin
      agent.gap_plan[s] = (seed * 11 + s * 3) % 32;
      if (agent.shadow[2][agent.symbol_tag[s]])
        $display("gap of %0d cycles before DMRS symbol %0d", agent.gap_plan[s], s);
      else
        $display("gap of %0d cycles before symbol %0d", agent.gap_plan[s], s);
    end
    agent.close_watch = 1;
    agent.gate_close_cycles = -1;
    stream_case();
    close = agent.gate_close_cycles;
    if (close >= 0)
      $display("in the long gap s_axis_tready last fell %0d cycles after the last beat", close);
    finish_case(0, 1);
  endtask

  // Register map and access rules
  task automatic register_test();
    logic [11:0] unmapped[6] = '{12'h02C, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit aborted;
    $display("register map");
    agent.apb_read_check(12'h000, 32'h504E_4345);
    for (int i = 1; i <= 10; i++)
      agent.apb_read_check(12'(i * 4), agent.register_reset(12'(i * 4)));
    agent.apb_read_check(12'h030, 0);
    agent.apb_read_check(12'h034, 0);
    agent.apb_read_check(12'h038, 0);
    for (int i = 1; i <= 10; i++) begin
      address = 12'(i * 4);
      data = agent.random32();
      if (i == 1)
        data[0] = 0;
      agent.apb_write_check(address, data);
      agent.apb_write_check(address | 12'(agent.random_range(1, 3)), ~data & ~32'h1);
      agent.apb_read_check(address | 12'(agent.random_range(1, 3)), ~data & ~32'h1 & agent.register_mask(address));
    end
    agent.apb_write(12'h000, 32'hFFFF_FFFF, aborted);
    agent.apb_read_check(12'h000, 32'h504E_4345);
    agent.apb_write(12'h034, 32'h1234_5678, aborted);
    agent.apb_read_check(12'h034, 0);
    foreach (unmapped[i]) begin
      address = unmapped[i];
      agent.apb_read(address, value, aborted);
      if (!aborted && value !== 0)
        agent.fail($sformatf("unmapped read 0x%03h returned %08h", address, value));
      agent.apb_write(address, 32'hA5A5_5A5A, aborted);
    end
    for (int i = 1; i <= 10; i++)
      agent.apb_write_check(12'(i * 4), agent.register_reset(12'(i * 4)));
  endtask

  task automatic run_apb_change();
    watchdog_ns = 100000.0;
    power_on(100.0);
    register_test();
    run_case("apb_change");
  endtask

  // Reset sweeps

  // A one-beat symbol ends resync (or is a framing error) and proves that the input takes beats again.
  task automatic load_short_stream(int partial);
    logic [255:0] data;
    logic [10:0] user;
    user = agent.in_user[0];
    agent.in_last.delete();
    agent.in_user.delete();
    agent.in_data.delete();
    for (int i = 0; i < partial; i++) begin
      data = {agent.random32(), agent.random32(), agent.random32(), agent.random32(),
              agent.random32(), agent.random32(), agent.random32(), agent.random32()};
      agent.in_last.push_back(0);
      agent.in_user.push_back(user);
      agent.in_data.push_back(data);
    end
    agent.in_last.push_back(1);
    agent.in_user.push_back(user);
    agent.in_data.push_back(0);
    agent.source_index = 0;
    agent.source_offered = 0;
    agent.source_run = 1;
    agent.source_limit = agent.in_data.size();
  endtask

  // Check that tready follows CTRL.ENABLE
  task automatic check_enable_follows(bit enable_expected, logic [31:0] ctrl);
    load_short_stream(0);
    repeat (150) @(posedge clk);
    if (!enable_expected && agent.source_index != 0)
      agent.fail("beat taken while CTRL.ENABLE reads 0");
    if (!enable_expected)
      agent.apb_write_check(12'h004, ctrl);
    wait_beats(1);
  endtask

  // Reset in each cycle of a configuration transfer
  task automatic sweep_transfer(bit compute, bit apb, int iterations);
    logic [31:0] ctrl;
    logic [31:0] value;
    int length;
    int start;
    int step;
    int offset;
    bit aborted;
    ctrl = agent.shadow[1];

    // Measure one transfer
    start = agent.cycle;
    agent.apb_write(12'h014, agent.shadow[5], aborted);
    length = agent.cycle - start + 4;
    step = (length + iterations - 1) / iterations;
    if (step < 1)
      step = 1;
    $display("configuration write takes %0d clk cycles, reset swept over them in steps of %0d", length - 4, step);

    for (int j = 0; j < length && !broken; j += step) begin
      offset = j;
      fork
        begin
          agent.apb_write(12'h004, ctrl, aborted);
          if (!apb && aborted)
            agent.fail("write aborted by rst_n alone");
        end
        begin
          repeat (offset) @(posedge clk);
          #(phase_ns(j, 7));
          if (compute) begin
            rst_n = 0;
            agent.compute_reset(0);
          end
          if (apb) begin
            presetn = 0;
            agent.apb_abort = 1;
          end
          #(RESET_NS);
          rst_n = 1;
          presetn = 1;
          agent.apb_abort = 0;
        end
      join
      if (apb) begin
        agent.shadow_reset();
        agent.apb_read_check(12'h004, 0);
        check_enable_follows(0, ctrl);
      end else begin
        agent.apb_read_check(12'h004, ctrl);
        check_enable_follows(1, ctrl);
      end
      if (compute) begin
        agent.apb_read(12'h034, value, aborted);
        if (!aborted && value !== 0)
          agent.fail($sformatf("SYMBOLS reads %0d after discarded symbols only", value));
      end
    end
  endtask

  // Reset at several phases of a beat, in idle windows and during an exchange
  task automatic sweep_beats(bit compute, bit apb, int iterations);
    logic [31:0] ctrl;
    logic [31:0] value;
    int scenario;
    bit aborted;
    ctrl = agent.shadow[1];
    for (int i = 0; i < iterations && !broken; i++) begin
      scenario = i % 4;
      agent.valid_percent = scenario == 1 ? 50 : 100;
      if (scenario == 2) begin
        repeat (agent.random_range(200, 400)) @(posedge clk);
      end else begin
        load_short_stream(agent.random_range(4, 60));
        repeat (scenario == 3 ? agent.random_range(70, 300) : agent.random_range(1, 50)) @(posedge clk);
      end
      @(posedge clk);
      #(phase_ns(i, iterations));
      if (compute) begin
        rst_n = 0;
        agent.compute_reset(0);
      end
      if (apb)
        presetn = 0;
      #(RESET_NS);
      rst_n = 1;
      presetn = 1;
      agent.valid_percent = 100;

      // Access both ports in the first cycle after the reset
      if (apb) begin
        agent.shadow_reset();
        agent.apb_read_check(12'h004, 0);
        agent.apb_write_check(12'h004, ctrl);
      end else begin
        agent.apb_read_check(12'h000, 32'h504E_4345);
      end
      if (!broken && agent.source_index < agent.in_data.size())
        wait_beats(agent.in_data.size());
      if (scenario == 2 || agent.source_index >= agent.in_data.size()) begin
        load_short_stream(0);
        wait_beats(1);
      end
      if (compute) begin
        agent.apb_read(12'h034, value, aborted);
        if (!aborted && value !== 0)
          agent.fail($sformatf("SYMBOLS reads %0d after discarded symbols only", value));
      end
    end
  endtask

  // Bit-exact slot with one reset inside symbol K
  function automatic string domains(bit compute, bit apb);
    string text;
    text = "both domains";
    if (!apb)
      text = "the compute domain";
    else if (!compute)
      text = "the APB domain";
    return text;
  endfunction

  // presetn alone leaves the compute side running, so its case needs the full stream without a reset.
  task automatic reset_in_traffic(bit compute, bit apb);
    int reset_symbol;
    int beat;
    int target;
    int resumed;
    agent.case_restart();
    if (compute) begin
      agent.load_case({cases, "/resets"});
      agent.read_output({cases, "/resets/out_reset.hex"}, 1);
      reset_symbol = int'(expected("reset_symbol", -1));
      if (reset_symbol < 1 || reset_symbol >= agent.symbol_first.size()) begin
        agent.fail("resets: expect.txt gives no usable reset_symbol");
        broken = 1;
        return;
      end
      beat = agent.random_range(1, 3100);
    end else begin
      agent.load_case({cases, "/channels"});
      reset_symbol = agent.symbol_first.size() / 2;
      beat = agent.random_range(1000, 3100);
    end
    full_reset(RESET_NS);
    agent.apply_config(0);
    agent.sink_check = 1;
    agent.cascade_check = 1;
    target = agent.symbol_first[reset_symbol] + beat;
    agent.source_start(agent.in_data.size());
    wait_beats(target);
    if (broken)
      return;
    @(posedge clk);
    #(random_phase_ns());
    $display("reset of %s at beat %0d of symbol %0d, %0d weight beats seen", domains(compute, apb), beat,
             reset_symbol, agent.sink_index);
    if (compute) begin
      rst_n = 0;
      agent.compute_reset(1);
    end
    if (apb)
      presetn = 0;
    if (compute && apb)
      agent.source_withdraw();
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    resumed = agent.accepted_beats;

    // After both resets, software starts a new stream from its first symbol, in the first cycle.
    if (compute && apb) begin
      agent.case_restart();
      agent.load_case({cases, "/channels"});
      agent.shadow_reset();
      agent.source_start(agent.in_data.size());
      agent.apply_config(0);
      wait_beats(agent.in_data.size());
      finish_case(0, 0);
      return;
    end

    // Configure again at once when the APB side was reset
    if (apb) begin
      agent.shadow_reset();
      agent.apply_config(0);
    end else begin
      agent.apb_read_check(12'h000, 32'h504E_4345);
    end
    wait_beats(agent.in_data.size());
    finish_case(compute, 0);
    if (compute && agent.beats_after_resync != agent.BEATS_PER_SYMBOL * agent.count_last(1))
      agent.fail($sformatf("%0d beats after resync for %0d good symbols", agent.beats_after_resync,
                           agent.count_last(1)));
    if (!compute && agent.accepted_beats != agent.in_data.size())
      agent.fail($sformatf("source handed over %0d of %0d beats", agent.accepted_beats, agent.in_data.size()));
    $display("%0d beats after the reset", agent.accepted_beats - resumed);
  endtask

  // Release presetn just after a pclk edge and read ID at once
  task automatic access_after_presetn(bit bypass, output int waits);
    logic [31:0] value;
    bit aborted;
    test_mode = bypass;
    @(posedge pclk);
    #1.0;
    presetn = 0;
    #(RESET_NS);
    @(posedge pclk);
    #1.0;
    presetn = 1;
    agent.shadow_reset();
    agent.apb_read(12'h000, value, aborted);
    waits = agent.apb_waits;
    if (aborted || value !== 32'h504E_4345)
      agent.fail($sformatf("ID read after presetn with test_mode %0d: %08h", bypass, value));
    test_mode = 0;
  endtask

  // In test mode the pin bypasses the synchronizer's two pclk edges, so the first access completes that much sooner.
  task automatic check_test_mode();
    int functional;
    int bypassed;
    access_after_presetn(0, functional);
    access_after_presetn(1, bypassed);
    $display("ID read after presetn: %0d wait states in functional mode, %0d in test mode", functional, bypassed);
    if (bypassed + 2 > functional)
      agent.fail($sformatf("test_mode does not bypass the presetn synchronizer (%0d and %0d wait states)",
                           functional, bypassed));
  endtask

  // Release rst_n just before a pclk edge and write a RW register at once
  task automatic write_after_rst_n(bit bypass, output int waits);
    logic [11:0] address;
    bit aborted;
    address = 12'h028;
    test_mode = bypass;
    @(posedge pclk);
    #1.0;
    rst_n = 0;
    #(RESET_NS);
    @(posedge pclk);
    #(10.0 - 2.5 * period_ns);
    rst_n = 1;
    agent.apb_write(address, agent.register_reset(address), aborted);
    waits = agent.apb_waits;
    if (aborted)
      agent.fail($sformatf("write after rst_n with test_mode %0d aborted", bypass));
    test_mode = 0;
  endtask

  // The write waits until the APB side sees the compute side out of reset, two clk edges after the
  // synchronizer. Releasing 2.5 clk periods before a pclk edge puts that between the second and fourth clk edge,
  // so it makes the pclk edge in test mode and misses it in functional mode.
  task automatic check_compute_test_mode();
    int functional;
    int bypassed;
    write_after_rst_n(0, functional);
    write_after_rst_n(1, bypassed);
    $display("write after rst_n: %0d wait states in functional mode, %0d in test mode", functional, bypassed);
    if (bypassed + 1 > functional)
      agent.fail($sformatf("test_mode does not bypass the rst_n synchronizer (%0d and %0d wait states)",
                           functional, bypassed));
  endtask

  task automatic run_reset(bit compute, bit apb);
    watchdog_ns = 150000.0;
    power_on(RESET_NS);
    if (compute && !apb)
      check_compute_test_mode();
    if (apb)
      check_test_mode();
    agent.case_restart();
    agent.load_case({cases, "/resets"});
    agent.apply_config(0);
    agent.sink_check = 1;
    agent.sink_restart(0, 1);
    agent.cascade_check = 1;
    agent.cascade_generic = 1;
    sweep_beats(compute, apb, 12);
    sweep_transfer(compute, apb, 160);
    agent.cascade_generic = 0;
    reset_in_traffic(compute, apb);
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    agent.seed(seed);
    $display("run %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test, seed, period_ns, pclk_phase_ns);
    case (test)
      "workload":      run_workload();
      "channels":      begin power_on(100.0); run_case("channels"); run_case("negative_mean"); end
      "corner_values": begin power_on(100.0); run_case("corner_values"); end
      "chain_ends":    begin power_on(100.0); run_case("chain_ends"); end
      "tag_errors":    begin power_on(100.0); run_case("tag_errors"); end
      "apb_change":    run_apb_change();
      "two_slots":     begin power_on(100.0); run_case("first_weights"); run_case("two_slots"); end
      "backpressure":  run_backpressure();
      "idle_gaps":     run_idle_gaps();
      "reset_compute": run_reset(1, 0);
      "reset_apb":     run_reset(0, 1);
      "reset_both":    run_reset(1, 1);
      default:         agent.fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d weight beats and %0d input beats in the last case, %0d errors", agent.sink_index,
             agent.accepted_beats, agent.errors);
    $display("%0d good last beats taken, at most %0d weight beats owed at one", agent.good_lasts, agent.owed_worst);
    if (agent.errors == 0 && !broken)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
