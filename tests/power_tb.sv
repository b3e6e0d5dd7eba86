// Harness of the idle-power check: runs the bench and ends the simulation at
// +stop_ns, so that an activity file covers one window of the workload
`timescale 1ns/1ps
module power_tb;
  pnce_tb bench ();

  longint stop_ns;
  initial
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("power_tb: stopped at %0d ns", stop_ns);
      $finish;
    end
endmodule
