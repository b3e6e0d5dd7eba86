// pnce bench agent
`timescale 1ns/1ps

module pnce_agent #(
  parameter int NEIGHBOURS = 1
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  output logic [255:0] s_axis_tdata,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic         s_axis_tlast,
  output logic [10:0]  s_axis_tuser,

  input  logic [255:0] m_axis_tdata,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic         m_axis_tlast,
  input  logic [3:0]   m_axis_tuser,
  input  logic [31:0]  m_axis_tkeep,

  output logic         casc_w_sum_valid,
  output logic [3:0]   casc_w_sum_tag,
  output logic [39:0]  casc_w_sum_num,
  output logic [23:0]  casc_w_sum_den,
  output logic         casc_w_sum_anchor,
  input  logic         casc_w_total_valid,
  input  logic [3:0]   casc_w_total_tag,
  input  logic [39:0]  casc_w_total_num,
  input  logic [23:0]  casc_w_total_den,
  input  logic [15:0]  casc_w_total_phase,
  input  logic         casc_w_total_anchor,
  input  logic         casc_e_sum_valid,
  input  logic [3:0]   casc_e_sum_tag,
  input  logic [39:0]  casc_e_sum_num,
  input  logic [23:0]  casc_e_sum_den,
  input  logic         casc_e_sum_anchor,
  output logic         casc_e_total_valid,
  output logic [3:0]   casc_e_total_tag,
  output logic [39:0]  casc_e_total_num,
  output logic [23:0]  casc_e_total_den,
  output logic [15:0]  casc_e_total_phase,
  output logic         casc_e_total_anchor,

  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [11:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  localparam int BEATS_PER_SYMBOL = 3168;
  localparam int APB_TIMEOUT = 400;
  localparam int WEST_DELAY = 4;
  localparam int TOTAL_DELAY = 10;
  localparam int WRONG_TOTAL_LEAD = 4;
  localparam int MESSAGE_LIMIT = 12;

  string name = "dut";
  int errors = 0;
  int messages = 0;

  // Random numbers
  // A private xorshift generator keeps every simulator on the same sequence for a seed.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void seed(int unsigned value);
    random_state = value * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4) void'(random32());
  endfunction

  // Error reporting
  function automatic void fail(string text);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $display("ERROR %s at %0.1f ns: %s", name, $realtime, text);
    else if (messages == MESSAGE_LIMIT)
      $display("ERROR %s: further errors not shown", name);
    messages++;
  endfunction

  // Cycle counter
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Case data
  int           config_symbol[$];
  logic [11:0]  config_address[$];
  logic [31:0]  config_data[$];

  logic         in_last[$];
  logic [10:0]  in_user[$];
  logic [255:0] in_data[$];
  int           symbol_first[$];
  logic [3:0]   symbol_tag[$];

  logic         expect_last[$];
  logic [3:0]   expect_user[$];
  logic [31:0]  expect_keep[$];
  logic [255:0] expect_data[$];
  logic         reset_last[$];
  logic [3:0]   reset_user[$];
  logic [31:0]  reset_keep[$];
  logic [255:0] reset_data[$];

  logic         casc_west_valid[$];
  logic         casc_west_anchor[$];
  logic [39:0]  casc_west_num[$];
  logic [23:0]  casc_west_den[$];
  logic         casc_east_anchor[$];
  logic [39:0]  casc_east_num[$];
  logic [23:0]  casc_east_den[$];
  logic [15:0]  casc_phase[$];
  logic [3:0]   casc_flags[$];
  logic         casc_has_sum[$];
  logic [39:0]  casc_sum_num[$];
  logic [23:0]  casc_sum_den[$];
  logic         casc_sum_anchor[$];
  bit           casc_has_phase[$];
  logic [15:0]  casc_sum_phase[$];

  longint       expect_value[string];

  function automatic bit skip_line(string line);
    if (line.len() == 0)
      return 1;
    if (line[0] == "#")
      return 1;
    for (int i = 0; i < line.len(); i++)
      if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
        return 0;
    return 1;
  endfunction

  function automatic int field_count(string line);
    int count = 0;
    bit in_field = 0;
    for (int i = 0; i < line.len(); i++)
      if (line[i] == " " || line[i] == "\n" || line[i] == "\r" || line[i] == "\t")
        in_field = 0;
      else if (!in_field) begin
        in_field = 1;
        count++;
      end
    return count;
  endfunction

  function automatic int open_file(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail($sformatf("cannot open %s", path));
    return descriptor;
  endfunction

  function automatic void read_config(string path);
    int descriptor;
    int count;
    string line;
    int unsigned symbol;
    logic [11:0] address;
    logic [31:0] data;
    config_symbol.delete();
    config_address.delete();
    config_data.delete();
    descriptor = open_file(path);
    if (descriptor == 0)
      return;
    while ($fgets(line, descriptor) > 0) begin
      if (skip_line(line))
        continue;
      count = $sscanf(line, "%h %h %h", symbol, address, data);
      if (count != 3) begin
        fail($sformatf("%s: bad line '%s'", path, line));
        continue;
      end
      config_symbol.push_back(int'(symbol));
      config_address.push_back(address);
      config_data.push_back(data);
    end
    $fclose(descriptor);
  endfunction

  function automatic void read_input(string path);
    int descriptor;
    int count;
    string line;
    logic last;
    logic [10:0] user;
    logic [255:0] data;
    bit first;
    in_last.delete();
    in_user.delete();
    in_data.delete();
    symbol_first.delete();
    symbol_tag.delete();
    descriptor = open_file(path);
    if (descriptor == 0)
      return;
    first = 1;
    while ($fgets(line, descriptor) > 0) begin
      if (skip_line(line))
        continue;
      count = $sscanf(line, "%h %h %h", last, user, data);
      if (count != 3) begin
        fail($sformatf("%s: bad line '%s'", path, line));
        continue;
      end
      if (first)
        symbol_first.push_back(in_data.size());
      first = last;
      if (last)
        symbol_tag.push_back(user[3:0]);
      in_last.push_back(last);
      in_user.push_back(user);
      in_data.push_back(data);
    end
    $fclose(descriptor);
  endfunction

  function automatic void read_output(string path, bit after_reset);
    int descriptor;
    int count;
    string line;
    logic last;
    logic [3:0] user;
    logic [31:0] keep;
    logic [255:0] data;
    if (after_reset) begin
      reset_last.delete();
      reset_user.delete();
      reset_keep.delete();
      reset_data.delete();
    end else begin
      expect_last.delete();
      expect_user.delete();
      expect_keep.delete();
      expect_data.delete();
    end
    descriptor = open_file(path);
    if (descriptor == 0)
      return;
    while ($fgets(line, descriptor) > 0) begin
      if (skip_line(line))
        continue;
      count = $sscanf(line, "%h %h %h %h", last, user, keep, data);
      if (count != 4) begin
        fail($sformatf("%s: bad line '%s'", path, line));
        continue;
      end
      if (after_reset) begin
        reset_last.push_back(last);
        reset_user.push_back(user);
        reset_keep.push_back(keep);
        reset_data.push_back(data);
      end else begin
        expect_last.push_back(last);
        expect_user.push_back(user);
        expect_keep.push_back(keep);
        expect_data.push_back(data);
      end
    end
    $fclose(descriptor);
  endfunction

  function automatic void read_cascade(string path);
    int descriptor;
    int count;
    int fields;
    string line;
    logic [3:0] west_valid, west_anchor, east_anchor, sum_anchor;
    logic [39:0] west_num, east_num, sum_num;
    logic [23:0] west_den, east_den, sum_den;
    logic [15:0] phase;
    logic [15:0] sum_phase;
    logic [3:0] flags;
    casc_west_valid.delete();
    casc_west_anchor.delete();
    casc_west_num.delete();
    casc_west_den.delete();
    casc_east_anchor.delete();
    casc_east_num.delete();
    casc_east_den.delete();
    casc_phase.delete();
    casc_flags.delete();
    casc_has_sum.delete();
    casc_sum_num.delete();
    casc_sum_den.delete();
    casc_sum_anchor.delete();
    casc_has_phase.delete();
    casc_sum_phase.delete();
    descriptor = open_file(path);
    if (descriptor == 0)
      return;
    while ($fgets(line, descriptor) > 0) begin
      if (skip_line(line))
        continue;
      flags = 0;
      // Read exactly the fields that the line has, because a scan past the line's end returns -1 in some simulators
      fields = field_count(line);
      case (fields)
        8: count = $sscanf(line, "%h %h %h %h %h %h %h %h", west_valid, west_anchor, west_num, west_den,
                           east_anchor, east_num, east_den, phase);
        9: count = $sscanf(line, "%h %h %h %h %h %h %h %h %h", west_valid, west_anchor, west_num, west_den,
                           east_anchor, east_num, east_den, phase, flags);
        12: count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h", west_valid, west_anchor, west_num, west_den,
                            east_anchor, east_num, east_den, phase, flags, sum_num, sum_den, sum_anchor);
        13: count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h", west_valid, west_anchor, west_num,
                            west_den, east_anchor, east_num, east_den, phase, flags, sum_num, sum_den, sum_anchor,
                            sum_phase);
        default: count = -1;
      endcase
      if (count != fields) begin
        fail($sformatf("%s: bad line '%s'", path, line));
        continue;
      end
      if (count == 8)
        flags = 0;
      casc_west_valid.push_back(west_valid[0]);
      casc_west_anchor.push_back(west_anchor[0]);
      casc_west_num.push_back(west_num);
      casc_west_den.push_back(west_den);
      casc_east_anchor.push_back(east_anchor[0]);
      casc_east_num.push_back(east_num);
      casc_east_den.push_back(east_den);
      casc_phase.push_back(phase);
      casc_flags.push_back(flags);
      casc_has_sum.push_back(count >= 12);
      casc_has_phase.push_back(count == 13);
      casc_sum_phase.push_back(sum_phase);
      casc_sum_num.push_back(sum_num);
      casc_sum_den.push_back(sum_den);
      casc_sum_anchor.push_back(sum_anchor[0]);
    end
    $fclose(descriptor);
  endfunction

  function automatic void read_expect(string path);
    int descriptor;
    int count;
    string line;
    string key;
    string text;
    longint value;
    expect_value.delete();
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return;
    while ($fgets(line, descriptor) > 0) begin
      if (skip_line(line))
        continue;
      count = $sscanf(line, "%s %s", key, text);
      if (count != 2)
        continue;
      if (text.len() > 2 && text.substr(0, 1) == "0x")
        count = $sscanf(text.substr(2, text.len() - 1), "%h", value);
      else
        count = $sscanf(text, "%d", value);
      if (count == 1)
        expect_value[key] = value;
    end
    $fclose(descriptor);
  endfunction

  function automatic int count_last(bit after_reset);
    int total = 0;
    if (after_reset) begin
      foreach (reset_last[i])
        total += int'(reset_last[i]);
    end else begin
      foreach (expect_last[i])
        total += int'(expect_last[i]);
    end
    return total;
  endfunction

  // Keep only the first symbols of a case
  function automatic void trim_case(int symbols);
    int beats;
    int outputs;
    int seen;
    if (symbols <= 0 || symbols >= symbol_first.size())
      return;
    beats = symbol_first[symbols];
    while (in_data.size() > beats) begin
      void'(in_last.pop_back());
      void'(in_user.pop_back());
      void'(in_data.pop_back());
    end
    while (symbol_first.size() > symbols)
      void'(symbol_first.pop_back());
    while (symbol_tag.size() > symbols)
      void'(symbol_tag.pop_back());
    seen = 0;
    outputs = 0;
    while (outputs < expect_last.size() && seen < symbols) begin
      seen += int'(expect_last[outputs]);
      outputs++;
    end
    while (expect_data.size() > outputs) begin
      void'(expect_last.pop_back());
      void'(expect_user.pop_back());
      void'(expect_keep.pop_back());
      void'(expect_data.pop_back());
    end
  endfunction

  // Load one case folder
  task automatic load_case(string folder, string suffix = "");
    read_config({folder, "/config", suffix, ".hex"});
    read_input({folder, "/in", suffix, ".hex"});
    read_output({folder, "/out", suffix, ".hex"}, 0);
    read_cascade({folder, "/casc", suffix, ".hex"});
    read_expect({folder, "/expect.txt"});
    reset_last.delete();
    reset_user.delete();
    reset_keep.delete();
    reset_data.delete();
    if (in_data.size() == 0)
      fail($sformatf("%s: no input beats", folder));
    if (casc_phase.size() < symbol_tag.size())
      fail($sformatf("%s: casc%s.hex has %0d lines for %0d symbols", folder, suffix, casc_phase.size(),
                     symbol_tag.size()));
    $display("%s: %s, %0d beats in %0d symbols, %0d weight beats expected", name, {folder, "/in", suffix, ".hex"},
             in_data.size(), symbol_first.size(), expect_data.size());
  endtask

  // Register map
  function automatic bit register_writable(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028:
        return 1;
      default:
        return 0;
    endcase
  endfunction

  function automatic bit register_readable(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000, 12'h030, 12'h034, 12'h038:
        return 1;
      default:
        return register_writable(address);
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h004: return 32'h0000_0007;
      12'h008: return 32'h0000_3FFF;
      12'h00C: return 32'h0000_3FFF;
      12'h010: return 32'h0000_013F;
      12'h028: return 32'h0000_003F;
      default: return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000: return 32'h504E_4345;
      12'h008: return 32'h0000_0004;
      12'h01C: return 32'h0000_4000;
      12'h024: return 32'h0000_0100;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Register shadow
  logic [31:0] shadow[0:10];

  function automatic void shadow_reset();
    for (int i = 1; i <= 10; i++)
      shadow[i] = register_reset(12'(i * 4));
  endfunction

  function automatic logic [1:0] position();
    return shadow[1][2:1];
  endfunction

  function automatic bit enabled();
    return shadow[1][0];
  endfunction

  // APB master
  logic apb_abort = 0;
  int   apb_waits = 0;
  bit   input_resync = 1;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    shadow_reset();
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output bit aborted);
    int waits;
    aborted = 0;
    rdata = 0;
    slverr = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1 || apb_abort) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in the access phase at 0x%03h", address));
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
        aborted = 1;
        break;
      end
    end
    apb_waits = waits;
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
  endtask

  // Write a register and check the response
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit aborted);
    logic [31:0] rdata;
    logic slverr;
    bit resync_before;

    // Setting ENABLE from 0 ends resync when the transfer arrives, and no beat is taken before it does
    resync_before = input_resync;
    if ({address[11:2], 2'b00} == 12'h004 && data[0] && !shadow[1][0])
      input_resync = 0;
    apb_access(1, address, data, rdata, slverr, aborted);
    if (aborted) begin
      input_resync = resync_before;
      return;
    end
    if (slverr !== !register_writable(address))
      fail($sformatf("write 0x%03h: pslverr %b", address, slverr));
    if (register_writable(address))
      shadow[address[5:2]] = data & register_mask(address);
  endtask

  // Read a register and check data and response
  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit aborted);
    logic slverr;
    apb_access(0, address, 0, rdata, slverr, aborted);
    if (aborted)
      return;
    if (slverr !== !register_readable(address))
      fail($sformatf("read 0x%03h: pslverr %b", address, slverr));
    if ($isunknown(rdata))
      fail($sformatf("read 0x%03h: unknown data %h", address, rdata));
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    bit aborted;
    apb_read(address, rdata, aborted);
    if (!aborted && rdata !== expected)
      fail($sformatf("read 0x%03h: %08h, expected %08h", address, rdata, expected));
  endtask

  // Write, then read back the writable bits
  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data);
    bit aborted;
    apb_write(address, data, aborted);
    if (aborted)
      fail($sformatf("write 0x%03h aborted", address));
    else if (register_writable(address))
      apb_read_check(address, data & register_mask(address));
  endtask

  // Apply the configuration writes of one symbol boundary
  // CTRL goes last, so the input never starts on a half-written set.
  task automatic apply_config(int symbol, bit verbose = 0);
    for (int pass = 0; pass < 2; pass++)
      foreach (config_symbol[i])
        if (config_symbol[i] == symbol && (({config_address[i][11:2], 2'b00} == 12'h004) == (pass == 1))) begin
          if (verbose)
            $display("%s: write 0x%03h = %08h before symbol %0d", name, config_address[i], config_data[i], symbol);
          apb_write_check(config_address[i], config_data[i]);
        end
  endtask

  function automatic bit config_at(int symbol);
    foreach (config_symbol[i])
      if (config_symbol[i] == symbol)
        return 1;
    return 0;
  endfunction

  // APB assertions
  a_apb_reset: assert property (@(posedge pclk) (presetn === 1'b0 && apb_psel && apb_penable) |-> apb_pready !== 1'b1)
    else fail("APB access completed while presetn was asserted");

  a_apb_response: assert property (@(posedge pclk) disable iff (presetn !== 1'b1)
                                   (apb_psel && apb_penable && apb_pready === 1'b1) |-> !$isunknown(apb_pslverr))
    else fail("apb_pslverr unknown at the end of an access");

  // Source
  bit          source_run = 0;
  int          source_index = 0;
  int          source_limit = 0;
  bit          source_offered = 0;
  int          source_gap = 0;
  int          valid_percent = 100;
  int          pace_interval = 0;
  int          pace_start = 0;
  int          gap_plan[int];
  int          beat_gap_plan[int];
  int          accepted_beats = 0;
  int          stall_cycles = 0;
  int          last_count = 0;
  int          last_handshake_cycle = 0;
  int          tlast_cycle[$];
  int          first_cycle_in[$];
  realtime     first_time_in[$];
  realtime     tlast_time[$];
  logic [3:0]  tlast_tag[$];
  bit          resync_pending = 0;
  int          beats_after_resync = 0;
  int          gate_close_cycles = -1;
  bit          close_watch = 0;
  bit          ready_before = 0;

  initial begin
    s_axis_tdata = 0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
  end

  // Take the source off the port during a reset
  function automatic void source_withdraw();
    source_run = 0;
    source_offered = 0;
    s_axis_tvalid <= 0;
  endfunction

  task automatic source_start(int limit);
    source_limit = limit;
    source_run = 1;
  endtask

  always @(posedge clk) begin
    bit taken;
    taken = 0;

    // Count the transfer at this edge
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (rst_n !== 1'b1)
        fail("s_axis beat accepted while rst_n was asserted");
      taken = 1;
    end else if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 && rst_n === 1'b1) begin
      stall_cycles++;
    end else if (s_axis_tvalid === 1'b1 && rst_n === 1'b1 && source_run) begin
      fail("s_axis_tready unknown");
    end


    if (taken && source_offered) begin
      accepted_beats++;
      last_handshake_cycle = cycle;
      if (source_index == 0 || in_last[source_index - 1]) begin
        first_cycle_in.push_back(cycle);
        first_time_in.push_back($realtime);
      end
      if (resync_pending)
        beats_after_resync = 0;
      else
        beats_after_resync++;
      if (s_axis_tlast) begin
        resync_pending = 0;
        tlast_cycle.push_back(cycle);
        tlast_time.push_back($realtime);
        tlast_tag.push_back(s_axis_tuser[3:0]);
        cascade_tlast(last_count, s_axis_tuser[3:0]);
        last_count++;
        if (gap_plan.exists(last_count))
          source_gap = gap_plan[last_count];
      end
      if (beat_gap_plan.exists(source_index))
        source_gap = beat_gap_plan[source_index];
      source_index++;
      source_offered = 0;
      if (valid_percent < 100 && random_range(0, 99) >= valid_percent)
        source_gap = random_range(1, 6);
    end

    // Time the last fall of tready in the first idle gap
    if (close_watch && last_count == 1 && !source_offered && s_axis_tready === 1'b0 && ready_before)
      gate_close_cycles = cycle - last_handshake_cycle;
    ready_before = s_axis_tready === 1'b1;

    // Offer the next beat
    if (!source_offered) begin
      if (source_gap > 0) begin
        source_gap--;
        s_axis_tvalid <= 0;
      end else if (source_run && source_index < source_limit && source_index < in_data.size() &&
                   (pace_interval == 0 || cycle >= pace_start + source_index * pace_interval)) begin
        s_axis_tvalid <= 1;
        s_axis_tdata <= in_data[source_index];
        s_axis_tuser <= in_user[source_index];
        s_axis_tlast <= in_last[source_index];
        source_offered = 1;
      end else begin
        s_axis_tvalid <= 0;
      end
    end
  end

  // Sink
  bit          sink_check = 0;
  int          ready_percent = 100;
  bit          sink_after_reset = 0;
  bit          sink_none = 0;
  int          sink_index = 0;
  int          out_symbols = 0;
  bit          sink_first = 1;
  int          last_output_cycle = 0;
  int          latency_worst = 0;
  int          latency_pointer = 0;
  int          out_first_cycle[$];
  int          out_input_index[$];
  int          out_last_cycle[$];
  int          mismatches = 0;
  int          symbol_mismatches = 0;
  int          beats_in_output_symbol = 0;

  initial
    m_axis_tready = 0;

  function automatic void sink_restart(bit after_reset, bit none = 0);
    sink_after_reset = after_reset;
    sink_none = none;
    sink_index = 0;
    sink_first = 1;
    out_symbols = 0;
    beats_in_output_symbol = 0;
    symbol_mismatches = 0;
  endfunction

  // Match an output symbol with the input symbol that it belongs to
  function automatic void record_first(logic [3:0] tag);
    int latency;
    while (latency_pointer < tlast_tag.size() && tlast_tag[latency_pointer] != tag)
      latency_pointer++;
    out_first_cycle.push_back(cycle);
    if (latency_pointer < tlast_tag.size()) begin
      out_input_index.push_back(latency_pointer);
      latency = cycle - tlast_cycle[latency_pointer];
      if (latency > latency_worst)
        latency_worst = latency;
      latency_pointer++;
    end else begin
      out_input_index.push_back(-1);
      fail($sformatf("weights of symbol %0d before its last input beat", tag));
    end
  endfunction

  function automatic void compare_beat();
    logic         last;
    logic [3:0]   user;
    logic [31:0]  keep;
    logic [255:0] data;
    int           size;
    size = sink_after_reset ? reset_data.size() : expect_data.size();
    if (sink_none) begin
      fail($sformatf("weight beat (tuser %0d) where no weights are due", m_axis_tuser));
      return;
    end
    if (sink_index >= size) begin
      fail($sformatf("extra weight beat %0d (tuser %0d, tlast %b)", sink_index, m_axis_tuser, m_axis_tlast));
      return;
    end
    if (sink_after_reset) begin
      last = reset_last[sink_index];
      user = reset_user[sink_index];
      keep = reset_keep[sink_index];
      data = reset_data[sink_index];
    end else begin
      last = expect_last[sink_index];
      user = expect_user[sink_index];
      keep = expect_keep[sink_index];
      data = expect_data[sink_index];
    end
    if (m_axis_tlast !== last || m_axis_tuser !== user || m_axis_tkeep !== keep || m_axis_tdata !== data) begin
      mismatches++;
      symbol_mismatches++;
      if (mismatches <= 4) begin
        fail($sformatf("weight beat %0d %s(output symbol %0d, beat %0d of it) differs", sink_index,
                       stream_name(), out_symbols, beat_in_symbol()));
        $display("  got    tlast %b tuser %h tkeep %h tdata %h", m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata);
        $display("  wanted tlast %b tuser %h tkeep %h tdata %h", last, user, keep, data);
      end else begin
        errors++;
      end
    end
  endfunction


  function automatic string stream_name();
    string text;
    text = "";
    if (sink_after_reset)
      text = "after the reset ";
    return text;
  endfunction

  function automatic int beat_in_symbol();
    return beats_in_output_symbol;
  endfunction

  // Weight beats owed to earlier symbols
  // A good symbol, exactly 3,168 beats and not discarded in resync, owes ceil(8/LANES) x 1,584 weight beats from
  // its last beat on. That last beat must not be taken while more than 128 beats of earlier symbols are owed.
  localparam int TAIL_BEATS = 128;

  int owed_beats = 0;
  int owed_cycle = 0;
  int owed_hold = -1;
  int owed_worst = -1;
  int good_lasts = 0;
  int symbol_beats = 0;
  bit symbol_discarded = 0;
  bit lanes_missing = 0;

  function automatic int weight_beats();
    int lanes;
    lanes = expect_value.exists("lanes") ? int'(expect_value["lanes"]) : 0;
    if (lanes < 1 || lanes > 8) begin
      if (!lanes_missing)
        fail("expect.txt gives no lane count, so the weight beats owed are unknown");
      lanes_missing = 1;
      return 0;
    end
    return (8 + lanes - 1) / lanes * 1584;
  endfunction

  function automatic void owed_restart();
    owed_beats = 0;
    symbol_beats = 0;
    input_resync = 1;
  endfunction

  // Count one edge, weight beats first, since a beat that leaves at this edge is no longer owed
  function automatic void owed_count();
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (owed_beats == 0)
        fail("weight beat while no accepted symbol owes one");
      else
        owed_beats--;
      owed_cycle = cycle;
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (symbol_beats == 0)
        symbol_discarded = input_resync;
      symbol_beats++;
      if (s_axis_tlast) begin
        if (symbol_beats == BEATS_PER_SYMBOL && !symbol_discarded) begin
          if (owed_beats > TAIL_BEATS) begin
            errors++;
            $error("last beat of symbol %0d taken with %0d weight beats of earlier symbols owed, more than %0d",
                   s_axis_tuser[3:0], owed_beats, TAIL_BEATS);
          end
          if (owed_beats > owed_worst)
            owed_worst = owed_beats;
          good_lasts++;
          owed_beats += weight_beats();
        end
        symbol_beats = 0;
        input_resync = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      owed_count();
    if (sink_check && rst_n === 1'b1) begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid unknown");
      else if (m_axis_tvalid && m_axis_tready) begin
        if (sink_first)
          record_first(m_axis_tuser);
        compare_beat();
        sink_index++;
        beats_in_output_symbol++;
        sink_first = m_axis_tlast;
        if (m_axis_tlast) begin
          if (symbol_mismatches > 0)
            $display("  output symbol %0d (tuser %0d): %0d of %0d beats differ", out_symbols, m_axis_tuser,
                     symbol_mismatches, beats_in_output_symbol);
          symbol_mismatches = 0;
          out_symbols++;
          out_last_cycle.push_back(cycle);
          beats_in_output_symbol = 0;
        end
        last_output_cycle = cycle;
      end
    end
    if (owed_hold >= 0 && owed_beats <= owed_hold)
      m_axis_tready <= 0;
    else if (ready_percent >= 100)
      m_axis_tready <= 1;
    else
      m_axis_tready <= (random_range(0, 99) < ready_percent);
  end

  // Stream assertions
  a_out_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !sink_check)
                               (m_axis_tvalid && !m_axis_tready) |=>
                               (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast) &&
                                $stable(m_axis_tuser) && $stable(m_axis_tkeep)))
    else fail("m_axis changed while tvalid was high and tready low");

  a_in_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || presetn !== 1'b1)
                              (s_axis_tvalid && s_axis_tready === 1'b0) |=>
                              (s_axis_tvalid && $stable(s_axis_tdata) && $stable(s_axis_tlast) &&
                               $stable(s_axis_tuser)))
    else fail("s_axis changed while tvalid was high and tready low");

  // Cascade neighbours
  int          pending_index[$];
  logic [3:0]  pending_tag[$];
  int          event_cycle[$];
  bit          event_total[$];
  logic [3:0]  event_tag[$];
  logic [39:0] event_num[$];
  logic [23:0] event_den[$];
  logic        event_anchor[$];
  logic [15:0] event_phase[$];
  int          forward_cycle[$];
  logic [3:0]  forward_tag[$];
  logic [39:0] forward_num[$];
  logic [23:0] forward_den[$];
  logic [15:0] forward_phase[$];
  logic        forward_anchor[$];
  bit          cascade_generic = 0;
  bit          cascade_check = 0;

  initial begin
    casc_w_sum_valid = 0;
    casc_w_sum_tag = 0;
    casc_w_sum_num = 0;
    casc_w_sum_den = 0;
    casc_w_sum_anchor = 0;
    casc_e_total_valid = 0;
    casc_e_total_tag = 0;
    casc_e_total_num = 0;
    casc_e_total_den = 0;
    casc_e_total_phase = 0;
    casc_e_total_anchor = 0;
  end

  function automatic void schedule(int due, bit total, logic [3:0] tag, logic [39:0] num, logic [23:0] den,
                                   logic anchor, logic [15:0] phase);
    event_cycle.push_back(due);
    event_total.push_back(total);
    event_tag.push_back(tag);
    event_num.push_back(num);
    event_den.push_back(den);
    event_anchor.push_back(anchor);
    event_phase.push_back(phase);
  endfunction

  function automatic void cascade_clear();
    pending_index.delete();
    pending_tag.delete();
    event_cycle.delete();
    event_total.delete();
    event_tag.delete();
    event_num.delete();
    event_den.delete();
    event_anchor.delete();
    event_phase.delete();
    forward_cycle.delete();
    forward_tag.delete();
    forward_num.delete();
    forward_den.delete();
    forward_phase.delete();
    forward_anchor.delete();
  endfunction

  function automatic void cascade_tlast(int index, logic [3:0] tag);
    logic [3:0] sent_tag;
    if (cascade_generic) begin
      pending_index.push_back(-1);
      pending_tag.push_back(tag);
      return;
    end
    if (index >= casc_phase.size()) begin
      fail($sformatf("no casc.hex line for input symbol %0d", index));
      return;
    end
    pending_index.push_back(index);
    pending_tag.push_back(tag);
    if (NEIGHBOURS != 0 && casc_west_valid[index]) begin
      sent_tag = casc_flags[index][2] ? tag ^ 4'h8 : tag;
      schedule(cycle + WEST_DELAY, 0, sent_tag, casc_west_num[index], casc_west_den[index], casc_west_anchor[index], 0);
    end
  endfunction

  // Find the oldest waiting symbol with this tag
  function automatic int cascade_match(logic [3:0] tag);
    int index;
    while (pending_tag.size() > 0 && pending_tag[0] != tag) begin
      void'(pending_tag.pop_front());
      void'(pending_index.pop_front());
    end
    if (pending_tag.size() == 0)
      return -1;
    index = pending_index.pop_front();
    void'(pending_tag.pop_front());
    return index;
  endfunction

  function automatic void forward_pop();
    void'(forward_cycle.pop_front());
    void'(forward_tag.pop_front());
    void'(forward_num.pop_front());
    void'(forward_den.pop_front());
    void'(forward_phase.pop_front());
    void'(forward_anchor.pop_front());
  endfunction

  // An east end sends its own total west
  function automatic void check_own_total();
    int index;
    index = cascade_match(casc_w_total_tag);
    if (cascade_generic)
      return;
    if (index < 0) begin
      fail($sformatf("own total with tag %0d matches no symbol", casc_w_total_tag));
      return;
    end
    if (casc_has_sum[index] && (casc_w_total_num !== casc_sum_num[index] || casc_w_total_den !== casc_sum_den[index] ||
                                casc_w_total_anchor !== casc_sum_anchor[index]))
      fail($sformatf("own total of input symbol %0d: num %h den %h anchor %b, expected %h %h %b", index,
                     casc_w_total_num, casc_w_total_den, casc_w_total_anchor, casc_sum_num[index],
                     casc_sum_den[index], casc_sum_anchor[index]));
    if (casc_has_phase[index] && casc_w_total_phase !== casc_sum_phase[index])
      fail($sformatf("own total of input symbol %0d: phase %h, expected %h", index, casc_w_total_phase,
                     casc_sum_phase[index]));
  endfunction

  // Other positions pass the east total on through two registers
  function automatic void check_forwarded_total();
    if (forward_cycle.size() == 0) begin
      fail($sformatf("total with tag %0d leaves west with none sent", casc_w_total_tag));
      return;
    end
    if (forward_cycle[0] != cycle)
      fail($sformatf("total leaves west %0d cycles after it came in", cycle - forward_cycle[0] + 3));
    if (casc_w_total_tag !== forward_tag[0] || casc_w_total_num !== forward_num[0] ||
        casc_w_total_den !== forward_den[0] || casc_w_total_phase !== forward_phase[0] ||
        casc_w_total_anchor !== forward_anchor[0])
      fail("total forwarded west differs from the one received");
    forward_pop();
  endfunction

  always @(posedge clk) begin
    int index;
    bit west_sent;
    bit total_sent;
    west_sent = 0;
    total_sent = 0;

    if (rst_n === 1'b1 && cascade_check) begin
      // Answer the east sum
      if (casc_e_sum_valid === 1'b1) begin
        if (position() >= 2)
          fail("casc_e_sum_valid at an east end");
        index = cascade_match(casc_e_sum_tag);
        if (cascade_generic) begin
          if (NEIGHBOURS != 0)
            schedule(cycle + TOTAL_DELAY, 1, casc_e_sum_tag, casc_e_sum_num, casc_e_sum_den, casc_e_sum_anchor, 0);
        end else if (index < 0) begin
          fail($sformatf("east sum with tag %0d matches no symbol", casc_e_sum_tag));
        end else begin
          if (casc_has_sum[index] && (casc_e_sum_num !== casc_sum_num[index] || casc_e_sum_den !== casc_sum_den[index] ||
                                      casc_e_sum_anchor !== casc_sum_anchor[index]))
            fail($sformatf("east sum of input symbol %0d: num %h den %h anchor %b, expected %h %h %b", index,
                           casc_e_sum_num, casc_e_sum_den, casc_e_sum_anchor, casc_sum_num[index],
                           casc_sum_den[index], casc_sum_anchor[index]));
          if (NEIGHBOURS != 0 && casc_flags[index][1])
            schedule(cycle + TOTAL_DELAY - WRONG_TOTAL_LEAD, 1, casc_e_sum_tag ^ 4'h8,
                     casc_e_sum_num + casc_east_num[index], casc_e_sum_den + casc_east_den[index],
                     casc_e_sum_anchor | casc_east_anchor[index], casc_phase[index]);
          if (NEIGHBOURS != 0 && !casc_flags[index][0])
            schedule(cycle + TOTAL_DELAY, 1, casc_e_sum_tag, casc_e_sum_num + casc_east_num[index],
                     casc_e_sum_den + casc_east_den[index], casc_e_sum_anchor | casc_east_anchor[index],
                     casc_phase[index]);
        end
      end else if ($isunknown(casc_e_sum_valid)) begin
        fail("casc_e_sum_valid unknown");
      end

      // Check the total leaving west
      if (casc_w_total_valid === 1'b1) begin
        if (position() >= 2)
          check_own_total();
        else if (NEIGHBOURS != 0)
          check_forwarded_total();
      end else if ($isunknown(casc_w_total_valid)) begin
        fail("casc_w_total_valid unknown");
      end
      if (forward_cycle.size() > 0 && forward_cycle[0] < cycle) begin
        fail("total sent east never left west");
        forward_pop();
      end
    end

    // Drive the neighbours' pulses
    for (int i = 0; i < event_cycle.size(); i++) begin
      if (event_cycle[i] == cycle) begin
        if (event_total[i] && !total_sent) begin
          total_sent = 1;
          casc_e_total_valid <= 1;
          casc_e_total_tag <= event_tag[i];
          casc_e_total_num <= event_num[i];
          casc_e_total_den <= event_den[i];
          casc_e_total_anchor <= event_anchor[i];
          casc_e_total_phase <= event_phase[i];
          if (position() < 2) begin
            forward_cycle.push_back(cycle + 3);
            forward_tag.push_back(event_tag[i]);
            forward_num.push_back(event_num[i]);
            forward_den.push_back(event_den[i]);
            forward_phase.push_back(event_phase[i]);
            forward_anchor.push_back(event_anchor[i]);
          end
        end else if (!event_total[i] && !west_sent) begin
          west_sent = 1;
          casc_w_sum_valid <= 1;
          casc_w_sum_tag <= event_tag[i];
          casc_w_sum_num <= event_num[i];
          casc_w_sum_den <= event_den[i];
          casc_w_sum_anchor <= event_anchor[i];
        end
      end
    end
    for (int i = event_cycle.size() - 1; i >= 0; i--)
      if (event_cycle[i] <= cycle) begin
        event_cycle.delete(i);
        event_total.delete(i);
        event_tag.delete(i);
        event_num.delete(i);
        event_den.delete(i);
        event_anchor.delete(i);
        event_phase.delete(i);
      end
    if (!west_sent)
      casc_w_sum_valid <= 0;
    if (!total_sent)
      casc_e_total_valid <= 0;
  end

  // Cascade assertions
  a_sum_pulse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !cascade_check)
                                casc_e_sum_valid |=> !casc_e_sum_valid)
    else fail("casc_e_sum_valid high for more than one cycle");

  a_total_pulse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !cascade_check)
                                  casc_w_total_valid |=> !casc_w_total_valid)
    else fail("casc_w_total_valid high for more than one cycle");

  // Forget everything in flight at a reset of the compute side
  function automatic void compute_reset(bit switch_stream);
    cascade_clear();
    owed_restart();
    resync_pending = 1;
    if (switch_stream)
      sink_restart(1);
  endfunction

  // Status registers at the end of a case
  task automatic check_status(int symbols, longint errors_expected, bit check_stalls);
    logic [31:0] value;
    bit aborted;
    repeat (8) @(posedge pclk);
    apb_read(12'h034, value, aborted);
    if (!aborted && value !== symbols[31:0])
      fail($sformatf("SYMBOLS reads %0d, %0d symbols expected", value, symbols));
    apb_read(12'h038, value, aborted);
    if (!aborted && value !== errors_expected[31:0])
      fail($sformatf("ERRORS reads %08h, %08h expected", value, errors_expected[31:0]));
    apb_read(12'h030, value, aborted);
    if (!aborted && check_stalls && value !== stall_cycles)
      fail($sformatf("STALLS reads %0d, the source saw %0d stall cycles", value, stall_cycles));
    $display("%s: SYMBOLS %0d ERRORS %08h STALLS %0d (source: %0d beats, %0d stall cycles)", name, symbols,
             errors_expected[31:0], value, accepted_beats, stall_cycles);
  endtask

  // Clear the per-case counters
  function automatic void case_restart();
    source_run = 0;
    source_index = 0;
    source_limit = 0;
    source_offered = 0;
    source_gap = 0;
    gap_plan.delete();
    beat_gap_plan.delete();
    accepted_beats = 0;
    stall_cycles = 0;
    last_count = 0;
    tlast_cycle.delete();
    tlast_time.delete();
    tlast_tag.delete();
    first_cycle_in.delete();
    first_time_in.delete();
    resync_pending = 0;
    beats_after_resync = 0;
    sink_restart(0);
    latency_worst = 0;
    latency_pointer = 0;
    out_first_cycle.delete();
    out_input_index.delete();
    out_last_cycle.delete();
    mismatches = 0;
    symbol_mismatches = 0;
    beats_in_output_symbol = 0;
    cascade_clear();
  endfunction

endmodule
