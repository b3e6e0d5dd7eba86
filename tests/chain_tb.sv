// Four-carrier cascade testbench
`timescale 1ns/1ps

module chain_tb;

  localparam int CARRIERS = 4;
  localparam int MAX_SKEW = 100;
  localparam int BEAT_INTERVAL = 4;
  localparam int STALL_LIMIT = 40000;
  localparam real RESET_NS = 40.0;
  localparam int EAST_LEAD = 32;
  localparam int EAST_LAG = 64;
  localparam int RESET_EDGES = 3;
  localparam logic [3:0] SOLVER_COMMIT = 4'd9;
  localparam int SUBARRAYS = 8;
  localparam int SUBCARRIERS = 1584;
  localparam real PI = 3.14159265358979;
  localparam int BURST_EARLY = 24;
  localparam int BURST_SLACK = 2;
  localparam int BURST_STEPS = 8;

  real period_ns = 0.678;
  string folder = "tests/cases/chain4";
  string reset_point = "middle";
  string skew_name = "";
  string discard_name = "";
  string burst_name = "";
  bit  preset_skew = 0;
  int  seed = 1;
  int  stage = 0;
  int  start_cycle = 0;
  int  finished = 0;
  bit  broken = 0;

  logic clk = 0;
  logic pclk = 0;
  logic presetn = 1;
  logic rst_n [CARRIERS];

  // Neighbour links
  // Sum link k enters carrier k from the west, and total link k leaves carrier k to the west.
  wire        sum_valid  [CARRIERS + 1];
  wire [3:0]  sum_tag    [CARRIERS + 1];
  wire [39:0] sum_num    [CARRIERS + 1];
  wire [23:0] sum_den    [CARRIERS + 1];
  wire        sum_anchor [CARRIERS + 1];
  wire        total_valid  [CARRIERS + 1];
  wire [3:0]  total_tag    [CARRIERS + 1];
  wire [39:0] total_num    [CARRIERS + 1];
  wire [23:0] total_den    [CARRIERS + 1];
  wire [15:0] total_phase  [CARRIERS + 1];
  wire        total_anchor [CARRIERS + 1];

  assign sum_valid[0] = 1'b0;
  assign sum_tag[0] = 4'h0;
  assign sum_num[0] = 40'h0;
  assign sum_den[0] = 24'h0;
  assign sum_anchor[0] = 1'b0;
  assign total_valid[CARRIERS] = 1'b0;
  assign total_tag[CARRIERS] = 4'h0;
  assign total_num[CARRIERS] = 40'h0;
  assign total_den[CARRIERS] = 24'h0;
  assign total_phase[CARRIERS] = 16'h0;
  assign total_anchor[CARRIERS] = 1'b0;

  // Per-carrier results for the latency figure
  int tlast_cycles [CARRIERS][$];
  int tlast_tags [CARRIERS][$];
  int first_cycles [CARRIERS][$];
  int first_inputs [CARRIERS][$];
  int skew [CARRIERS];

  // Cycles from each symbol's last beat to its sum leaving the carrier
  int sum_gap [CARRIERS][int];

  // Cycle in which a west sum of each tag last reached the carrier
  int west_cycle [CARRIERS][int];

  // Reset plan of the vectors, one entry per reset
  // A reset falls at beat RESET_BEAT of its symbol, after the last beat and before the sum leaves, or while the
  // total of the symbol passes. A reset with a release is held into that symbol and lets go at beat RESET_BEAT.
  localparam int RESET_INSIDE = 0;
  localparam int RESET_SUM = 1;
  localparam int RESET_TOTAL = 2;
  localparam int RESET_LAST = 3;
  localparam int RESET_BEAT = 1584;
  localparam int LAST_LEAD = 8;
  int reset_count = 0;
  int reset_instance [$];
  int reset_symbol [$];
  int reset_kind [$];
  int reset_release [$];
  int reset_phase [$];
  bit reset_reached [$];
  int reset_cycle [$];
  int reset_last_cycle [$];
  int reset_gap [$];
  int reset_west [$];
  int reset_tag [$];
  int reset_hold [$];
  int reset_taken [$];

  // Carrier whose symbol arrives as a burst, that symbol, and the cycles by which its last beat follows the others'
  int burst_instance = -1;
  int burst_symbol = -1;
  int burst_cycles = 0;

  // Whether each carrier's cascade was in reset when the total of a tag reached its east edge
  bit total_in_reset [CARRIERS][int];

  // Cycle in which each carrier's local sum of a tag was ready
  int local_cycle [CARRIERS][int];

  // Solver restarts seen, by tag
  bit restart_seen [CARRIERS][int];

  // Cycle in which each symbol's local sum was ready
  int ready_cycle [CARRIERS][int];

  // Rotation of the weights against the phase ramp, one line per carrier and symbol
  int      lanes = 0;
  int      rotation_instance [$];
  int      rotation_tag [$];
  int      rotation_reference [$];
  int      rotation_ideal [$];
  int      rotation_bound [$];
  int      rotation_model [$];
  bit      rotation_done [$];
  bit      rotation_cut [$];
  longint  rotation_real [CARRIERS][SUBARRAYS];
  longint  rotation_imag [CARRIERS][SUBARRAYS];
  shortint reference_i [CARRIERS][SUBARRAYS][SUBCARRIERS];
  shortint reference_q [CARRIERS][SUBARRAYS][SUBCARRIERS];
  int      reference_tag [CARRIERS];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int value;
    value = 1;
    void'($value$plusargs("seed=%d", value));
    #(real'((value * 7919) % 10000) / 1000.0);
    forever #5.0 pclk = ~pclk;
  end

  // Watchdog
  initial begin
    #400000.0;
    $display("ERROR watchdog: chain still going");
    $display("BENCH FAIL");
    $finish;
  end

  for (genvar i = 0; i < CARRIERS; i++) begin : carrier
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
    wire         apb_psel;
    wire         apb_penable;
    wire         apb_pwrite;
    wire [11:0]  apb_paddr;
    wire [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;
    wire         unused_sum_valid;
    wire [3:0]   unused_sum_tag;
    wire [39:0]  unused_sum_num;
    wire [23:0]  unused_sum_den;
    wire         unused_sum_anchor;
    wire         unused_total_valid;
    wire [3:0]   unused_total_tag;
    wire [39:0]  unused_total_num;
    wire [23:0]  unused_total_den;
    wire [15:0]  unused_total_phase;
    wire         unused_total_anchor;

    pnce dut (
      .clk                 (clk),
      .rst_n               (rst_n[i]),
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
      .casc_w_sum_valid    (sum_valid[i]),
      .casc_w_sum_tag      (sum_tag[i]),
      .casc_w_sum_num      (sum_num[i]),
      .casc_w_sum_den      (sum_den[i]),
      .casc_w_sum_anchor   (sum_anchor[i]),
      .casc_w_total_valid  (total_valid[i]),
      .casc_w_total_tag    (total_tag[i]),
      .casc_w_total_num    (total_num[i]),
      .casc_w_total_den    (total_den[i]),
      .casc_w_total_phase  (total_phase[i]),
      .casc_w_total_anchor (total_anchor[i]),
      .casc_e_sum_valid    (sum_valid[i + 1]),
      .casc_e_sum_tag      (sum_tag[i + 1]),
      .casc_e_sum_num      (sum_num[i + 1]),
      .casc_e_sum_den      (sum_den[i + 1]),
      .casc_e_sum_anchor   (sum_anchor[i + 1]),
      .casc_e_total_valid  (total_valid[i + 1]),
      .casc_e_total_tag    (total_tag[i + 1]),
      .casc_e_total_num    (total_num[i + 1]),
      .casc_e_total_den    (total_den[i + 1]),
      .casc_e_total_phase  (total_phase[i + 1]),
      .casc_e_total_anchor (total_anchor[i + 1]),
      .apb_psel            (apb_psel),
      .apb_penable         (apb_penable),
      .apb_pwrite          (apb_pwrite),
      .apb_paddr           (apb_paddr),
      .apb_pwdata          (apb_pwdata),
      .apb_prdata          (apb_prdata),
      .apb_pready          (apb_pready),
      .apb_pslverr         (apb_pslverr),
      .scan_en             (1'b0),
      .test_mode           (1'b0),
      .scan_in             (16'h0000),
      .scan_out            (scan_out)
    );

    pnce_agent #(.NEIGHBOURS(0)) agent (
      .clk                 (clk),
      .pclk                (pclk),
      .rst_n               (rst_n[i]),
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
      .casc_w_sum_valid    (unused_sum_valid),
      .casc_w_sum_tag      (unused_sum_tag),
      .casc_w_sum_num      (unused_sum_num),
      .casc_w_sum_den      (unused_sum_den),
      .casc_w_sum_anchor   (unused_sum_anchor),
      .casc_w_total_valid  (total_valid[i]),
      .casc_w_total_tag    (total_tag[i]),
      .casc_w_total_num    (total_num[i]),
      .casc_w_total_den    (total_den[i]),
      .casc_w_total_phase  (total_phase[i]),
      .casc_w_total_anchor (total_anchor[i]),
      .casc_e_sum_valid    (sum_valid[i + 1]),
      .casc_e_sum_tag      (sum_tag[i + 1]),
      .casc_e_sum_num      (sum_num[i + 1]),
      .casc_e_sum_den      (sum_den[i + 1]),
      .casc_e_sum_anchor   (sum_anchor[i + 1]),
      .casc_e_total_valid  (unused_total_valid),
      .casc_e_total_tag    (unused_total_tag),
      .casc_e_total_num    (unused_total_num),
      .casc_e_total_den    (unused_total_den),
      .casc_e_total_phase  (unused_total_phase),
      .casc_e_total_anchor (unused_total_anchor),
      .apb_psel            (apb_psel),
      .apb_penable         (apb_penable),
      .apb_pwrite          (apb_pwrite),
      .apb_paddr           (apb_paddr),
      .apb_pwdata          (apb_pwdata),
      .apb_prdata          (apb_prdata),
      .apb_pready          (apb_pready),
      .apb_pslverr         (apb_pslverr)
    );

    // Time the sum of each symbol
    // The east end sends no east sum, so its own total leaving west stands for it.
    always @(posedge clk) begin
      int symbol;
      bit leaves;
      if (stage >= 2 && sum_valid[i] === 1'b1)
        west_cycle[i][int'(sum_tag[i])] = agent.cycle;
      leaves = (i == CARRIERS - 1) ? total_valid[i] === 1'b1 : sum_valid[i + 1] === 1'b1;
      if (stage >= 2 && leaves) begin
        symbol = -1;
        foreach (agent.tlast_tag[k])
          if (agent.tlast_tag[k] == ((i == CARRIERS - 1) ? total_tag[i] : sum_tag[i + 1]))
            symbol = k;
        if (symbol >= 0 && !sum_gap[i].exists(symbol)) begin
          sum_gap[i][symbol] = agent.cycle - agent.tlast_cycle[symbol];
          $display("carrier %0d: sum of symbol %0d left %0d cycles after its last beat", i, symbol,
                   sum_gap[i][symbol]);
        end
      end
    end

    // Keep the last beat of a short or long symbol where the radio sends it
    // The source paces beats by their index, so every symbol after one of another length would leave the other
    // carriers' grid. Such a symbol starts later by the beats that it lacks, once the beat before it is offered.
    initial begin
      int length;
      wait (agent.source_run);
      for (int k = 0; k < agent.symbol_first.size() && !broken; k++) begin
        length = (k + 1 < agent.symbol_first.size() ? agent.symbol_first[k + 1] : agent.in_data.size()) -
                 agent.symbol_first[k];
        if (length == 2 * SUBCARRIERS)
          continue;
        if (k > 0)
          wait ((agent.source_index == agent.symbol_first[k] - 1 && agent.source_offered) ||
                agent.source_index >= agent.symbol_first[k] || broken);
        agent.pace_start += (2 * SUBCARRIERS - length) * BEAT_INTERVAL;
        $display("carrier %0d: symbol %0d has %0d beats, so its beats start %0d cycles later", i, k, length,
                 (2 * SUBCARRIERS - length) * BEAT_INTERVAL);
      end
    end

    // Time the local sum of each symbol
    // The local sum has no port, so this reads the solver's output inside the instance.
    always @(posedge clk) begin
      if (stage >= 2 && rst_n[i] === 1'b1 && dut.loc_valid === 1'b1) begin
        local_cycle[i][int'(dut.loc_tag)] = agent.cycle;
        foreach (agent.tlast_tag[k])
          if (agent.tlast_tag[k] == dut.loc_tag) begin
            ready_cycle[i][k] = agent.cycle;
            $display("carrier %0d: local sum of symbol %0d ready %0d cycles after its last beat", i, k,
                     agent.cycle - agent.tlast_cycle[k]);
          end
      end
    end

    // Report each time-out as it is counted, and fail one that the model does not count in a burst case
    // The model's counts run from the carrier's last reset, as the status register's do.
    int west_timeouts = 0;
    int total_timeouts = 0;

    always @(posedge clk) begin
      if (rst_n[i] !== 1'b1) begin
        west_timeouts = 0;
        total_timeouts = 0;
      end else if (stage >= 2) begin
        if (dut.err_west_timeout === 1'b1) begin
          west_timeouts++;
          $display("carrier %0d: west time-out in cycle %0d", i, agent.cycle);
          if (burst_name != "" && west_timeouts > expected_value(i, "errors_west_timeout", 0))
            agent.fail($sformatf("west time-out in cycle %0d, %0d counted, the model counts %0d", agent.cycle,
                                 west_timeouts, expected_value(i, "errors_west_timeout", 0)));
        end
        if (dut.err_total_timeout === 1'b1) begin
          total_timeouts++;
          $display("carrier %0d: total time-out in cycle %0d", i, agent.cycle);
          if (burst_name != "" && total_timeouts > expected_value(i, "errors_total_timeout", 0))
            agent.fail($sformatf("total time-out in cycle %0d, %0d counted, the model counts %0d", agent.cycle,
                                 total_timeouts, expected_value(i, "errors_total_timeout", 0)));
        end
      end
    end

    // Note whether the cascade was in reset when a total reached the east edge
    // The east input register takes the pulse at this edge, so the reset that counts is the one before it.
    always @(posedge clk)
      if (stage >= 2 && total_valid[i + 1] === 1'b1)
        total_in_reset[i][int'(total_tag[i + 1])] = dut.rst_cascade === 1'b1;

    // Check each restart decision of the solver against the model
    // The decision is taken in the commit state of a symbol that has its total, and the model lists one for every
    // such symbol.
    always @(posedge clk) begin
      string key;
      string seen;
      string model;
      int tag;
      if (stage >= 2 && dut.u_solver.state == SOLVER_COMMIT && dut.u_solver.timed_out === 1'b0) begin
        tag = int'(dut.u_solver.symbol_tag);
        key = $sformatf("%0d.restart_%0d", i, tag);
        restart_seen[i][tag] = 1;
        seen = dut.u_solver.restart === 1'b1 ? "restarted" : "kept";
        if (!agent.expect_value.exists(key)) begin
          agent.fail($sformatf("solver closed symbol %0d with a total, which the model does not", tag));
        end else if (int'(dut.u_solver.restart) != int'(agent.expect_value[key])) begin
          model = agent.expect_value[key] != 0 ? "restarts" : "keeps it";
          agent.fail($sformatf("solver %s the origin at symbol %0d, the model %s", seen, tag, model));
        end else if (dut.u_solver.restart === 1'b1) begin
          $display("carrier %0d: origin restarted at symbol %0d", i, tag);
        end
      end
    end

    // Measure the rotation of each symbol's weights against the DMRS symbol they were estimated in
    int rotation_beat = 0;
    int rotation_line = -1;
    bit rotation_open = 0;
    bit rotation_store = 0;
    bit rotation_reset = 0;

    always @(posedge clk) begin
      int subarray;
      int subcarrier;
      shortint weight_i;
      shortint weight_q;

      // Let a reset cut the weights of the symbols taken before it
      if (rst_n[i] !== 1'b1) begin
        if (stage >= 2 && !rotation_reset)
          foreach (rotation_tag[k])
            if (rotation_instance[k] == i && !rotation_done[k])
              foreach (agent.tlast_tag[n])
                if (int'(agent.tlast_tag[n]) == rotation_tag[k])
                  rotation_cut[k] = 1;
        rotation_reset = 1;
        rotation_open = 0;
        reference_tag[i] = -1;
      end else if (stage >= 2 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (!rotation_open) begin
          rotation_open = 1;
          rotation_beat = 0;
          rotation_line = find_rotation(i, int'(m_axis_tuser));
          rotation_store = rotation_line >= 0 && rotation_reference[rotation_line] == rotation_tag[rotation_line];
          for (int s = 0; s < SUBARRAYS; s++) begin
            rotation_real[i][s] = 0;
            rotation_imag[i][s] = 0;
          end
          if (rotation_line >= 0 && !rotation_store && reference_tag[i] != rotation_reference[rotation_line])
            agent.fail($sformatf("no weights of symbol %0d to measure the rotation of symbol %0d against",
                                 rotation_reference[rotation_line], rotation_tag[rotation_line]));
        end
        if (rotation_line >= 0 && lanes > 0) begin
          for (int j = 0; j < lanes; j++) begin
            subarray = (rotation_beat / SUBCARRIERS) * lanes + j;
            subcarrier = rotation_beat % SUBCARRIERS;
            if (subarray < SUBARRAYS) begin
              weight_i = m_axis_tdata[32 * j + 16 +: 16];
              weight_q = m_axis_tdata[32 * j +: 16];
              if (rotation_store) begin
                reference_i[i][subarray][subcarrier] = weight_i;
                reference_q[i][subarray][subcarrier] = weight_q;
              end else begin
                rotation_real[i][subarray] += longint'(weight_i) * reference_i[i][subarray][subcarrier] +
                                              longint'(weight_q) * reference_q[i][subarray][subcarrier];
                rotation_imag[i][subarray] += longint'(weight_q) * reference_i[i][subarray][subcarrier] -
                                              longint'(weight_i) * reference_q[i][subarray][subcarrier];
              end
            end
          end
        end
        rotation_beat++;
        if (m_axis_tlast === 1'b1) begin
          rotation_open = 0;
          if (rotation_line >= 0 && rotation_store) begin
            reference_tag[i] = rotation_tag[rotation_line];
            rotation_done[rotation_line] = 1;
          end else if (rotation_line >= 0 && reference_tag[i] == rotation_reference[rotation_line]) begin
            close_rotation(i, rotation_line);
          end
        end
      end
      if (rst_n[i] === 1'b1)
        rotation_reset = 0;
    end

    // Configure, stream and check one carrier
    initial begin
      int idle;
      int previous;
      int size;
      int target;
      int delay;
      int tag;
      int first;
      int beats;
      int offset;
      int due;
      int predicted;
      int spacing;
      int mark_cycles [2];
      int mark_beats [2];
      agent.name = $sformatf("carrier %0d", i);
      wait (stage >= 1);
      agent.seed(seed * 4 + i);
      agent.case_restart();
      agent.load_case(folder, $sformatf("%0d", i));
      if (carrier_reset(i))
        agent.read_output({folder, $sformatf("/out%0d_reset.hex", i)}, 1);
      agent.apply_config(0);
      agent.sink_check = 1;
      agent.cascade_check = 1;
      finished++;
      wait (stage >= 2);

      // Offer one beat every four cycles, shifted by the skew
      // The radio delivers a symbol in about 13,000 cycles, so back-to-back input would let DMRS pacing split the carriers.
      agent.pace_interval = BEAT_INTERVAL;
      agent.pace_start = start_cycle + skew[i];
      if (i != burst_instance)
        agent.source_start(agent.in_data.size());

      // Hold the burst symbol back, then send it back to back
      // Every carrier starts at the same cycle here, so the pace of this carrier's own beats gives the cycle of the
      // others' last beat. The stream starts a little early, and gaps near the symbol's start take up the
      // difference, so that the rest of the symbol, its tail included, streams back to back.
      if (i == burst_instance) begin
        first = agent.symbol_first[burst_symbol];
        beats = agent.symbol_first[burst_symbol + 1] - first;
        agent.source_start(first);
        while (agent.tlast_cycle.size() < burst_symbol && !broken)
          @(posedge clk);
        offset = agent.tlast_cycle[burst_symbol - 1] - (agent.pace_start + (first - 1) * BEAT_INTERVAL);
        due = agent.pace_start + (first + beats - 1) * BEAT_INTERVAL + offset;
        target = due + burst_cycles;
        $display("carrier %0d: symbol %0d held back, its last beat due at cycle %0d, %0d after the others'", i,
                 burst_symbol, target, burst_cycles);
        while (agent.cycle < target - 2 * (beats - 1) - BURST_EARLY && !broken)
          @(posedge clk);
        agent.source_start(agent.in_data.size());

        // Measure the pace between two beats, then plan a gap after each of several later beats while it is early
        for (int k = 0; k < 2; k++) begin
          while (agent.source_index <= first + 16 + 32 * k && !broken)
            @(posedge clk);
          mark_cycles[k] = agent.last_handshake_cycle;
          mark_beats[k] = agent.source_index;
        end
        spacing = (mark_cycles[1] - mark_cycles[0] + (mark_beats[1] - mark_beats[0]) / 2) /
                  (mark_beats[1] - mark_beats[0]);
        // A gap shortens the next spacing or two, so the last beat moves by up to two cycles less than the gap.
        // A gap of two cycles is the smallest that moves it at all.
        for (int k = 0; k < BURST_STEPS && !broken; k++) begin
          while (agent.source_index <= first + 64 + 32 * k && !broken)
            @(posedge clk);
          predicted = agent.last_handshake_cycle + spacing * (first + beats - agent.source_index);
          if (target > predicted)
            agent.beat_gap_plan[agent.source_index + 8] = target - predicted > 2 ? target - predicted : 2;
          $display("carrier %0d: beat %0d of symbol %0d taken, last beat due %0d cycles early, %0d cycles apart", i,
                   agent.source_index - 1 - first, burst_symbol, target - predicted, spacing);
        end
      end

      // Apply the resets of this carrier in the order of the plan
      for (int j = 0; j < reset_count && !broken; j++) begin
        if (reset_instance[j] != i)
          continue;

        // Reset in mid-symbol, at the same time as every other carrier reset inside the same symbol
        if (reset_kind[j] == RESET_INSIDE) begin
          target = agent.symbol_first[reset_symbol[j]] + RESET_BEAT;
          while (agent.source_index < target && !broken)
            @(posedge clk);
          reset_reached[j] = 1;
          while (!inside_group_reached(j) && !broken)
            @(posedge clk);
          @(posedge clk);
          #(period_ns * real'(reset_phase[j]) / 100.0);
          $display("carrier %0d: rst_n at beat %0d of symbol %0d", i,
                   agent.source_index - agent.symbol_first[reset_symbol[j]], reset_symbol[j]);
          reset_cycle[j] = agent.cycle;
          rst_n[i] = 0;
          agent.compute_reset(1);
          #(RESET_NS);
          rst_n[i] = 1;
        end

        // Reset between the last beat of a symbol and its sum
        // The shortest gap of the earlier symbols bounds the reset point, and the edges that the reset needs to
        // reach the cascade must fit in it too.
        if (reset_kind[j] == RESET_SUM) begin
          while (agent.tlast_cycle.size() <= reset_symbol[j] && !broken)
            @(posedge clk);
          reset_last_cycle[j] = agent.tlast_cycle[reset_symbol[j]];
          reset_tag[j] = int'(agent.tlast_tag[reset_symbol[j]]);
          foreach (sum_gap[i][k])
            if (k < reset_symbol[j] && (reset_gap[j] < 0 || sum_gap[i][k] < reset_gap[j]))
              reset_gap[j] = sum_gap[i][k];
          if (reset_gap[j] < 4 * RESET_EDGES) begin
            agent.fail($sformatf("no room for a reset between the last beat and the sum (%0d cycles)", reset_gap[j]));
            broken = 1;
          end else if (i > 0) begin
            // Reset an instance with a west neighbour only once it holds the west sum, so that the reset clears it
            while (!west_cycle[i].exists(int'(agent.tlast_tag[reset_symbol[j]])) && !broken)
              @(posedge clk);
            reset_west[j] = west_cycle[i][int'(agent.tlast_tag[reset_symbol[j]])];
            $display("carrier %0d: west sum of symbol %0d came %0d cycles after its last beat", i, reset_symbol[j],
                     reset_west[j] - reset_last_cycle[j]);
            target = reset_west[j] + 2;
            if (target < reset_last_cycle[j] + reset_gap[j] / 4)
              target = reset_last_cycle[j] + reset_gap[j] / 4;
            if (target > reset_last_cycle[j] + reset_gap[j] - 4 * RESET_EDGES) begin
              agent.fail($sformatf("west sum of symbol %0d came %0d cycles after the last beat, no room for a reset",
                                   reset_symbol[j], reset_west[j] - reset_last_cycle[j]));
              broken = 1;
            end else begin
              delay = agent.random_range(target - reset_last_cycle[j], reset_gap[j] - 4 * RESET_EDGES);
            end
          end else begin
            delay = agent.random_range(reset_gap[j] / 4, reset_gap[j] / 2);
          end
          if (!broken) begin
            while (agent.cycle < reset_last_cycle[j] + delay)
              @(posedge clk);
            #(period_ns * real'(agent.random_range(2, 98)) / 100.0);
            reset_cycle[j] = agent.cycle;
            $display("carrier %0d: rst_n %0d cycles after the last beat of symbol %0d, earlier sums after %0d or more",
                     i, reset_cycle[j] - reset_last_cycle[j], reset_symbol[j], reset_gap[j]);
            rst_n[i] = 0;
            agent.compute_reset(1);
            #(RESET_NS);
            if (reset_release[j] < 0)
              rst_n[i] = 1;
          end

          // Hold the reset into the release symbol and drop the beats that fall due meanwhile, as the radio goes on
          // sending them, so that the carrier resumes in step with the others. The cascade lines of the dropped
          // symbols are skipped with them.
          if (!broken && reset_release[j] >= 0) begin
            agent.source_withdraw();
            target = agent.symbol_first[reset_release[j]] + RESET_BEAT;
            while (agent.cycle < agent.pace_start + target * BEAT_INTERVAL && !broken)
              @(posedge clk);
            for (int k = agent.source_index; k < target; k++)
              if (agent.in_last[k])
                agent.last_count++;
            $display("carrier %0d: rst_n released at beat %0d of symbol %0d, beats %0d to %0d dropped", i, RESET_BEAT,
                     reset_release[j], agent.source_index, target - 1);
            agent.source_index = target;
            rst_n[i] = 1;
            agent.source_start(agent.in_data.size());
          end
        end

        // Reset shortly before the last beat of a symbol, and hold it past the symbol's exchange
        // The carrier never takes that last beat. The beats that fall due meanwhile are dropped, as the radio goes
        // on sending them, so that the carrier resumes in step with the others inside the release symbol.
        if (reset_kind[j] == RESET_LAST) begin
          reset_tag[j] = int'(agent.symbol_tag[reset_symbol[j]]);
          target = agent.symbol_first[reset_symbol[j] + 1] - 1 - LAST_LEAD;
          while (agent.source_index < target && !broken)
            @(posedge clk);
          @(posedge clk);
          #(period_ns * real'(reset_phase[j]) / 100.0);
          reset_cycle[j] = agent.cycle;
          reset_taken[j] = agent.tlast_cycle.size();
          $display("carrier %0d: rst_n at beat %0d of symbol %0d, held for %0d cycles", i,
                   agent.source_index - agent.symbol_first[reset_symbol[j]], reset_symbol[j], reset_hold[j]);
          rst_n[i] = 0;
          agent.compute_reset(1);
          agent.source_withdraw();
          repeat (reset_hold[j])
            @(posedge clk);
          target = agent.source_index;
          while (target < agent.in_data.size() && agent.pace_start + target * BEAT_INTERVAL <= agent.cycle)
            target++;
          if (target < agent.symbol_first[reset_release[j]] || (reset_release[j] + 1 < agent.symbol_first.size() &&
                                                                target >= agent.symbol_first[reset_release[j] + 1]))
            agent.fail($sformatf("rst_n released at beat %0d, outside symbol %0d", target, reset_release[j]));
          for (int k = agent.source_index; k < target; k++)
            if (agent.in_last[k])
              agent.last_count++;
          $display("carrier %0d: rst_n released at beat %0d of symbol %0d, beats %0d to %0d dropped", i,
                   target - agent.symbol_first[reset_release[j]], reset_release[j], agent.source_index, target - 1);
          agent.source_index = target;
          rst_n[i] = 1;
          agent.source_start(agent.in_data.size());
        end

        // Reset while the total passes, once the carrier's own sum has left
        // The east end sends its total four cycles after it holds both its local sum and the west sum, and the
        // reset reaches the cascade in two.
        if (reset_kind[j] == RESET_TOTAL) begin
          while (agent.tlast_cycle.size() <= reset_symbol[j] && !broken)
            @(posedge clk);
          tag = int'(agent.tlast_tag[reset_symbol[j]]);
          reset_tag[j] = tag;
          reset_last_cycle[j] = agent.tlast_cycle[reset_symbol[j]];
          while (!(local_cycle[CARRIERS - 1].exists(tag) && west_cycle[CARRIERS - 1].exists(tag)) && !broken)
            @(posedge clk);
          if (!sum_gap[i].exists(reset_symbol[j])) begin
            agent.fail($sformatf("own sum of symbol %0d has not left when the east end closes the chain",
                                 reset_symbol[j]));
            broken = 1;
          end else begin
            #(period_ns * real'(agent.random_range(2, 98)) / 100.0);
            reset_cycle[j] = agent.cycle;
            $display("carrier %0d: rst_n %0d cycles after the last beat of symbol %0d, as the east end closes %s", i,
                     reset_cycle[j] - reset_last_cycle[j], reset_symbol[j], "the chain");
            rst_n[i] = 0;
            agent.compute_reset(1);
            #(RESET_NS);
            rst_n[i] = 1;
          end
        end
      end

      // Wait for the last beat in and the last weight out
      idle = 0;
      while (!broken && agent.source_index < agent.in_data.size()) begin
        previous = agent.accepted_beats;
        @(posedge clk);
        idle = (agent.accepted_beats == previous) ? idle + 1 : 0;
        if (idle > STALL_LIMIT) begin
          agent.fail($sformatf("input stalled at beat %0d", agent.source_index));
          broken = 1;
        end
      end
      size = agent.sink_after_reset ? agent.reset_data.size() : agent.expect_data.size();
      idle = 0;
      while (!broken && agent.sink_index < size) begin
        previous = agent.sink_index;
        @(posedge clk);
        idle = (agent.sink_index == previous) ? idle + 1 : 0;
        if (idle > STALL_LIMIT) begin
          agent.fail($sformatf("weights stopped after %0d of %0d beats", agent.sink_index, size));
          broken = 1;
        end
      end
      repeat (400) @(posedge clk);
      agent.check_status(int'(expected_value(i, "reg_symbols", agent.count_last(agent.sink_after_reset))),
                         expected_value(i, "reg_errors", 0), 0);

      // Hand over the timing records
      foreach (agent.tlast_cycle[k]) begin
        tlast_cycles[i].push_back(agent.tlast_cycle[k]);
        tlast_tags[i].push_back(int'(agent.tlast_tag[k]));
      end
      foreach (agent.out_first_cycle[k]) begin
        first_cycles[i].push_back(agent.out_first_cycle[k]);
        first_inputs[i].push_back(agent.out_input_index[k]);
      end
      finished++;
    end
  end

  function automatic longint expected_plan(int index, string key, longint fallback);
    string name;
    name = $sformatf("reset%0d.%s", index, key);
    if (carrier[0].agent.expect_value.exists(name))
      return carrier[0].agent.expect_value[name];
    return fallback;
  endfunction

  function automatic longint expected_value(int index, string key, longint fallback);
    string name;
    name = $sformatf("%0d.%s", index, key);
    if (carrier[0].agent.expect_value.exists(name))
      return carrier[0].agent.expect_value[name];
    return fallback;
  endfunction

  // Totals leaving the west end, against the model
  int          totals_seen = 0;
  int          total_lines = 0;
  logic [39:0] expected_num [$];
  logic [23:0] expected_den [$];
  logic        expected_anchor [$];
  logic [15:0] expected_phase [$];

  task automatic read_totals();
    int descriptor;
    int count;
    string line;
    int index;
    logic [39:0] num;
    logic [23:0] den;
    logic [3:0] anchor;
    logic [15:0] phase;
    descriptor = $fopen({folder, "/totals.hex"}, "r");
    if (descriptor == 0) begin
      carrier[0].agent.fail("cannot open totals.hex");
      return;
    end
    while ($fgets(line, descriptor) > 0) begin
      if (carrier[0].agent.skip_line(line))
        continue;
      count = $sscanf(line, "%h %h %h %h %h", index, num, den, anchor, phase);
      if (count != 5)
        continue;
      expected_num.push_back(num);
      expected_den.push_back(den);
      expected_anchor.push_back(anchor[0]);
      expected_phase.push_back(phase);
    end
    $fclose(descriptor);
    total_lines = expected_num.size();
  endtask

  always @(posedge clk)
    if (stage >= 2 && total_valid[0] === 1'b1) begin
      if (totals_seen >= total_lines)
        carrier[0].agent.fail("more totals than symbols");
      else if (total_num[0] !== expected_num[totals_seen] || total_den[0] !== expected_den[totals_seen] ||
               total_anchor[0] !== expected_anchor[totals_seen] || total_phase[0] !== expected_phase[totals_seen])
        carrier[0].agent.fail($sformatf("chain total %0d: num %h den %h anchor %b phase %h, expected %h %h %b %h",
                                        totals_seen, total_num[0], total_den[0], total_anchor[0], total_phase[0],
                                        expected_num[totals_seen], expected_den[totals_seen],
                                        expected_anchor[totals_seen], expected_phase[totals_seen]));
      totals_seen++;
    end

  // Tell whether a carrier is reset anywhere in the plan
  function automatic bit carrier_reset(int index);
    foreach (reset_instance[j])
      if (reset_instance[j] == index)
        return 1;
    return 0;
  endfunction

  // Tell whether every carrier reset inside the same symbol as reset j has reached its reset beat
  function automatic bit inside_group_reached(int j);
    foreach (reset_kind[k])
      if (reset_kind[k] == RESET_INSIDE && reset_symbol[k] == reset_symbol[j] && !reset_reached[k])
        return 0;
    return 1;
  endfunction

  // Check that each reset fell where the plan puts it
  function automatic void check_reset_points();
    int index;
    for (int j = 0; j < reset_count; j++) begin
      index = reset_instance[j];
      if (reset_cycle[j] < 0) begin
        carrier[0].agent.fail($sformatf("carrier %0d: no reset in symbol %0d", index, reset_symbol[j]));
        continue;
      end

      // Between the last beat and the sum, with the west sum held
      if (reset_kind[j] == RESET_SUM) begin
        if (reset_cycle[j] <= reset_last_cycle[j])
          carrier[0].agent.fail($sformatf("rst_n at cycle %0d, not after the last beat of symbol %0d at cycle %0d",
                                          reset_cycle[j], reset_symbol[j], reset_last_cycle[j]));
        if (reset_cycle[j] + RESET_EDGES > reset_last_cycle[j] + reset_gap[j])
          carrier[0].agent.fail($sformatf("rst_n at cycle %0d reaches the cascade after the sum is due at cycle %0d",
                                          reset_cycle[j], reset_last_cycle[j] + reset_gap[j]));
        if (sum_gap[index].exists(reset_symbol[j]))
          carrier[0].agent.fail($sformatf("carrier %0d sent the sum of symbol %0d after %0d cycles, %s %0d", index,
                                          reset_symbol[j], sum_gap[index][reset_symbol[j]], "rst_n came after",
                                          reset_cycle[j] - reset_last_cycle[j]));
        if (index > 0 && (reset_west[j] < 0 || reset_west[j] >= reset_cycle[j]))
          carrier[0].agent.fail($sformatf("rst_n at cycle %0d, before the west sum of symbol %0d arrived",
                                          reset_cycle[j], reset_symbol[j]));
      end

      // Before the last beat, and still in reset when the total passes
      if (reset_kind[j] == RESET_LAST) begin
        if (reset_taken[j] != reset_symbol[j])
          carrier[0].agent.fail($sformatf("carrier %0d took %0d last beats before rst_n, %0d planned", index,
                                          reset_taken[j], reset_symbol[j]));
        if (!(total_in_reset[index].exists(reset_tag[j]) && total_in_reset[index][reset_tag[j]]))
          carrier[0].agent.fail($sformatf("the total of symbol %0d reached carrier %0d with its cascade out of reset",
                                          reset_symbol[j], index));
      end

      // While the total passes
      if (reset_kind[j] == RESET_TOTAL &&
          !(total_in_reset[index].exists(reset_tag[j]) && total_in_reset[index][reset_tag[j]]))
        carrier[0].agent.fail($sformatf("the total of symbol %0d reached carrier %0d with its cascade out of reset",
                                        reset_symbol[j], index));
    end
  endfunction

  // Check that the burst symbol's last beat came where the plan puts it
  function automatic void check_burst();
    int tag;
    int burst_last;
    int latest;
    int earliest;
    tag = int'(carrier[0].agent.symbol_tag[burst_symbol]);
    burst_last = -1;
    latest = -1;
    earliest = -1;
    for (int c = 0; c < CARRIERS; c++)
      foreach (tlast_tags[c][k])
        if (tlast_tags[c][k] == tag) begin
          if (c == burst_instance) begin
            burst_last = tlast_cycles[c][k];
          end else begin
            if (latest < 0 || tlast_cycles[c][k] > latest)
              latest = tlast_cycles[c][k];
            if (earliest < 0 || tlast_cycles[c][k] < earliest)
              earliest = tlast_cycles[c][k];
          end
        end
    if (burst_last < 0 || latest < 0) begin
      carrier[0].agent.fail($sformatf("no last beat of symbol %0d to time the burst by", burst_symbol));
      return;
    end
    $display("symbol %0d: burst at carrier %0d ended %0d cycles after the others' last beats, which lay %0d apart",
             burst_symbol, burst_instance, burst_last - latest, latest - earliest);
    if (burst_last - latest < burst_cycles || burst_last - latest > burst_cycles + BURST_SLACK)
      carrier[0].agent.fail($sformatf("carrier %0d: last beat of symbol %0d came %0d cycles after the others', %s %0d",
                                      burst_instance, burst_symbol, burst_last - latest, "planned",
                                      burst_cycles));
  endfunction

  // Check that the solver of every carrier took each restart decision that the model lists
  function automatic void check_restarts_seen();
    string key;
    int checked;
    checked = 0;
    for (int c = 0; c < CARRIERS; c++)
      for (int tag = 0; tag < 16; tag++) begin
        key = $sformatf("%0d.restart_%0d", c, tag);
        if (!carrier[0].agent.expect_value.exists(key))
          continue;
        if (restart_seen[c].exists(tag))
          checked++;
        else
          carrier[0].agent.fail($sformatf("carrier %0d: no restart decision at symbol %0d, which the model closes %s",
                                          c, tag, "with a total"));
      end
    $display("%0d restart decisions checked against the model", checked);
  endfunction

  // Read the rotation that the model allows each carrier's symbols
  task automatic read_rotation();
    int descriptor;
    string line;
    int fields [6];
    descriptor = $fopen({folder, "/rotation.hex"}, "r");
    if (descriptor == 0) begin
      carrier[0].agent.fail("cannot open rotation.hex");
      return;
    end
    while ($fgets(line, descriptor) > 0) begin
      if (carrier[0].agent.skip_line(line))
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                  fields[5]) != 6) begin
        carrier[0].agent.fail($sformatf("rotation.hex: cannot read %s", line));
        continue;
      end
      rotation_instance.push_back(fields[0]);
      rotation_tag.push_back(fields[1]);
      rotation_reference.push_back(fields[2]);
      rotation_ideal.push_back(fields[3]);
      rotation_bound.push_back(fields[4]);
      rotation_model.push_back(fields[5]);
      rotation_done.push_back(0);
      rotation_cut.push_back(0);
    end
    $fclose(descriptor);
    if (rotation_tag.size() == 0)
      carrier[0].agent.fail("rotation.hex holds no symbol");
  endtask

  function automatic int find_rotation(int index, int tag);
    foreach (rotation_tag[k])
      if (rotation_instance[k] == index && rotation_tag[k] == tag)
        return k;
    return -1;
  endfunction

  // Compare the worst subarray's rotation with the ramp
  function automatic void close_rotation(int index, int line);
    real angle;
    real error;
    real worst;
    int  worst_subarray;
    worst = -1.0;
    worst_subarray = 0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      angle = $atan2(real'(rotation_imag[index][s]), real'(rotation_real[index][s])) / (2.0 * PI) * 65536.0;
      error = angle - real'(rotation_ideal[line]);
      error = error - 65536.0 * $floor((error + 32768.0) / 65536.0);
      if (error < 0.0)
        error = -error;
      if (error > worst) begin
        worst = error;
        worst_subarray = s;
      end
    end
    rotation_done[line] = 1;
    $display("carrier %0d: symbol %0d rotated %0.0f off the ramp at worst (subarray %0d), %0d allowed, model %0d",
             index, rotation_tag[line], worst, worst_subarray, rotation_bound[line], rotation_model[line]);
    if (worst > real'(rotation_bound[line]))
      carrier[0].agent.fail($sformatf("carrier %0d: symbol %0d rotated %0.0f off the ramp (subarray %0d), %s %0d",
                                      index, rotation_tag[line], worst, worst_subarray, "beyond the bound",
                                      rotation_bound[line]));
  endfunction

  function automatic void check_rotations_done();
    int checked;
    int cut;
    checked = 0;
    cut = 0;
    foreach (rotation_done[k])
      if (rotation_done[k])
        checked++;
      else if (rotation_cut[k])
        cut++;
      else
        carrier[0].agent.fail($sformatf("carrier %0d: rotation of symbol %0d never measured", rotation_instance[k],
                                        rotation_tag[k]));
    $display("%0d of %0d rotations measured against the ramp, %0d cut short by a reset", checked, rotation_done.size(),
             cut);
  endfunction

  // Compare the spread of the local sums with the skews that the model assumed
  function automatic void check_ready(int symbols);
    string key;
    int first;
    int model_first;
    int seen_first;
    string text;
    for (int k = 0; k < symbols; k++) begin
      first = -1;
      text = "";
      for (int c = 0; c < CARRIERS; c++) begin
        key = $sformatf("%0d.ready_%0d", c, k);
        if (!carrier[0].agent.expect_value.exists(key)) begin
          text = {text, " -"};
          continue;
        end
        if (!ready_cycle[c].exists(k)) begin
          carrier[0].agent.fail($sformatf("carrier %0d: no local sum of symbol %0d seen", c, k));
          continue;
        end
        if (first < 0) begin
          first = c;
          model_first = int'(carrier[0].agent.expect_value[key]);
          seen_first = ready_cycle[c][k];
        end
        text = {text, $sformatf(" %0d", ready_cycle[c][k] - seen_first)};
        if (ready_cycle[c][k] - seen_first != int'(carrier[0].agent.expect_value[key]) - model_first)
          carrier[0].agent.fail($sformatf("carrier %0d: local sum of symbol %0d ready %0d cycles after %s %0d's, %s %0d",
                                          c, k, ready_cycle[c][k] - seen_first, "carrier", first, "model",
                                          int'(carrier[0].agent.expect_value[key]) - model_first));
      end
      $display("symbol %0d: local sums ready at%s cycles", k, text);
    end
  endfunction

  // Worst first-weight latency, from the latest carrier's last beat
  // Symbols are matched by tag, because a carrier held in reset drops whole symbols.
  function automatic int chain_latency();
    int worst;
    int latest;
    int first;
    int symbol;
    int taken;
    int complete;
    worst = 0;
    for (int k = 0; k < tlast_cycles[0].size(); k++) begin
      latest = 0;
      first = 0;
      complete = 1;
      for (int c = 0; c < CARRIERS; c++) begin
        taken = -1;
        foreach (tlast_tags[c][n])
          if (tlast_tags[c][n] == tlast_tags[0][k])
            taken = n;
        symbol = -1;
        foreach (first_inputs[c][j])
          if (taken >= 0 && first_inputs[c][j] == taken)
            symbol = j;
        if (symbol < 0) begin
          complete = 0;
        end else begin
          if (tlast_cycles[c][taken] > latest)
            latest = tlast_cycles[c][taken];
          if (first_cycles[c][symbol] > first)
            first = first_cycles[c][symbol];
        end
      end
      if (complete) begin
        $display("symbol %0d: first weight %0d cycles after the latest last beat", k, first - latest);
        if (first - latest > worst)
          worst = first - latest;
      end
    end
    return worst;
  endfunction

  // Sequence
  initial begin
    int total;
    int latest_skew;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_point=%s", reset_point));
    void'($value$plusargs("skew=%s", skew_name));
    void'($value$plusargs("discard=%s", discard_name));
    void'($value$plusargs("burst=%s", burst_name));
    if (reset_point != "middle" && reset_point != "late" && reset_point != "late_east" &&
        reset_point != "held_east" && reset_point != "middle_sum" && reset_point != "middle_total" &&
        reset_point != "east_then_middle" && reset_point != "middle_then_east" && reset_point != "all" &&
        reset_point != "middle_sum_dmrs") begin
      $display("ERROR +reset_point=%s, expected middle, late, late_east, held_east, middle_sum, middle_total, %s",
               reset_point, "east_then_middle, middle_then_east, all or middle_sum_dmrs");
      broken = 1;
    end
    if (skew_name != "" && reset_point != "middle") begin
      $display("ERROR +skew=%s sets its own reset point, so +reset_point is not taken with it", skew_name);
      broken = 1;
    end
    if (discard_name != "" && (reset_point != "middle" || skew_name != "")) begin
      $display("ERROR +discard=%s names a case of its own, so +reset_point and +skew are not taken with it",
               discard_name);
      broken = 1;
    end
    if (burst_name != "" && (reset_point != "middle" || skew_name != "" || discard_name != "")) begin
      $display("ERROR +burst=%s names a case of its own, so +reset_point, +skew and +discard are not taken with it",
               burst_name);
      broken = 1;
    end
    if ($value$plusargs("cases=%s", folder))
      folder = {folder, "/chain4"};
    if (skew_name != "")
      folder = {folder, "_skew_", skew_name};
    else if (discard_name != "")
      folder = {folder, "_discard_", discard_name};
    else if (burst_name != "")
      folder = {folder, "_burst_", burst_name};
    else if (reset_point != "middle")
      folder = {folder, "_", reset_point};
    for (int c = 0; c < CARRIERS; c++)
      rst_n[c] = 1;
    carrier[0].agent.seed(seed);
    for (int c = 0; c < CARRIERS; c++)
      skew[c] = carrier[0].agent.random_range(0, MAX_SKEW);

    // Read where the resets go
    carrier[0].agent.read_expect({folder, "/expect.txt"});
    if (carrier[0].agent.expect_value.exists("resets"))
      reset_count = int'(carrier[0].agent.expect_value["resets"]);
    // Only a case that discards a symbol may run without a reset
    if (reset_count < 1 && discard_name == "" && burst_name == "") begin
      $display("ERROR %s/expect.txt names no resets", folder);
      broken = 1;
    end
    for (int j = 0; j < reset_count; j++) begin
      reset_instance.push_back(int'(expected_plan(j, "instance", -1)));
      reset_symbol.push_back(int'(expected_plan(j, "symbol", -1)));
      reset_kind.push_back(int'(expected_plan(j, "point", -1)));
      reset_release.push_back(int'(expected_plan(j, "release", -1)));
      reset_phase.push_back(carrier[0].agent.random_range(2, 98));
      reset_reached.push_back(0);
      reset_cycle.push_back(-1);
      reset_last_cycle.push_back(-1);
      reset_gap.push_back(-1);
      reset_west.push_back(-1);
      reset_tag.push_back(-1);
      reset_hold.push_back(int'(expected_plan(j, "hold", -1)));
      reset_taken.push_back(-1);
      if (reset_instance[j] < 0 || reset_instance[j] >= CARRIERS || reset_symbol[j] < 1 || reset_kind[j] < 0 ||
          reset_kind[j] > RESET_LAST ||
          (reset_release[j] >= 0 && reset_kind[j] == RESET_SUM && reset_release[j] <= reset_symbol[j] + 1) ||
          (reset_release[j] >= 0 && reset_kind[j] != RESET_SUM && reset_kind[j] != RESET_LAST) ||
          (reset_kind[j] == RESET_LAST && (reset_release[j] <= reset_symbol[j] || reset_hold[j] < 1))) begin
        $display("ERROR %s/expect.txt: reset %0d at instance %0d, symbol %0d, point %0d, release %0d", folder, j,
                 reset_instance[j], reset_symbol[j], reset_kind[j], reset_release[j]);
        broken = 1;
      end
    end

    // Let the carriers reset inside one symbol go together
    for (int j = 0; j < reset_count; j++)
      for (int k = 0; k < j; k++)
        if (reset_kind[j] == RESET_INSIDE && reset_kind[k] == RESET_INSIDE && reset_symbol[j] == reset_symbol[k]) begin
          reset_phase[j] = reset_phase[k];
          break;
        end
    if (carrier[0].agent.expect_value.exists("lanes"))
      lanes = int'(carrier[0].agent.expect_value["lanes"]);
    if (lanes < 1 || lanes > SUBARRAYS) begin
      $display("ERROR %s/expect.txt gives no lane count", folder);
      broken = 1;
    end

    // Take the skews of the vectors where they give them
    preset_skew = carrier[0].agent.expect_value.exists("0.skew");
    if (skew_name != "" && !preset_skew) begin
      $display("ERROR %s/expect.txt gives no skews", folder);
      broken = 1;
    end
    if (preset_skew)
      for (int c = 0; c < CARRIERS; c++)
        skew[c] = int'(carrier[0].agent.expect_value[$sformatf("%0d.skew", c)]);

    // Read which carrier sends a burst, which starts all carriers at the same cycle
    if (burst_name != "") begin
      if (carrier[0].agent.expect_value.exists("burst.instance"))
        burst_instance = int'(carrier[0].agent.expect_value["burst.instance"]);
      if (carrier[0].agent.expect_value.exists("burst.symbol"))
        burst_symbol = int'(carrier[0].agent.expect_value["burst.symbol"]);
      if (carrier[0].agent.expect_value.exists("burst.cycles"))
        burst_cycles = int'(carrier[0].agent.expect_value["burst.cycles"]);
      if (burst_instance < 0 || burst_instance >= CARRIERS || burst_symbol < 1 ||
          burst_cycles < BURST_EARLY || !preset_skew) begin
        $display("ERROR %s/expect.txt: burst at carrier %0d, symbol %0d, %0d cycles, %s", folder, burst_instance,
                 burst_symbol, burst_cycles, preset_skew ? "skews given" : "no skews");
        broken = 1;
      end
      for (int c = 1; c < CARRIERS; c++)
        if (skew[c] != skew[0]) begin
          $display("ERROR %s/expect.txt: a burst needs every carrier at the same skew", folder);
          broken = 1;
        end
    end

    for (int j = 0; j < reset_count && !preset_skew; j++) begin
      if (reset_kind[j] != RESET_SUM)
        continue;

      // Let a carrier reset before its sum lag the carriers west of it, so that the west sum reaches it before
      // its own sum is ready
      if (reset_instance[j] > 0) begin
        latest_skew = 0;
        for (int c = 0; c < reset_instance[j]; c++) begin
          skew[c] = carrier[0].agent.random_range(0, MAX_SKEW - EAST_LAG);
          if (skew[c] > latest_skew)
            latest_skew = skew[c];
        end
        skew[reset_instance[j]] = carrier[0].agent.random_range(latest_skew + EAST_LAG, MAX_SKEW);
      end

      // Let the carriers east of the reset one lag its east neighbour
      // That neighbour sends its sum only after a west time-out, and the carriers east of it must take that sum
      // within their own wait. The vectors assume they do.
      if (reset_instance[j] < CARRIERS - 1) begin
        skew[reset_instance[j] + 1] = carrier[0].agent.random_range(0, MAX_SKEW - EAST_LEAD);
        for (int c = reset_instance[j] + 2; c < CARRIERS; c++)
          skew[c] = carrier[0].agent.random_range(skew[reset_instance[j] + 1] + EAST_LEAD, MAX_SKEW);
      end
    end
    $display("chain, seed %0d, %s, skew %0d %0d %0d %0d cycles", seed, folder, skew[0], skew[1], skew[2], skew[3]);

    read_totals();
    read_rotation();
    for (int c = 0; c < CARRIERS; c++)
      reference_tag[c] = -1;

    // Reset every carrier together
    #0.5;
    presetn = 0;
    for (int c = 0; c < CARRIERS; c++)
      rst_n[c] = 0;
    #100.0;
    presetn = 1;
    for (int c = 0; c < CARRIERS; c++)
      rst_n[c] = 1;
    repeat (4) @(posedge clk);

    stage = 1;
    wait (finished == CARRIERS || broken);
    finished = 0;
    start_cycle = carrier[0].agent.cycle + 10;
    stage = 2;
    wait (finished == CARRIERS || broken);

    repeat (2) @(posedge clk);
    check_reset_points();
    if (!broken && burst_name != "")
      check_burst();
    if (!broken && totals_seen != total_lines)
      carrier[0].agent.fail($sformatf("%0d chain totals seen, %0d expected", totals_seen, total_lines));
    if (!broken) begin
      check_ready(tlast_cycles[0].size());
      check_rotations_done();
      check_restarts_seen();
    end
    if (!broken)
      $display("FIGURE latency_cycles %0d", chain_latency());
    total = carrier[0].agent.errors + carrier[1].agent.errors + carrier[2].agent.errors + carrier[3].agent.errors;
    $display("%0d errors", total);
    if (total == 0 && !broken)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
