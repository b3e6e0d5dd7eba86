// Input stall profile

module stall_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        s_axis_tlast,
  input logic [10:0] s_axis_tuser
);
  localparam int MAX_SYMBOLS = 64;
  localparam real RADIO_CYCLES_PER_BEAT = 13150.0 / 3168.0;

  int symbol = 0;
  int beat = 0;
  int run = 0;
  int run_beat = 0;
  int total = 0;
  int longest = 0;
  int longest_symbol = 0;
  int longest_beat = 0;
  int stalls[MAX_SYMBOLS];
  int longest_in[MAX_SYMBOLS];
  int longest_at[MAX_SYMBOLS];
  int number[MAX_SYMBOLS];

  initial begin
    for (int index = 0; index < MAX_SYMBOLS; index++) begin
      stalls[index] = 0;
      longest_in[index] = 0;
      longest_at[index] = 0;
      number[index] = -1;
    end
  end

  // Close a run of stall cycles
  task automatic close_run();
    if (run > longest_in[symbol]) begin
      longest_in[symbol] = run;
      longest_at[symbol] = run_beat;
    end
    if (run > longest) begin
      longest = run;
      longest_symbol = symbol;
      longest_beat = run_beat;
    end
    run = 0;
  endtask

  // Count stall cycles against the beat that waits
  always @(posedge clk) begin
    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1 && symbol < MAX_SYMBOLS) begin
      if (s_axis_tready === 1'b1) begin
        if (run > 0)
          close_run();
        if (beat == 0)
          number[symbol] = int'(s_axis_tuser[3:0]);
        beat++;
        if (s_axis_tlast === 1'b1) begin
          symbol++;
          beat = 0;
        end
      end else begin
        if (run == 0)
          run_beat = beat;
        run++;
        total++;
        stalls[symbol]++;
      end
    end
  end

  // Report each symbol and the longest stall
  final begin
    if (run > 0)
      close_run();
    for (int index = 0; index < symbol && index < MAX_SYMBOLS; index++)
      $display("stall_profile: symbol %0d (number %0d), %0d stall cycles, longest %0d before beat %0d", index,
               number[index], stalls[index], longest_in[index], longest_at[index]);
    if (symbol == 0)
      $display("stall_profile: FAIL, no symbol was taken");
    else
      $display("stall_profile: %0d symbols, %0d stall cycles, %0d per symbol, longest %0d cycles before beat %0d of symbol %0d",
               symbol, total, total / symbol, longest, longest_beat, longest_symbol);
    $display("stall_profile: a source at one beat every %.2f cycles holds %0d beats over the longest stall",
             RADIO_CYCLES_PER_BEAT, int'($ceil(longest / RADIO_CYCLES_PER_BEAT)));
  end
endmodule

bind pnce_tb stall_monitor u_stall_monitor (.*);
