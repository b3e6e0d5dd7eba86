// Quiet start of slice 0 after a reset

module prove_window #(
    parameter QUIET = 20
) (
    input         clk,
    input         pclk,
    input         rst_n,
    input         presetn,
    input         test_mode,
    input         scan_en,
    input [255:0] s_axis_tdata,
    input         s_axis_tvalid,
    input         s_axis_tlast,
    input [10:0]  s_axis_tuser,
    input         m_axis_tready,
    input         casc_w_sum_valid,
    input [3:0]   casc_w_sum_tag,
    input [39:0]  casc_w_sum_num,
    input [23:0]  casc_w_sum_den,
    input         casc_w_sum_anchor,
    input         casc_e_total_valid,
    input [3:0]   casc_e_total_tag,
    input [39:0]  casc_e_total_num,
    input [23:0]  casc_e_total_den,
    input [15:0]  casc_e_total_phase,
    input         casc_e_total_anchor,
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input [11:0]  apb_paddr,
    input [31:0]  apb_pwdata,
    input [15:0]  scan_in
);
    pnce dut (
        .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
        .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(),
        .s_axis_tlast(s_axis_tlast), .s_axis_tuser(s_axis_tuser),
        .m_axis_tdata(), .m_axis_tvalid(), .m_axis_tready(m_axis_tready), .m_axis_tlast(), .m_axis_tuser(),
        .m_axis_tkeep(),
        .casc_w_sum_valid(casc_w_sum_valid), .casc_w_sum_tag(casc_w_sum_tag), .casc_w_sum_num(casc_w_sum_num),
        .casc_w_sum_den(casc_w_sum_den), .casc_w_sum_anchor(casc_w_sum_anchor),
        .casc_w_total_valid(), .casc_w_total_tag(), .casc_w_total_num(), .casc_w_total_den(),
        .casc_w_total_phase(), .casc_w_total_anchor(),
        .casc_e_sum_valid(), .casc_e_sum_tag(), .casc_e_sum_num(), .casc_e_sum_den(), .casc_e_sum_anchor(),
        .casc_e_total_valid(casc_e_total_valid), .casc_e_total_tag(casc_e_total_tag),
        .casc_e_total_num(casc_e_total_num), .casc_e_total_den(casc_e_total_den),
        .casc_e_total_phase(casc_e_total_phase), .casc_e_total_anchor(casc_e_total_anchor),
        .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata), .apb_prdata(), .apb_pready(), .apb_pslverr(),
        .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out()
    );

    wire reset = dut.rst_slice[0];
    wire gate_open = dut.gate_input_en;

    reg [2:0] cycle = 0;
    reg       reset_prev = 0;
    reg [2:0] reset_held = 0;
    reg [5:0] open_cycles = 0;
    reg       cleared = 0;

    // Count the open cycles of the input gate since the slice's last reset cycle, and note a symbol start
    always @(posedge clk) begin
        if (cycle != 3'd7) cycle <= cycle + 3'd1;
        reset_prev <= reset;
        reset_held <= reset ? ((reset_held == 3'd4) ? reset_held : reset_held + 3'd1) : 3'd0;
        if (reset) begin
            open_cycles <= 6'd0;
            cleared <= 1'b0;
        end else if (gate_open) begin
            if (open_cycles != QUIET) open_cycles <= open_cycles + 6'd1;
            if (dut.beat_start) cleared <= 1'b1;
        end
    end

    // State what the slice harness assumes, from the power-up reset on. Before it the reset registers hold
    // unknown values.
    always @(*) begin
        if (cycle >= 3'd2 && cycle <= 3'd5)
            assert (reset);
        if (cycle >= 3'd3) begin
            if (!reset && open_cycles != QUIET)
                assert (!dut.beat_valid && !dut.beat_start && !dut.beat_end && !dut.corr_take);
            if (reset_prev && !reset)
                assert (reset_held >= 3'd4);
            if (reset_prev)
                assert (gate_open);
            assert (!dut.sym_valid || cleared);
        end
    end
endmodule
