// Phase-noise and channel estimator

module pnce #(
    parameter LANES = 2
) (
    // Clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    // Samples
    input  wire [255:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,
    input  wire [10:0]  s_axis_tuser,

    // Weights
    output wire [255:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire [3:0]   m_axis_tuser,
    output wire [31:0]  m_axis_tkeep,

    // Cascade, west edge
    input  wire         casc_w_sum_valid,
    input  wire [3:0]   casc_w_sum_tag,
    input  wire [39:0]  casc_w_sum_num,
    input  wire [23:0]  casc_w_sum_den,
    input  wire         casc_w_sum_anchor,
    output wire         casc_w_total_valid,
    output wire [3:0]   casc_w_total_tag,
    output wire [39:0]  casc_w_total_num,
    output wire [23:0]  casc_w_total_den,
    output wire [15:0]  casc_w_total_phase,
    output wire         casc_w_total_anchor,

    // Cascade, east edge
    output wire         casc_e_sum_valid,
    output wire [3:0]   casc_e_sum_tag,
    output wire [39:0]  casc_e_sum_num,
    output wire [23:0]  casc_e_sum_den,
    output wire         casc_e_sum_anchor,
    input  wire         casc_e_total_valid,
    input  wire [3:0]   casc_e_total_tag,
    input  wire [39:0]  casc_e_total_num,
    input  wire [23:0]  casc_e_total_den,
    input  wire [15:0]  casc_e_total_phase,
    input  wire         casc_e_total_anchor,

    // Control
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    // The chains are stitched into the netlist after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam PASSES = (8 + LANES - 1) / LANES;

    // Reset synchronisers
    wire rst_sync_n;
    wire presetn_sync_n;

    pnce_reset_sync u_rst_sync (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(rst_sync_n)
    );

    pnce_reset_sync u_prst_sync (
        .clk      (pclk),
        .rst_in_n (presetn),
        .test_mode(test_mode),
        .rst_out_n(presetn_sync_n)
    );

    // Reset distribution
    // Every unit takes its synchronous reset from a register of its own on the ungated clock, two cycles
    // behind the synchroniser, whose output then drives only rst_root.
    reg             rst_root;
    reg             rst_axis_in;
    reg             rst_refgen;
    reg       [7:0] rst_slice;
    reg             rst_solver;
    reg             rst_cascade;
    reg [LANES-1:0] rst_lane;
    reg             rst_axis_out;
    reg             rst_ctrl;
    reg             rst_apb_n;

    always @(posedge clk) begin
        rst_root <= ~rst_sync_n;
        rst_axis_in <= rst_root;
        rst_refgen <= rst_root;
        rst_slice <= {8{rst_root}};
        rst_solver <= rst_root;
        rst_cascade <= rst_root;
        rst_lane <= {LANES{rst_root}};
        rst_axis_out <= rst_root;
        rst_ctrl <= rst_root;
        rst_apb_n <= ~rst_root;
    end

    // Root clock gates
    wire gate_input_en;
    wire gate_solver_en;
    wire gate_lanes_en;
    wire clk_input;
    wire clk_solver;
    wire clk_lanes;

    pnce_clock_gate u_gate_input (
        .clk        (clk),
        .enable     (gate_input_en),
        .test_enable(scan_en),
        .gclk       (clk_input)
    );

    pnce_clock_gate u_gate_solver (
        .clk        (clk),
        .enable     (gate_solver_en),
        .test_enable(scan_en),
        .gclk       (clk_solver)
    );

    pnce_clock_gate u_gate_lanes (
        .clk        (clk),
        .enable     (gate_lanes_en),
        .test_enable(scan_en),
        .gclk       (clk_lanes)
    );

    // Registers and configuration
    wire        cfg_enable;
    wire  [1:0] cfg_position;
    wire [13:0] cfg_dmrs_mask;
    wire [13:0] cfg_ptrs_mask;
    wire  [5:0] cfg_ptrs_offset;
    wire        cfg_ptrs_dense;
    wire [15:0] cfg_scrambling_id;
    wire [15:0] cfg_coef0;
    wire [15:0] cfg_coef1;
    wire [15:0] cfg_coef2;
    wire [15:0] cfg_lambda;
    wire  [5:0] cfg_weight_shift;
    wire        cfg_start;
    wire [31:0] stat_stalls;
    wire [31:0] stat_symbols;
    wire [31:0] stat_errors;

    // Every transfer already carries the whole configuration, so the update pulse has no user here
    /* verilator lint_off UNUSEDSIGNAL */
    wire        cfg_update;
    /* verilator lint_on UNUSEDSIGNAL */

    wire apb_ready;

    pnce_apb u_apb (
        .pclk             (pclk),
        .presetn_sync_n   (presetn_sync_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_ready),
        .apb_pslverr      (apb_pslverr),
        .clk              (clk),
        .rst_sync_n       (rst_apb_n),
        .cfg_enable       (cfg_enable),
        .cfg_position     (cfg_position),
        .cfg_dmrs_mask    (cfg_dmrs_mask),
        .cfg_ptrs_mask    (cfg_ptrs_mask),
        .cfg_ptrs_offset  (cfg_ptrs_offset),
        .cfg_ptrs_dense   (cfg_ptrs_dense),
        .cfg_scrambling_id(cfg_scrambling_id),
        .cfg_coef0        (cfg_coef0),
        .cfg_coef1        (cfg_coef1),
        .cfg_coef2        (cfg_coef2),
        .cfg_lambda       (cfg_lambda),
        .cfg_weight_shift (cfg_weight_shift),
        .cfg_start        (cfg_start),
        .cfg_update       (cfg_update),
        .stat_stalls      (stat_stalls),
        .stat_symbols     (stat_symbols),
        .stat_errors      (stat_errors)
    );

    // Input slice
    wire         in_open_ok;
    wire  [11:0] in_beat_limit;
    wire         in_busy;
    wire         in_last_taken;
    wire         in_sym_start;
    wire         in_tready;
    wire   [3:0] in_sym_number;
    wire         in_sym_end;
    wire         in_sym_good;
    wire   [3:0] in_sym_tag;
    wire         in_stall;
    wire         err_framing;
    wire         snap_dmrs;
    wire   [5:0] snap_ptrs_offset;
    wire         snap_ptrs_dense;
    wire         ref_start;
    wire   [6:0] ref_slot;
    wire   [3:0] ref_symbol;
    wire         ref_advance;
    wire         ref_ready;
    wire   [3:0] ref_i_bit;
    wire   [3:0] ref_q_bit;
    wire   [3:0] beat_valid;
    wire   [3:0] beat_second;
    wire   [3:0] beat_start;
    wire   [3:0] beat_end;
    wire  [43:0] beat_subcarrier;
    wire   [3:0] beat_ptrs;
    wire [255:0] beat_data;

    pnce_axis_in u_axis_in (
        .clk             (clk),
        .gclk            (clk_input),
        .rst             (rst_axis_in),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (in_tready),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tuser    (s_axis_tuser),
        .cfg_enable      (cfg_enable),
        .cfg_start       (cfg_start),
        .snap_dmrs       (snap_dmrs),
        .snap_ptrs_offset(snap_ptrs_offset),
        .snap_ptrs_dense (snap_ptrs_dense),
        .in_open_ok      (in_open_ok),
        .in_beat_limit   (in_beat_limit),
        .in_busy         (in_busy),
        .in_last_taken   (in_last_taken),
        .in_sym_start    (in_sym_start),
        .in_sym_number   (in_sym_number),
        .in_sym_end      (in_sym_end),
        .in_sym_good     (in_sym_good),
        .in_sym_tag      (in_sym_tag),
        .in_stall        (in_stall),
        .err_framing     (err_framing),
        .gate_input_en   (gate_input_en),
        .ref_start       (ref_start),
        .ref_slot        (ref_slot),
        .ref_symbol      (ref_symbol),
        .ref_advance     (ref_advance),
        .ref_ready       (ref_ready),
        .beat_valid      (beat_valid),
        .beat_second     (beat_second),
        .beat_start      (beat_start),
        .beat_end        (beat_end),
        .beat_subcarrier (beat_subcarrier),
        .beat_ptrs       (beat_ptrs),
        .beat_data       (beat_data)
    );

    pnce_refgen u_refgen (
        .clk      (clk_input),
        .rst      (rst_refgen),
        .start    (ref_start),
        .slot     (ref_slot),
        .symbol   (ref_symbol),
        .nid      (cfg_scrambling_id),
        .ready    (ref_ready),
        .advance  (ref_advance),
        .ref_i_bit(ref_i_bit),
        .ref_q_bit(ref_q_bit)
    );

    // Symbol snapshot
    wire        snap_ptrs;
    wire        snap_est_valid;
    wire [15:0] snap_coef0;
    wire [15:0] snap_coef1;
    wire [15:0] snap_coef2;
    wire        corr_take;
    wire        corr_keep;

    // Subarray slices and their memories
    // Slices s and s+4 share channel s % 4 and its copy of the beat.
    wire   [7:0] slice_done;
    wire [335:0] corr_i;
    wire [335:0] corr_q;
    wire [319:0] corr_p;

    wire  [15:0] sram_gate_enable;
    wire  [15:0] sram_ce;
    wire  [15:0] sram_we;
    wire [127:0] sram_addr;
    wire [2047:0] sram_wdata;
    wire [2047:0] sram_rdata;

    wire   [7:0] slice_lrd_req;
    wire   [7:0] slice_lrd_sel;
    wire  [63:0] slice_lrd_addr;
    wire   [7:0] slice_lrd_gnt;
    wire [1023:0] slice_lrd_data;
    wire   [7:0] slice_lrd_dvalid;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            pnce_slice #(.SUBARRAY(s)) u_slice (
                .clk              (clk),
                .gclk             (clk_input),
                .rst              (rst_slice[s]),
                .beat_valid       (beat_valid[s % 4]),
                .beat_second      (beat_second[s % 4]),
                .beat_start       (beat_start[s % 4]),
                .beat_end         (beat_end[s % 4]),
                .beat_subcarrier  (beat_subcarrier[11 * (s % 4) +: 11]),
                .beat_ptrs        (beat_ptrs[s % 4]),
                .beat_data        (beat_data[64 * (s % 4) +: 64]),
                .ref_i_bit        (ref_i_bit[s % 4]),
                .ref_q_bit        (ref_q_bit[s % 4]),
                .snap_dmrs        (snap_dmrs),
                .snap_ptrs        (snap_ptrs),
                .snap_est_valid   (snap_est_valid),
                .snap_coef0       (snap_coef0),
                .snap_coef1       (snap_coef1),
                .snap_coef2       (snap_coef2),
                .done             (slice_done[s]),
                .corr_take        (corr_take),
                .corr_keep        (corr_keep),
                .corr_i           (corr_i[42 * s +: 42]),
                .corr_q           (corr_q[42 * s +: 42]),
                .corr_p           (corr_p[40 * s +: 40]),
                .sram0_gate_enable(sram_gate_enable[2 * s]),
                .sram0_ce         (sram_ce[2 * s]),
                .sram0_we         (sram_we[2 * s]),
                .sram0_addr       (sram_addr[16 * s +: 8]),
                .sram0_wdata      (sram_wdata[256 * s +: 128]),
                .sram0_rdata      (sram_rdata[256 * s +: 128]),
                .sram1_gate_enable(sram_gate_enable[2 * s + 1]),
                .sram1_ce         (sram_ce[2 * s + 1]),
                .sram1_we         (sram_we[2 * s + 1]),
                .sram1_addr       (sram_addr[16 * s + 8 +: 8]),
                .sram1_wdata      (sram_wdata[256 * s + 128 +: 128]),
                .sram1_rdata      (sram_rdata[256 * s + 128 +: 128]),
                .lrd_req          (slice_lrd_req[s]),
                .lrd_sel          (slice_lrd_sel[s]),
                .lrd_addr         (slice_lrd_addr[8 * s +: 8]),
                .lrd_gnt          (slice_lrd_gnt[s]),
                .lrd_data         (slice_lrd_data[128 * s +: 128]),
                .lrd_dvalid       (slice_lrd_dvalid[s])
            );
        end
    endgenerate

    // Port p memory: ports 2s and 2s+1 belong to subarray s
    pnce_sram u_sram_0 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[0]),
        .ce         (sram_ce[0]),
        .we         (sram_we[0]),
        .addr       (sram_addr[7:0]),
        .wdata      (sram_wdata[127:0]),
        .rdata      (sram_rdata[127:0])
    );

    pnce_sram u_sram_1 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[1]),
        .ce         (sram_ce[1]),
        .we         (sram_we[1]),
        .addr       (sram_addr[15:8]),
        .wdata      (sram_wdata[255:128]),
        .rdata      (sram_rdata[255:128])
    );

    pnce_sram u_sram_2 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[2]),
        .ce         (sram_ce[2]),
        .we         (sram_we[2]),
        .addr       (sram_addr[23:16]),
        .wdata      (sram_wdata[383:256]),
        .rdata      (sram_rdata[383:256])
    );

    pnce_sram u_sram_3 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[3]),
        .ce         (sram_ce[3]),
        .we         (sram_we[3]),
        .addr       (sram_addr[31:24]),
        .wdata      (sram_wdata[511:384]),
        .rdata      (sram_rdata[511:384])
    );

    pnce_sram u_sram_4 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[4]),
        .ce         (sram_ce[4]),
        .we         (sram_we[4]),
        .addr       (sram_addr[39:32]),
        .wdata      (sram_wdata[639:512]),
        .rdata      (sram_rdata[639:512])
    );

    pnce_sram u_sram_5 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[5]),
        .ce         (sram_ce[5]),
        .we         (sram_we[5]),
        .addr       (sram_addr[47:40]),
        .wdata      (sram_wdata[767:640]),
        .rdata      (sram_rdata[767:640])
    );

    pnce_sram u_sram_6 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[6]),
        .ce         (sram_ce[6]),
        .we         (sram_we[6]),
        .addr       (sram_addr[55:48]),
        .wdata      (sram_wdata[895:768]),
        .rdata      (sram_rdata[895:768])
    );

    pnce_sram u_sram_7 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[7]),
        .ce         (sram_ce[7]),
        .we         (sram_we[7]),
        .addr       (sram_addr[63:56]),
        .wdata      (sram_wdata[1023:896]),
        .rdata      (sram_rdata[1023:896])
    );

    pnce_sram u_sram_8 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[8]),
        .ce         (sram_ce[8]),
        .we         (sram_we[8]),
        .addr       (sram_addr[71:64]),
        .wdata      (sram_wdata[1151:1024]),
        .rdata      (sram_rdata[1151:1024])
    );

    pnce_sram u_sram_9 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[9]),
        .ce         (sram_ce[9]),
        .we         (sram_we[9]),
        .addr       (sram_addr[79:72]),
        .wdata      (sram_wdata[1279:1152]),
        .rdata      (sram_rdata[1279:1152])
    );

    pnce_sram u_sram_10 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[10]),
        .ce         (sram_ce[10]),
        .we         (sram_we[10]),
        .addr       (sram_addr[87:80]),
        .wdata      (sram_wdata[1407:1280]),
        .rdata      (sram_rdata[1407:1280])
    );

    pnce_sram u_sram_11 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[11]),
        .ce         (sram_ce[11]),
        .we         (sram_we[11]),
        .addr       (sram_addr[95:88]),
        .wdata      (sram_wdata[1535:1408]),
        .rdata      (sram_rdata[1535:1408])
    );

    pnce_sram u_sram_12 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[12]),
        .ce         (sram_ce[12]),
        .we         (sram_we[12]),
        .addr       (sram_addr[103:96]),
        .wdata      (sram_wdata[1663:1536]),
        .rdata      (sram_rdata[1663:1536])
    );

    pnce_sram u_sram_13 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[13]),
        .ce         (sram_ce[13]),
        .we         (sram_we[13]),
        .addr       (sram_addr[111:104]),
        .wdata      (sram_wdata[1791:1664]),
        .rdata      (sram_rdata[1791:1664])
    );

    pnce_sram u_sram_14 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[14]),
        .ce         (sram_ce[14]),
        .we         (sram_we[14]),
        .addr       (sram_addr[119:112]),
        .wdata      (sram_wdata[1919:1792]),
        .rdata      (sram_rdata[1919:1792])
    );

    pnce_sram u_sram_15 (
        .clk        (clk),
        .test_enable(scan_en),
        .gate_enable(sram_gate_enable[15]),
        .ce         (sram_ce[15]),
        .we         (sram_we[15]),
        .addr       (sram_addr[127:120]),
        .wdata      (sram_wdata[2047:1920]),
        .rdata      (sram_rdata[2047:1920])
    );

    // Solver
    wire         sym_valid;
    wire         sym_ready;
    wire   [3:0] sym_tag;
    wire         sym_good;
    wire         sym_dmrs;
    wire         sym_ptrs;
    wire         sym_est_valid;
    wire  [15:0] sym_lambda;
    wire   [5:0] sym_weight_shift;
    wire         solver_busy;

    wire         loc_valid;
    wire   [3:0] loc_tag;
    wire  [39:0] loc_num;
    wire  [23:0] loc_den;
    wire         loc_anchor;
    wire  [15:0] theta_prev;
    wire         tp_valid;
    wire         tot_valid;
    wire   [3:0] tot_tag;
    wire  [39:0] tot_num;
    wire  [23:0] tot_den;
    wire  [15:0] tot_phase;
    wire         tot_anchor;
    wire         tot_timeout;

    wire         ph_valid;
    wire         ph_ready;
    wire   [3:0] ph_tag;
    wire         ph_emit;
    wire         ph_zero;
    wire [127:0] ph_cos;
    wire [127:0] ph_sin;

    pnce_solver u_solver (
        .clk             (clk_solver),
        .rst             (rst_solver),
        .sym_valid       (sym_valid),
        .sym_ready       (sym_ready),
        .sym_tag         (sym_tag),
        .sym_good        (sym_good),
        .sym_dmrs        (sym_dmrs),
        .sym_ptrs        (sym_ptrs),
        .sym_est_valid   (sym_est_valid),
        .corr_i          (corr_i),
        .corr_q          (corr_q),
        .corr_p          (corr_p),
        .cfg_lambda      (sym_lambda),
        .cfg_weight_shift(sym_weight_shift),
        .loc_valid       (loc_valid),
        .loc_tag         (loc_tag),
        .loc_num         (loc_num),
        .loc_den         (loc_den),
        .loc_anchor      (loc_anchor),
        .theta_prev      (theta_prev),
        .tp_valid        (tp_valid),
        .tot_valid       (tot_valid),
        .tot_tag         (tot_tag),
        .tot_num         (tot_num),
        .tot_den         (tot_den),
        .tot_phase       (tot_phase),
        .tot_anchor      (tot_anchor),
        .tot_timeout     (tot_timeout),
        .ph_valid        (ph_valid),
        .ph_ready        (ph_ready),
        .ph_tag          (ph_tag),
        .ph_emit         (ph_emit),
        .ph_zero         (ph_zero),
        .ph_cos          (ph_cos),
        .ph_sin          (ph_sin),
        .busy            (solver_busy)
    );

    // Cascade
    wire err_west_timeout;
    wire err_total_timeout;
    wire err_tag_drop;

    pnce_cascade u_cascade (
        .clk                (clk),
        .rst                (rst_cascade),
        .cfg_position       (cfg_position),
        .casc_w_sum_valid   (casc_w_sum_valid),
        .casc_w_sum_tag     (casc_w_sum_tag),
        .casc_w_sum_num     (casc_w_sum_num),
        .casc_w_sum_den     (casc_w_sum_den),
        .casc_w_sum_anchor  (casc_w_sum_anchor),
        .casc_w_total_valid (casc_w_total_valid),
        .casc_w_total_tag   (casc_w_total_tag),
        .casc_w_total_num   (casc_w_total_num),
        .casc_w_total_den   (casc_w_total_den),
        .casc_w_total_phase (casc_w_total_phase),
        .casc_w_total_anchor(casc_w_total_anchor),
        .casc_e_sum_valid   (casc_e_sum_valid),
        .casc_e_sum_tag     (casc_e_sum_tag),
        .casc_e_sum_num     (casc_e_sum_num),
        .casc_e_sum_den     (casc_e_sum_den),
        .casc_e_sum_anchor  (casc_e_sum_anchor),
        .casc_e_total_valid (casc_e_total_valid),
        .casc_e_total_tag   (casc_e_total_tag),
        .casc_e_total_num   (casc_e_total_num),
        .casc_e_total_den   (casc_e_total_den),
        .casc_e_total_phase (casc_e_total_phase),
        .casc_e_total_anchor(casc_e_total_anchor),
        .loc_valid          (loc_valid),
        .loc_tag            (loc_tag),
        .loc_num            (loc_num),
        .loc_den            (loc_den),
        .loc_anchor         (loc_anchor),
        .theta_prev         (theta_prev),
        .tp_valid           (tp_valid),
        .tot_valid          (tot_valid),
        .tot_tag            (tot_tag),
        .tot_num            (tot_num),
        .tot_den            (tot_den),
        .tot_phase          (tot_phase),
        .tot_anchor         (tot_anchor),
        .tot_timeout        (tot_timeout),
        .err_west_timeout   (err_west_timeout),
        .err_total_timeout  (err_total_timeout),
        .err_tag_drop       (err_tag_drop)
    );

    // Rotation lanes: lane j serves subarray q*LANES+j in pass q
    wire               lane_start;
    wire               lane_zero;
    wire               lane_advance;
    wire [LANES-1:0]    lane_ready;
    wire [LANES*32-1:0] lane_weight;

    genvar j;
    genvar q;
    generate
        for (j = 0; j < LANES; j = j + 1) begin : g_lane
            // A lane without a subarray in the last pass never requests there
            /* verilator lint_off UNUSEDSIGNAL */
            wire [PASSES-1:0]     lrd_req;
            /* verilator lint_on UNUSEDSIGNAL */
            wire                  lrd_sel;
            wire [7:0]            lrd_addr;
            wire [PASSES-1:0]     lrd_gnt;
            wire [PASSES*128-1:0] lrd_data;
            wire [PASSES-1:0]     lrd_dvalid;
            wire [PASSES*16-1:0]  pass_cos;
            wire [PASSES*16-1:0]  pass_sin;

            for (q = 0; q < PASSES; q = q + 1) begin : g_pass
                if (q * LANES + j < 8) begin : g_subarray
                    assign slice_lrd_req[q * LANES + j] = lrd_req[q];
                    assign slice_lrd_sel[q * LANES + j] = lrd_sel;
                    assign slice_lrd_addr[8 * (q * LANES + j) +: 8] = lrd_addr;
                    assign lrd_gnt[q] = slice_lrd_gnt[q * LANES + j];
                    assign lrd_data[128 * q +: 128] = slice_lrd_data[128 * (q * LANES + j) +: 128];
                    assign lrd_dvalid[q] = slice_lrd_dvalid[q * LANES + j];
                    assign pass_cos[16 * q +: 16] = ph_cos[16 * (q * LANES + j) +: 16];
                    assign pass_sin[16 * q +: 16] = ph_sin[16 * (q * LANES + j) +: 16];
                end else begin : g_idle
                    assign lrd_gnt[q] = 1'b0;
                    assign lrd_data[128 * q +: 128] = 128'd0;
                    assign lrd_dvalid[q] = 1'b0;
                    assign pass_cos[16 * q +: 16] = 16'd0;
                    assign pass_sin[16 * q +: 16] = 16'd0;
                end
            end

            pnce_lane #(.LANES(LANES), .INDEX(j)) u_lane (
                .clk         (clk_lanes),
                .rst         (rst_lane[j]),
                .lane_start  (lane_start),
                .lane_zero   (lane_zero),
                .lane_advance(lane_advance),
                .lane_ready  (lane_ready[j]),
                .pass_cos    (pass_cos),
                .pass_sin    (pass_sin),
                .lrd_req     (lrd_req),
                .lrd_sel     (lrd_sel),
                .lrd_addr    (lrd_addr),
                .lrd_gnt     (lrd_gnt),
                .lrd_data    (lrd_data),
                .lrd_dvalid  (lrd_dvalid),
                .weight      (lane_weight[32 * j +: 32])
            );
        end
    endgenerate

    // Output buffer
    wire        out_busy;
    wire        out_last_pass;
    wire  [7:0] out_word;
    wire [15:0] out_beats_left;

    wire        out_tvalid;

    pnce_axis_out #(.LANES(LANES)) u_axis_out (
        .clk           (clk),
        .rst           (rst_axis_out),
        .test_enable   (scan_en),
        .ph_valid      (ph_valid),
        .ph_ready      (ph_ready),
        .ph_tag        (ph_tag),
        .ph_emit       (ph_emit),
        .ph_zero       (ph_zero),
        .lane_start    (lane_start),
        .lane_zero     (lane_zero),
        .lane_advance  (lane_advance),
        .lane_ready    (lane_ready),
        .lane_weight   (lane_weight),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (out_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tkeep  (m_axis_tkeep),
        .out_busy      (out_busy),
        .out_last_pass (out_last_pass),
        .out_word      (out_word),
        .out_beats_left(out_beats_left)
    );

    // Control
    pnce_ctrl u_ctrl (
        .clk              (clk),
        .rst              (rst_ctrl),
        .cfg_dmrs_mask    (cfg_dmrs_mask),
        .cfg_ptrs_mask    (cfg_ptrs_mask),
        .cfg_ptrs_offset  (cfg_ptrs_offset),
        .cfg_ptrs_dense   (cfg_ptrs_dense),
        .cfg_coef0        (cfg_coef0),
        .cfg_coef1        (cfg_coef1),
        .cfg_coef2        (cfg_coef2),
        .cfg_lambda       (cfg_lambda),
        .cfg_weight_shift (cfg_weight_shift),
        .in_last_taken    (in_last_taken),
        .in_sym_start     (in_sym_start),
        .in_sym_number    (in_sym_number),
        .in_sym_end       (in_sym_end),
        .in_sym_good      (in_sym_good),
        .in_sym_tag       (in_sym_tag),
        .in_stall         (in_stall),
        .err_framing      (err_framing),
        .in_open_ok       (in_open_ok),
        .in_beat_limit    (in_beat_limit),
        .in_busy          (in_busy),
        .snap_dmrs        (snap_dmrs),
        .snap_ptrs        (snap_ptrs),
        .snap_est_valid   (snap_est_valid),
        .snap_ptrs_offset (snap_ptrs_offset),
        .snap_ptrs_dense  (snap_ptrs_dense),
        .snap_coef0       (snap_coef0),
        .snap_coef1       (snap_coef1),
        .snap_coef2       (snap_coef2),
        .slice_done       (slice_done),
        .corr_take        (corr_take),
        .corr_keep        (corr_keep),
        .sym_ready        (sym_ready),
        .solver_busy      (solver_busy),
        .sym_valid        (sym_valid),
        .sym_tag          (sym_tag),
        .sym_good         (sym_good),
        .sym_dmrs         (sym_dmrs),
        .sym_ptrs         (sym_ptrs),
        .sym_est_valid    (sym_est_valid),
        .sym_lambda       (sym_lambda),
        .sym_weight_shift (sym_weight_shift),
        .out_busy         (out_busy),
        .out_last_pass    (out_last_pass),
        .out_word         (out_word),
        .out_beats_left   (out_beats_left),
        .err_west_timeout (err_west_timeout),
        .err_total_timeout(err_total_timeout),
        .err_tag_drop     (err_tag_drop),
        .gate_solver_en   (gate_solver_en),
        .gate_lanes_en    (gate_lanes_en),
        .stat_stalls      (stat_stalls),
        .stat_symbols     (stat_symbols),
        .stat_errors      (stat_errors)
    );

    // Refuse beats from the pin while the compute reset is asserted, and stop offering weights from the first edge
    // that sees it. rst_n is asserted and released synchronously to clk, so both are timed from the pin.
    reg rst_seen_n;

    always @(posedge clk) begin
        rst_seen_n <= rst_n;
    end

    assign s_axis_tready = in_tready & rst_n;
    assign m_axis_tvalid = out_tvalid & rst_seen_n;

    // presetn is asserted and released synchronously to pclk
    assign apb_pready = apb_ready & presetn;

    assign scan_out = 16'd0;

endmodule
