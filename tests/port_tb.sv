// Sample port testbench
`timescale 1ns/1ps

module port_tb;

  // Cycles from the cycle in which a symbol's last beat transfers to the cycle in which its local sum is ready
  parameter int LOCAL_SUM = 144;

  localparam real RESET_NS = 40.0;
  localparam int TOTAL_LAG = 4;
  localparam int STALL_LIMIT = 40000;
  localparam int BEATS_PER_SYMBOL = 3168;
  localparam int WRITE_DELAY = 3;
  localparam int PORT_RESETS = 12;
  localparam int RESYNC_SYMBOLS = 3;
  localparam logic [2:0] CONTROL_IDLE = 3'd0;
  localparam logic [31:0] ID_VALUE = 32'h504E_4345;

  real   period_ns = 0.678;
  real   pclk_phase_ns = 0.0;
  string test = "local_sum";
  string pace = "back_to_back";
  string cases = "tests/cases";
  int    seed = 1;
  int    local_sum = LOCAL_SUM;
  bit    broken = 0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;

  // Ports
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
  wire         apb_psel;
  wire         apb_penable;
  wire         apb_pwrite;
  wire [11:0]  apb_paddr;
  wire [31:0]  apb_pwdata;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  // Drivers of the agent
  wire [255:0] agent_tdata;
  wire         agent_tvalid;
  wire         agent_tlast;
  wire [10:0]  agent_tuser;
  wire         agent_m_tready;
  wire         agent_psel;
  wire         agent_penable;
  wire         agent_pwrite;
  wire [11:0]  agent_paddr;
  wire [31:0]  agent_pwdata;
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

  // The bench's own drivers, which take the ports over from the agent while own is set
  bit          own = 0;
  logic [255:0] own_tdata = 0;
  logic         own_tvalid = 0;
  logic         own_tlast = 0;
  logic [10:0]  own_tuser = 0;
  logic         own_m_tready = 0;
  logic         own_psel = 0;
  logic         own_penable = 0;
  logic         own_pwrite = 0;
  logic [11:0]  own_paddr = 0;
  logic [31:0]  own_pwdata = 0;

  assign s_axis_tdata = own ? own_tdata : agent_tdata;
  assign s_axis_tvalid = own ? own_tvalid : agent_tvalid;
  assign s_axis_tlast = own ? own_tlast : agent_tlast;
  assign s_axis_tuser = own ? own_tuser : agent_tuser;
  assign m_axis_tready = own ? own_m_tready : agent_m_tready;
  assign apb_psel = own ? own_psel : agent_psel;
  assign apb_penable = own ? own_penable : agent_penable;
  assign apb_pwrite = own ? own_pwrite : agent_pwrite;
  assign apb_paddr = own ? own_paddr : agent_paddr;
  assign apb_pwdata = own ? own_pwdata : agent_pwdata;

  // A single instance, so both cascade inputs stay low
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
    .casc_w_sum_valid    (1'b0),
    .casc_w_sum_tag      (4'h0),
    .casc_w_sum_num      (40'h0),
    .casc_w_sum_den      (24'h0),
    .casc_w_sum_anchor   (1'b0),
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
    .casc_e_total_valid  (1'b0),
    .casc_e_total_tag    (4'h0),
    .casc_e_total_num    (40'h0),
    .casc_e_total_den    (24'h0),
    .casc_e_total_phase  (16'h0),
    .casc_e_total_anchor (1'b0),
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
    .rst_n               (rst_n),
    .presetn             (presetn),
    .s_axis_tdata        (agent_tdata),
    .s_axis_tvalid       (agent_tvalid),
    .s_axis_tready       (own ? 1'b0 : s_axis_tready),
    .s_axis_tlast        (agent_tlast),
    .s_axis_tuser        (agent_tuser),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (own ? 1'b0 : m_axis_tvalid),
    .m_axis_tready       (agent_m_tready),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tkeep        (m_axis_tkeep),
    .casc_w_sum_valid    (unused_sum_valid),
    .casc_w_sum_tag      (unused_sum_tag),
    .casc_w_sum_num      (unused_sum_num),
    .casc_w_sum_den      (unused_sum_den),
    .casc_w_sum_anchor   (unused_sum_anchor),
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
    .casc_e_total_valid  (unused_total_valid),
    .casc_e_total_tag    (unused_total_tag),
    .casc_e_total_num    (unused_total_num),
    .casc_e_total_den    (unused_total_den),
    .casc_e_total_phase  (unused_total_phase),
    .casc_e_total_anchor (unused_total_anchor),
    .apb_psel            (agent_psel),
    .apb_penable         (agent_penable),
    .apb_pwrite          (agent_pwrite),
    .apb_paddr           (agent_paddr),
    .apb_pwdata          (agent_pwdata),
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
  initial begin
    #200000.0;
    $display("ERROR watchdog: run %s still going", test);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string text);
    agent.fail(text);
  endfunction

  // Cycle count
  // Cycle n is the rising clk edge at which cycle reads n. A transfer, or a pulse such as casc_w_total_valid,
  // belongs to the cycle of the edge at which it is sampled high. At POSITION 3 the total of a symbol leaves
  // TOTAL_LAG cycles after its local sum is ready, so the local sum of a symbol whose last beat transfers in cycle
  // n and whose total leaves in cycle q is ready q - TOTAL_LAG - n cycles after its last beat.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Name the kind of a symbol by the masks that the bench last wrote
  function automatic string kind_name(logic [3:0] number);
    if (agent.shadow[2][number])
      return "DMRS";
    if (agent.shadow[3][number])
      return "PTRS";
    return "plain";
  endfunction

  // Snapshot queue, filled by the port monitor below
  int         start_due [$];
  logic [3:0] start_number [$];

  // Port monitor
  // Every symbol that ends at the port waits for its total, oldest first. A reset clears the queue, because the
  // symbols in flight are lost.
  bit         check_sums = 0;
  bit         check_first = 0;
  bit         next_first = 1;
  bit         resync_next = 0;
  bit         after_last = 0;
  bit         awaiting_control = 0;
  bit         control_left = 0;
  int         beats_in_symbol = 0;
  logic [3:0] first_number = 0;
  string      first_kind = "";
  int         first_cycles [$];
  int         last_cycles [$];
  string      last_names [$];
  int         pending_cycle [$];
  logic [3:0] pending_tag [$];
  string      pending_name [$];
  int         sum_delays [$];
  string      sum_names [$];

  always @(posedge clk) begin
    bit transfer;
    int delay;
    transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

    if (rst_n !== 1'b1) begin
      pending_cycle.delete();
      pending_tag.delete();
      pending_name.delete();
      resync_next = 1;
      if (!next_first)
        first_kind = "resync";
      after_last = 0;
      awaiting_control = 0;
    end

    // The cycle after a last beat
    if (after_last) begin
      after_last = 0;
      if (check_first && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high in cycle %0d, the cycle after the last beat of %s", cycle,
                       last_names[$]));
    end

    // Follow the control from a last beat until it is idle again
    if (awaiting_control) begin
      if (dut.u_ctrl.state !== CONTROL_IDLE)
        control_left = 1;
      else if (control_left)
        awaiting_control = 0;
    end

    if (transfer) begin
      if (next_first) begin
        first_number = s_axis_tuser[3:0];
        first_kind = resync_next ? "resync" : kind_name(first_number);
        first_cycles.push_back(cycle);
        start_due.push_back(cycle + 2);
        start_number.push_back(first_number);
        if (check_first && awaiting_control)
          fail($sformatf("first beat of symbol %0d transferred in cycle %0d, while the control still held %s, %s %0d",
                         first_number, cycle, last_names[$], "whose last beat transferred in cycle",
                         last_cycles[$]));
      end
      beats_in_symbol++;
      next_first = s_axis_tlast;
      if (s_axis_tlast) begin
        last_cycles.push_back(cycle);
        last_names.push_back($sformatf("%s symbol %0d of %0d beats", first_kind, first_number, beats_in_symbol));
        pending_cycle.push_back(cycle);
        pending_tag.push_back(s_axis_tuser[3:0]);
        pending_name.push_back(last_names[$]);
        beats_in_symbol = 0;
        resync_next = 0;
        after_last = 1;
        awaiting_control = 1;
        control_left = 0;
      end
    end

    // Time the local sum by the total
    if (casc_w_total_valid === 1'b1 && rst_n === 1'b1) begin
      while (pending_tag.size() > 0 && pending_tag[0] != casc_w_total_tag) begin
        if (check_sums)
          fail($sformatf("no total for %s", pending_name[0]));
        void'(pending_cycle.pop_front());
        void'(pending_tag.pop_front());
        void'(pending_name.pop_front());
      end
      if (pending_tag.size() == 0) begin
        if (check_sums)
          fail($sformatf("total with tag %0d in cycle %0d, and no symbol waits for it", casc_w_total_tag, cycle));
      end else begin
        delay = cycle - TOTAL_LAG - pending_cycle.pop_front();
        void'(pending_tag.pop_front());
        sum_delays.push_back(delay);
        sum_names.push_back(pending_name.pop_front());
        $display("%s: local sum ready %0d cycles after its last beat", sum_names[$], delay);
        if (check_sums && delay != local_sum)
          fail($sformatf("local sum of %s ready %0d cycles after its last beat, %0d expected", sum_names[$], delay,
                         local_sum));
      end
    end
  end

  // Snapshot after every first beat
  // The control takes a symbol's snapshot on in_sym_start, which must follow the first beat's transfer at the port
  // by exactly two cycles, whatever ENABLE does meanwhile. A reset in between drops the check.
  int late_firsts [$];
  int snapshot_cycles [$];
  int firsts_checked = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      start_due.delete();
      start_number.delete();
      late_firsts.delete();
    end else begin
      if (dut.u_ctrl.in_sym_start === 1'b1) begin
        snapshot_cycles.push_back(cycle);
        foreach (late_firsts[k])
          $display("in_sym_start for the first beat that transferred in cycle %0d came in cycle %0d, %0d cycles late",
                   late_firsts[k], cycle, cycle - late_firsts[k] - 2);
        late_firsts.delete();
      end
      if (start_due.size() > 0 && start_due[0] == cycle) begin
        if (dut.u_ctrl.in_sym_start !== 1'b1) begin
          fail($sformatf("first beat of symbol %0d transferred in cycle %0d, and no in_sym_start followed in cycle %0d",
                         start_number[0], cycle - 2, cycle));
          late_firsts.push_back(cycle - 2);
        end
        firsts_checked++;
        void'(start_due.pop_front());
        void'(start_number.pop_front());
      end
    end
  end

  // ENABLE as clk sees it
  // STALLS counts only while ENABLE reads 1 in clk, so the stall cycles in which it reads 0 are kept apart.
  bit enable_before = 0;
  int enable_falls [$];
  int enable_rises [$];
  int paused_stalls = 0;

  always @(posedge clk) begin
    bit enable_now;
    enable_now = dut.u_apb.cfg_enable === 1'b1;
    if (enable_before && !enable_now)
      enable_falls.push_back(cycle);
    if (!enable_before && enable_now)
      enable_rises.push_back(cycle);
    if (!enable_now && rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)
      paused_stalls++;
    enable_before = enable_now;
  end

  // Totals leaving west, in order
  longint total_nums [$];
  longint total_dens [$];

  always @(posedge clk)
    if (casc_w_total_valid === 1'b1 && rst_n === 1'b1) begin
      total_nums.push_back(longint'($signed(casc_w_total_num)));
      total_dens.push_back(longint'($signed(casc_w_total_den)));
    end

  // Release the held source as the configuration request toggles
  // The source then offers its beat at the clk edge at which the synchronizer's first stage takes the request.
  bit release_armed = 0;
  int release_cycle = -1;

  always @(dut.u_apb.cfg_req)
    if (release_armed) begin
      agent.source_gap = 0;
      release_armed = 0;
      release_cycle = cycle;
    end

  // Transfers through a reset
  // Each edge is judged by rst_n as sampled there. The port register holds a beat in the cycle after the edge that
  // took it, so each cycle's take matches the previous edge's transfer. At the first two edges at which rst_n is low
  // the port register can still capture the beat offered, which did not transfer, so the input side's own reset must
  // be asserted when rst_n is released, to clear it.
  bit check_resets = 0;
  bit rst_low_before = 0;
  bit transfer_before = 0;
  int source_beats = 0;
  int block_beats = 0;
  int reset_captures = 0;
  int reset_weights = 0;

  always @(posedge clk) begin
    bit transfer;
    bit taken;
    transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    taken = dut.u_axis_in.port_valid === 1'b1 && dut.u_axis_in.port_ready === 1'b1;
    if (check_resets) begin
      if (rst_n !== 1'b1 && transfer)
        fail($sformatf("a beat transferred at the edge of cycle %0d, at which rst_n is low", cycle));
      if (rst_n !== 1'b1 && !rst_low_before && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        reset_weights++;
      if (rst_low_before && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid high at the edge of cycle %0d, after rst_n was low at the edge before", cycle));
      if (rst_low_before) begin
        reset_captures += int'(taken);
      end else begin
        if (taken && !transfer_before)
          fail($sformatf("the block took a beat at the edge of cycle %0d, which did not transfer at the port",
                         cycle - 1));
        else if (!taken && transfer_before)
          fail($sformatf("a beat transferred in cycle %0d, and the block did not take it", cycle - 1));
        block_beats += int'(taken);
        source_beats += int'(transfer_before);
      end
      if (rst_low_before && rst_n === 1'b1 && dut.rst_axis_in !== 1'b1)
        fail($sformatf("rst_n released at the edge of cycle %0d while the input side was not in reset", cycle));
    end
    transfer_before = transfer;
    rst_low_before = rst_n !== 1'b1;
  end

  // Check apb_pready as presetn falls and whenever it rises
  always @(negedge presetn) begin
    #0.001;
    if (check_resets && presetn === 1'b0 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready still %b at %0.3f ns, after presetn asserted", apb_pready, $realtime));
  end

  always @(posedge apb_pready)
    if (check_resets && presetn !== 1'b1)
      fail($sformatf("apb_pready rose at %0.3f ns while presetn is low", $realtime));

  // Nonzero weight beats per symbol number
  int weight_beats [16];
  int live_beats [16];

  always @(posedge clk)
    if (!own && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      weight_beats[m_axis_tuser]++;
      if (m_axis_tdata != 0)
        live_beats[m_axis_tuser]++;
    end

  // Own source
  // Symbols of random beats from a plan, one beat offered in every cycle that the pace allows
  bit          own_run = 0;
  bit          own_offered = 0;
  int          own_index = 0;
  int          own_interval = 0;
  int          own_valid_percent = 100;
  int          own_last_gap = 0;
  int          own_wait = 0;
  logic [3:0]  plan_number [$];
  int          plan_length [$];

  always @(posedge clk) begin
    if (own_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      own_offered = 0;
      own_wait = own_interval > 0 ? own_interval - 1 : 0;
      if (own_tlast) begin
        own_index = 0;
        void'(plan_number.pop_front());
        void'(plan_length.pop_front());
      end else begin
        own_index++;
      end
      if (own_valid_percent < 100 && agent.random_range(0, 99) >= own_valid_percent)
        own_wait += agent.random_range(1, 6);
      if (own_last_gap > 0 && plan_length.size() > 0 && own_index == plan_length[0] - 1)
        own_wait += agent.random_range(1, own_last_gap);
    end
    if (!own_offered) begin
      if (own_wait > 0) begin
        own_wait--;
        own_tvalid <= 0;
      end else if (own_run && plan_length.size() > 0) begin
        own_tvalid <= 1;
        own_tdata <= {agent.random32(), agent.random32(), agent.random32(), agent.random32(),
                      agent.random32(), agent.random32(), agent.random32(), agent.random32()};
        own_tlast <= own_index == plan_length[0] - 1;
        own_tuser <= {7'd33, plan_number[0]};
        own_offered = 1;
      end else begin
        own_tvalid <= 0;
      end
    end
  end

  function automatic void plan_symbol(logic [3:0] number, int length);
    plan_number.push_back(number);
    plan_length.push_back(length);
  endfunction

  // Drop the rest of the symbol in progress, so that the source resumes at a symbol boundary
  function automatic void own_withdraw();
    own_tvalid <= 0;
    own_offered = 0;
    own_wait = 0;
    if (own_index > 0) begin
      own_index = 0;
      void'(plan_number.pop_front());
      void'(plan_length.pop_front());
    end
    next_first = 1;
    beats_in_symbol = 0;
  endfunction

  // Own APB master
  // An access that sees apb_pready high at an edge completes, in reset or not. One in which presetn is low and
  // apb_pready low is abandoned.
  bit own_reads = 0;
  bit own_busy = 0;
  int own_reads_done = 0;

  task automatic own_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed);
    int waits;
    completed = 0;
    rdata = 0;
    own_busy = 1;
    @(posedge pclk);
    own_psel <= 1;
    own_penable <= 0;
    own_pwrite <= write;
    own_paddr <= address;
    own_pwdata <= data;
    @(posedge pclk);
    own_penable <= 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        completed = 1;
        break;
      end
      if (presetn !== 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    own_psel <= 0;
    own_penable <= 0;
    own_pwrite <= 0;
    own_busy = 0;
  endtask

  task automatic own_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    own_access(1, address, data, rdata, completed);
    if (!completed)
      fail($sformatf("write of 0x%03h abandoned", address));
    agent.shadow[address[5:2]] = data & agent.register_mask(address);
  endtask

  // Read ID over and over while own_reads is set
  initial forever begin
    logic [31:0] rdata;
    bit completed;
    if (!own_reads) begin
      @(posedge pclk);
    end else begin
      own_access(0, 12'h000, 0, rdata, completed);
      if (completed && presetn === 1'b1 && rdata !== ID_VALUE)
        fail($sformatf("ID read %08h", rdata));
      own_reads_done += int'(completed);
    end
  end

  task automatic own_reads_stop();
    own_reads = 0;
    while (own_busy)
      @(posedge pclk);
  endtask

  // Resets
  // rst_n and presetn are asserted and released synchronously, a short time after a rising edge of their own
  // clocks and within their input delays.
  function automatic real rst_delay_ns();
    return real'(agent.random_range(10, 90)) / 1000.0;
  endfunction

  function automatic real preset_delay_ns();
    return real'(agent.random_range(50, 3950)) / 1000.0;
  endfunction

  task automatic drive_rst_n(bit value);
    @(posedge clk);
    #(rst_delay_ns());
    rst_n = value;
  endtask

  task automatic drive_presetn(bit value);
    @(posedge pclk);
    #(preset_delay_ns());
    presetn = value;
  endtask

  task automatic drive_resets(bit value);
    fork
      drive_rst_n(value);
      drive_presetn(value);
    join
  endtask

  task automatic power_on();
    drive_resets(0);
    #100.0;
    drive_resets(1);
    repeat (4) @(posedge clk);
    check_resets = 1;
  endtask

  task automatic full_reset();
    drive_resets(0);
    agent.compute_reset(0);
    agent.shadow_reset();
    #(100.0);
    drive_resets(1);
  endtask

  // Wait until the source has handed over a beat index
  task automatic wait_beats(int target);
    int idle;
    int previous;
    idle = 0;
    while (!broken && agent.source_index < target) begin
      previous = agent.accepted_beats;
      @(posedge clk);
      idle = agent.accepted_beats == previous ? idle + 1 : 0;
      if (idle > STALL_LIMIT) begin
        fail($sformatf("input stalled at beat %0d of %0d", agent.source_index, agent.in_data.size()));
        broken = 1;
      end
    end
  endtask

  // Wait for every expected weight beat, then read the status registers
  task automatic finish_vectors();
    int idle;
    int previous;
    idle = 0;
    while (!broken && agent.sink_index < agent.expect_data.size()) begin
      previous = agent.sink_index;
      @(posedge clk);
      idle = agent.sink_index == previous ? idle + 1 : 0;
      if (idle > STALL_LIMIT) begin
        fail($sformatf("weights stopped after %0d of %0d beats", agent.sink_index, agent.expect_data.size()));
        broken = 1;
      end
    end
    repeat (400) @(posedge clk);

    // Leave out the stall cycles in which ENABLE read 0, which STALLS does not count
    agent.stall_cycles -= paused_stalls;
    paused_stalls = 0;
    agent.check_status(int'(expected("reg_symbols", agent.count_last(0))), expected("reg_errors", 0), 1);
  endtask

  function automatic longint expected(string key, longint fallback);
    if (agent.expect_value.exists(key))
      return agent.expect_value[key];
    return fallback;
  endfunction

  // Load a case and configure the block for it
  task automatic start_vectors(string folder);
    agent.case_restart();
    agent.load_case({cases, "/", folder});
    full_reset();
    agent.apply_config(0);
    agent.sink_check = 1;
    agent.cascade_check = 1;
    agent.ready_percent = 100;
    resync_next = 0;
  endtask

  // Wait until every symbol that ended has its total
  task automatic wait_totals();
    int waited;
    waited = 0;
    while (!broken && pending_cycle.size() > 0 && waited < STALL_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    foreach (pending_name[k])
      fail($sformatf("no total for %s", pending_name[k]));
  endtask

  // Local sums of every kind of symbol
  // The vectors hold every kind of symbol, and the pace sets how the beats reach the port. Then a reset in
  // mid-symbol makes each of a few symbols a resync symbol, which the bench's own source sends with the same pace.
  task automatic run_local_sum();
    int first;
    int last;
    logic [3:0] numbers [RESYNC_SYMBOLS];
    int beat;
    power_on();
    start_vectors("local_sum");
    case (pace)
      "back_to_back": ;
      "radio": begin
        agent.pace_interval = 4;
        agent.pace_start = agent.cycle + 10;
        own_interval = 4;
      end
      "random": begin
        agent.valid_percent = agent.random_range(50, 90);
        own_valid_percent = agent.valid_percent;
      end
      "last_gap": begin
        for (int s = 0; s < agent.symbol_first.size(); s++) begin
          last = s + 1 < agent.symbol_first.size() ? agent.symbol_first[s + 1] - 1 : agent.in_data.size() - 1;
          if (last > agent.symbol_first[s])
            agent.beat_gap_plan[last - 1] = agent.random_range(1, 40);
          agent.gap_plan[s + 1] = agent.random_range(0, 40);
        end
        own_last_gap = 40;
      end
      default: begin
        fail($sformatf("unknown pace %s, expected back_to_back, radio, random or last_gap", pace));
        broken = 1;
        return;
      end
    endcase
    $display("pace %s: source offers %0d%% of cycles, one beat every %0d cycles at most", pace, agent.valid_percent,
             agent.pace_interval > 0 ? agent.pace_interval : 1);
    check_sums = 1;
    agent.source_start(agent.in_data.size());
    wait_beats(agent.in_data.size());
    finish_vectors();
    wait_totals();
    if (broken)
      return;

    // Resync symbols from the bench's own source
    agent.sink_check = 0;
    agent.cascade_check = 0;
    own = 1;
    own_m_tready = 1;
    numbers = '{4'd2, 4'd3, 4'd4};
    for (int k = 0; k < RESYNC_SYMBOLS && !broken; k++) begin
      plan_symbol(numbers[k], BEATS_PER_SYMBOL);
      own_run = 1;
      beat = agent.random_range(8, BEATS_PER_SYMBOL - 60);
      while (own_index < beat && !broken)
        @(posedge clk);
      drive_rst_n(0);
      $display("rst_n at beat %0d of %s symbol %0d", own_index, kind_name(numbers[k]), numbers[k]);
      #(RESET_NS);
      drive_rst_n(1);
      while (plan_length.size() > 0 && !broken)
        @(posedge clk);
    end
    plan_symbol(4'd0, BEATS_PER_SYMBOL);
    while (plan_length.size() > 0 && !broken)
      @(posedge clk);
    wait_totals();
    own_run = 0;

    // Summary
    first = -1;
    last = -1;
    foreach (sum_delays[k]) begin
      if (first < 0 || sum_delays[k] < first)
        first = sum_delays[k];
      if (sum_delays[k] > last)
        last = sum_delays[k];
    end
    $display("%0d local sums ready %0d to %0d cycles after their last beats, LOCAL_SUM %0d", sum_delays.size(), first,
             last, local_sum);
    if (sum_delays.size() != agent.symbol_first.size() + RESYNC_SYMBOLS + 1)
      fail($sformatf("%0d local sums timed, %0d symbols sent", sum_delays.size(),
                     agent.symbol_first.size() + RESYNC_SYMBOLS + 1));
  endtask

  // A write that begins after a symbol's first beat has transferred
  // The source sends back to back. The writes that the vectors list before the third symbol start a few cycles
  // after the second symbol's first beat transfers, wherever that falls, and the vectors keep the old values for
  // the second symbol.
  task automatic run_late_write();
    int start;
    logic [3:0] number;
    power_on();
    start_vectors("late_write");
    check_first = 1;
    agent.source_start(agent.in_data.size());
    while (first_cycles.size() < 2 && !broken)
      @(posedge clk);
    number = agent.in_user[agent.symbol_first[1]][3:0];
    $display("first beat of symbol %0d transferred in cycle %0d, the last beat of %s in cycle %0d", number,
             first_cycles[1], last_names[0], last_cycles[0]);
    repeat (WRITE_DELAY) @(posedge clk);
    start = cycle;
    agent.apply_config(2, 1);
    $display("writes began after cycle %0d and completed in cycle %0d", start, cycle);
    wait_beats(agent.in_data.size());
    finish_vectors();
    if (weight_beats[number] == 0)
      fail($sformatf("no weights of symbol %0d", number));
    else if (live_beats[number] == 0)
      fail($sformatf("all %0d weight beats of symbol %0d are zero, so it took the DMRS_MASK %s", weight_beats[number],
                     number, "written after its first beat"));
    else
      $display("%0d of %0d weight beats of symbol %0d carry weights", live_beats[number], weight_beats[number],
               number);
  endtask

  // ENABLE cleared as a symbol's first beat transfers
  // Symbols 0 to 2 arrive back to back, and the source then holds symbol 3 back until the input side and the
  // control are idle. The bench starts the write that clears ENABLE and lets the source offer the first beat at the
  // clk edge at which the first synchronizer stage takes the toggled request. tvalid is seen at the edge at which
  // cfg_req_c changes, port_valid then opens tready a cycle later, and the beat transfers two edges after tvalid
  // is seen, in the first cycle in which cfg_enable reads 0. SCRAMBLING_ID and DMRS_MASK are written during the
  // pause, and ENABLE is set again. Symbol 3 must keep the old values to its last weight.
  localparam int PAUSE_SYMBOL = 3;
  localparam int HOLD_CYCLES = 1000000;

  task automatic run_enable_pause();
    int writes [$];
    int last;
    int waited;
    int idle;
    int clear_begin;
    int clear_done;
    int started;
    int transfer;
    int fall;
    int index;
    bit aborted;
    power_on();
    start_vectors("enable_pause");
    check_first = 1;

    // Find the writes listed before the symbol after the paused one, the first of which clears ENABLE
    foreach (agent.config_symbol[i])
      if (agent.config_symbol[i] == PAUSE_SYMBOL + 1)
        writes.push_back(i);
    if (writes.size() < 2 || {agent.config_address[writes[0]][11:2], 2'b00} != 12'h004 ||
        agent.config_data[writes[0]][0] !== 1'b0 || {agent.config_address[writes[$]][11:2], 2'b00} != 12'h004 ||
        agent.config_data[writes[$]][0] !== 1'b1) begin
      fail($sformatf("enable_pause: config.hex must list a CTRL write with ENABLE 0 first and one with ENABLE 1 %s",
                     "last before the symbol after the paused one"));
      broken = 1;
      return;
    end

    // Send symbols 0 to 2 and hold symbol 3 back
    agent.gap_plan[PAUSE_SYMBOL] = HOLD_CYCLES;
    agent.source_start(agent.in_data.size());
    waited = 0;
    while (!broken && last_cycles.size() < PAUSE_SYMBOL) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * STALL_LIMIT) begin
        fail($sformatf("only %0d of the first %0d symbols ended", last_cycles.size(), PAUSE_SYMBOL));
        broken = 1;
        return;
      end
    end
    last = last_cycles[PAUSE_SYMBOL - 1];

    // Wait until the input side and the control are idle, so that tready follows tvalid by two edges
    waited = 0;
    while (!(dut.u_ctrl.state === CONTROL_IDLE && dut.u_axis_in.busy === 1'b0 &&
             dut.u_axis_in.port_valid === 1'b0)) begin
      @(posedge clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("input side not idle %0d cycles after the last beat of %s", waited, last_names[$]));
        broken = 1;
        return;
      end
    end
    idle = cycle;
    $display("last beat of %s in cycle %0d, input side and control idle from cycle %0d", last_names[$], last, idle);

    // Clear ENABLE and release the source as the request toggles
    clear_begin = cycle;
    release_armed = 1;
    agent.apb_write(agent.config_address[writes[0]], agent.config_data[writes[0]], aborted);
    clear_done = cycle;
    if (aborted || release_armed) begin
      fail("the write that clears ENABLE did not complete, or its request never toggled");
      release_armed = 0;
      broken = 1;
      return;
    end
    $display("CTRL = %08h began after cycle %0d, its request toggled in cycle %0d, completed in cycle %0d",
             agent.config_data[writes[0]], clear_begin, release_cycle, clear_done);

    // Confirm that the first beat transferred in the first cycle in which cfg_enable read 0
    // The write completes several pclk cycles after the toggle, so a beat that has not transferred by then waits
    // for ENABLE, and the vectors no longer hold.
    transfer = first_cycles.size() > PAUSE_SYMBOL ? first_cycles[PAUSE_SYMBOL] : -1;
    fall = enable_falls.size() > 0 && enable_falls[$] > idle ? enable_falls[$] : -1;
    if (transfer < 0)
      $display("first beat of symbol %0d not transferred, cfg_enable first read 0 in cycle %0d", PAUSE_SYMBOL, fall);
    else
      $display("first beat of symbol %0d transferred in cycle %0d, cfg_enable first read 0 in cycle %0d",
               PAUSE_SYMBOL, transfer, fall);
    if (transfer < 0 || fall < 0 || transfer != fall) begin
      fail($sformatf("could not make the first beat of symbol %0d transfer in the cycle in which ENABLE falls",
                     PAUSE_SYMBOL));
      broken = 1;
      return;
    end

    // Write the other fields during the pause, then set ENABLE again
    for (int k = 1; k < writes.size(); k++) begin
      index = writes[k];
      started = cycle;
      agent.apb_write(agent.config_address[index], agent.config_data[index], aborted);
      if (aborted)
        fail($sformatf("write 0x%03h aborted", agent.config_address[index]));
      $display("write 0x%03h = %08h began after cycle %0d and completed in cycle %0d", agent.config_address[index],
               agent.config_data[index], started, cycle);
      agent.apb_read_check(agent.config_address[index], agent.config_data[index] &
                           agent.register_mask(agent.config_address[index]));
    end
    if (enable_rises.size() == 0 || enable_rises[$] <= fall)
      fail("cfg_enable never read 1 again");
    else
      $display("cfg_enable read 1 again in cycle %0d, %0d cycles after the transfer", enable_rises[$],
               enable_rises[$] - transfer);

    // Check every weight and total, and show the paused symbol's
    wait_beats(agent.in_data.size());
    finish_vectors();
    wait_totals();
    if (snapshot_cycles.size() > PAUSE_SYMBOL)
      $display("in_sym_start of symbol %0d in cycle %0d, %0d cycles after its first beat transferred", PAUSE_SYMBOL,
               snapshot_cycles[PAUSE_SYMBOL], snapshot_cycles[PAUSE_SYMBOL] - transfer);
    if (total_nums.size() > PAUSE_SYMBOL)
      $display("total of symbol %0d: num %0d den %0d, the model's num %0d den %0d", PAUSE_SYMBOL,
               total_nums[PAUSE_SYMBOL], total_dens[PAUSE_SYMBOL], longint'($signed(agent.casc_sum_num[PAUSE_SYMBOL])),
               longint'($signed(agent.casc_sum_den[PAUSE_SYMBOL])));
    else
      fail($sformatf("no total of symbol %0d", PAUSE_SYMBOL));
  endtask

  // A one-beat symbol right after a good one, and a good one after it
  task automatic run_one_beat();
    power_on();
    start_vectors("one_beat");
    check_first = 1;
    agent.source_start(agent.in_data.size());
    wait_beats(agent.in_data.size());
    finish_vectors();
    wait_totals();
    for (int k = 1; k < first_cycles.size() && k < last_cycles.size() + 1; k++)
      $display("first beat of symbol %0d transferred in cycle %0d, the last beat of %s in cycle %0d",
               agent.in_user[agent.symbol_first[k]][3:0], first_cycles[k], last_names[k - 1], last_cycles[k - 1]);
    if (sum_delays.size() != agent.symbol_first.size()) begin
      fail($sformatf("%0d local sums timed, %0d symbols sent", sum_delays.size(), agent.symbol_first.size()));
      return;
    end
    for (int k = 1; k < sum_delays.size(); k++)
      if (sum_delays[k] != sum_delays[0])
        fail($sformatf("local sum of %s ready %0d cycles after its last beat, that of %s after %0d", sum_names[k],
                       sum_delays[k], sum_names[0], sum_delays[0]));
  endtask

  // Transfers through a reset of either domain
  // Each reset is asserted while the source offers a beat in every cycle, the sink takes every weight and an APB
  // read is under way. The monitors above hold the checks.

  // Wait for a cycle in which a beat and a weight beat both transfer while an APB access is under way
  task automatic wait_traffic();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!broken && waited < STALL_LIMIT &&
               !(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1 && own_psel === 1'b1));
    if (waited >= STALL_LIMIT) begin
      fail("no cycle with a beat and a weight beat taken while an APB access is under way");
      broken = 1;
    end
  endtask

  task automatic configure_own();
    own_reads_stop();
    own_write(12'h008, 32'h0000_0000);
    own_write(12'h004, 32'h0000_0007);
    resync_next = 0;
    own_reads = 1;
  endtask

  task automatic run_reset_ports();
    int kind;
    string name;
    int resumed;
    power_on();
    own = 1;
    own_m_tready = 1;
    agent.shadow_reset();
    configure_own();
    for (int k = 0; k < 400; k++)
      plan_symbol(4'(k % 14), BEATS_PER_SYMBOL);
    own_run = 1;

    for (int i = 0; i < PORT_RESETS && !broken; i++) begin
      kind = i % 3;
      name = kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "rst_n and presetn";
      wait_traffic();
      if (broken)
        break;

      // Assert rst_n alone just after an edge that took a beat and a weight
      // presetn falls in the access phase of a read, which completes in its first access cycle.
      if (kind == 0) begin
        #(rst_delay_ns());
        rst_n = 0;
      end else begin
        @(posedge pclk);
        while (!(own_psel === 1'b1 && own_penable === 1'b0))
          @(posedge pclk);
        fork
          begin
            #(preset_delay_ns());
            presetn = 0;
          end
          if (kind == 2)
            drive_rst_n(0);
        join
      end
      $display("%s asserted at %0.3f ns, %0d beats and %0d reads so far", name, $realtime, source_beats,
               own_reads_done);

      // Hold and release each reset on its own clock
      #(RESET_NS + real'(agent.random_range(0, 20)));
      fork
        if (kind != 1)
          drive_rst_n(1);
        if (kind != 0)
          drive_presetn(1);
      join

      // Configure again after presetn, and start a new symbol after both resets
      if (kind == 2)
        own_withdraw();
      if (kind != 0) begin
        agent.shadow_reset();
        configure_own();
      end
      resumed = source_beats;
      repeat (200) @(posedge clk);
      while (!broken && source_beats == resumed)
        @(posedge clk);
    end
    repeat (100) @(posedge clk);
    own_reads_stop();
    own_run = 0;
    $display("%0d resets: %0d beats transferred and %0d taken by the block while rst_n was high, %0d weight beats %s",
             PORT_RESETS, source_beats, block_beats, reset_weights, "transferred at the first edge of a reset");
    $display("%0d beats captured by the port register at edges at which rst_n was low, and cleared by its reset",
             reset_captures);
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("pace=%s", pace));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("local_sum=%d", local_sum));
    agent.seed(seed);
    $display("run %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns, LOCAL_SUM %0d", test, seed, period_ns,
             pclk_phase_ns, local_sum);
    case (test)
      "local_sum":   run_local_sum();
      "late_write":  run_late_write();
      "one_beat":    run_one_beat();
      "reset_ports": run_reset_ports();
      "enable_pause": run_enable_pause();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d first beats checked for in_sym_start two cycles after their transfer", firsts_checked);
    $display("%0d errors", agent.errors);
    if (agent.errors == 0 && !broken)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
