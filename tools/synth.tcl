# pnce synthesis

proc setting {name} {
    return [string trim $::env($name)]
}

set_thread_count [setting SYNTH_THREADS]

# Read the libraries
read_liberty -dont_use [setting DONT_USE_CELLS] {*}[setting SYNTH_LIB_FILES]
read_lef -tech [setting TECH_LEF]
foreach lef [setting SC_LEF_FILES] {
    read_lef -library $lef
}
flow_source [setting SET_RC_TCL]

# Read the design
set_tie_cells -per_port -high [setting TIEHI_CELL_AND_PORT] -low [setting TIELO_CELL_AND_PORT]
set_port_buffer [lindex [setting MIN_BUF_CELL_AND_PORTS] 0]
read_rtl -top [setting DESIGN_NAME] -ignore_assertions {*}[setting VERILOG_FILES]
set_flatten_separator .

# Group the cells by module, so that every name begins with its unit, while
# logic is still optimised across the borders
set_keep_hierarchy -all -across

# Keep every register of the RTL, stored in its own polarity, so that the
# equivalence and structure checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Constrain
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# Leave presetn's pclk input delay to layout and sign-off. gatesyn takes each
# register's required time from the tightest bound that reaches it, so the
# delay met the status registers' clk-to-pclk bound, missed by 270 ps and
# relaxed the whole clock (FLOW-042). Without it presetn stays bounded into
# clk by its maximum delay.
unset_input_delay -clock pclk [get_ports presetn]

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

# Gate the clocks of registers that share an enable, in place of their
# feedback multiplexers. The registers at both cascade edges keep their
# multiplexers, so that they stay on the ungated tree; the cascade's inner
# registers are gated, since they would otherwise clock in every idle cycle.
unset_dont_use ICGx2_ASAP7_75t_R
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4 \
    -except {u_cascade/west_* u_cascade/east_* u_cascade/total_* u_cascade/return_*}

# Synthesize
file mkdir [setting SYNTH_REPORTS]
synthesize -stages [setting SYNTH_STAGES]

# Write the netlist and reports
report_cell_usage > [setting SYNTH_REPORTS]/cell_usage.txt
report_estimate > [setting SYNTH_REPORTS]/estimate.txt
report_checks -path_count 20 > [setting SYNTH_REPORTS]/paths.txt
write_register_record [setting SYNTH_REPORTS]/registers.tsv
write_netlist -flat -paths [setting SYNTH_NETLIST]
