// Port SRAM wrapper

module pnce_sram (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         gate_enable,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    wire macro_clk;

    // Clock the macro only for accesses
    pnce_clock_gate u_gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(test_enable),
        .gclk       (macro_clk)
    );

    fakeram_256x128 u_macro (
        .rd_out (rdata),
        .addr_in(addr),
        .we_in  (we),
        .wd_in  (wdata),
        .clk    (macro_clk),
        .ce_in  (ce)
    );

endmodule
