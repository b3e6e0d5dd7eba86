# pnce timing constraints

# The mode comes from SIGNOFF_MODE (func or shift). Without it, as in synthesis
# and layout, clk runs at its functional period and scan_en stays free, so that
# repair also sees the shift paths.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

source /opt/signoff/sdc.tcl

# Clocks

# The compute clock's functional period: 625 ps for the 1.6 GHz grade. The
# 1.475 GHz grade's 678 ps is timed by setting PNCE_CLK_PERIOD.
set func_period 625
if {[info exists ::env(PNCE_CLK_PERIOD)]} {
    set func_period $::env(PNCE_CLK_PERIOD)
}
set clk_period $func_period
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Modes

if {$mode eq "func"} {
    # Scan and the reset bypass are off in functional operation
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "layout"} {
    # The reset bypass runs only at the shift period, so layout times the
    # functional reset path.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Chains shift with the clock gates open and the reset synchronisers bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
if {$mode ne "shift"} {
    # The abutted neighbour loads the cascade less than a routed net
    set_load 4 [get_ports {casc_e_sum_* casc_w_total_*}]
}

set clk_io [at_mean_arrival clk]
set pclk_io [at_mean_arrival pclk]

# Samples on clk

set_input_delay {*}$clk_io -max 300 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$clk_io -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_output_delay {*}$clk_io -max 300 [get_ports s_axis_tready]
set_output_delay {*}$clk_io -min 0 [get_ports s_axis_tready]

# Weights on clk

set_input_delay {*}$clk_io -max 340 [get_ports m_axis_tready]
set_input_delay {*}$clk_io -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_io -max 340 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tkeep*}]
set_output_delay {*}$clk_io -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tkeep*}]

# Cascade on clk
#
# An abutted neighbour's output path and this instance's input path share one
# period. Input and output budgets that add up to the period less the setup
# uncertainty plus 40 ps (645 ps at 625 ps) leave the pair 40 ps of clock skew
# either way. The output side, a register and buffers, takes the larger share.
set casc_input_budget 300
set casc_output_budget [expr {$func_period - 20 + 40 - $casc_input_budget}]
set_input_delay {*}$clk_io -max $casc_input_budget [get_ports {casc_w_sum_* casc_e_total_*}]
set_input_delay {*}$clk_io -min 0 [get_ports {casc_w_sum_* casc_e_total_*}]
set_output_delay {*}$clk_io -max $casc_output_budget [get_ports {casc_e_sum_* casc_w_total_*}]
set_output_delay {*}$clk_io -min 0 [get_ports {casc_e_sum_* casc_w_total_*}]

# APB on pclk

set_input_delay {*}$pclk_io -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_io -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_io -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_io -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Test ports
#
# Chain 15 holds the pclk registers and the other chains the clk registers,
# so scan_in[15] and scan_out[15] belong to pclk.

set test_budget 300
if {$mode eq "shift"} {
    set test_budget 2000
}
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_io -max $test_budget [concat $clk_scan_in [get_ports scan_en]]
set_input_delay {*}$clk_io -min 0 [concat $clk_scan_in [get_ports scan_en]]
set_output_delay {*}$clk_io -max $test_budget $clk_scan_out
set_output_delay {*}$clk_io -min 0 $clk_scan_out
if {$mode eq "layout"} {
    # scan_en only switches in shift, where clk runs at 10 ns, so layout gives
    # its paths 14 functional periods (8.75 ns at 625 ps) and keeps the hold check at the
    # launch edge. The SI paths keep their single-cycle checks.
    set_multicycle_path -setup 14 -from [get_ports scan_en]
    set_multicycle_path -hold 13 -from [get_ports scan_en]

    # Same for the pclk registers, whose period in shift is 10 ns too. This
    # bound replaces the crossing bound from clk for scan_en alone.
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks pclk]
}
set_input_delay {*}$pclk_io -max $test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_io -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_io -max $test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_io -min 0 [get_ports {scan_out[15]}]

# Resets

# Each reset is asserted and released at a rising edge of its own clock. It
# gates its port handshakes straight from the pin, so those paths and the
# synchroniser's clear are timed like any input.
set_input_delay {*}$clk_io -max 100 [get_ports rst_n]
set_input_delay {*}$clk_io -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_io -max 4000 [get_ports presetn]
set_input_delay {*}$pclk_io -min 0 [get_ports presetn]

# presetn reaches clk registers only through the test-mode bypass of its
# synchroniser, which the functional modes hold off. Bound it as a crossing
# into the compute side's synchroniser, within one pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to [get_clocks clk]
set_false_path -hold -from [get_ports presetn] -to [get_clocks clk]

# Clock domain crossings

# Configuration and status cross by a toggle handshake with held data, so each
# bit only needs to settle within one compute period of its toggle.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Same handshake in the status direction.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical timing view, so its own delays are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
