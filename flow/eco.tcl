# Timing ECO on the routed database

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules

# Extract the wires, then read the constraints with the built tree
extract_parasitics -ext_model_file $rules -for_timing
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Time the routed design
proc summary {stage} {
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            set worst [get_property [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0] slack]
            set failing [llength [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]]
            puts [format "ECO %-6s %-5s %-6s worst %7.1f ps, %5d failing endpoints" $stage $corner $check $worst $failing]
        }
    }
}
summary before

# Bring the clock skew within its bound before the repair
source $::env(FLOW_DIR)/clock_trim.tcl
summary trim

# Repair setup, then hold with the margin of the routed layout, on the
# extracted wires
source $::env(FLOW_DIR)/hold_repair.tcl
set_dont_use [hold_dont_use]
remove_fillers
global_route -start_incremental

# Give back the SLVT cells that the routed paths do not need, then repair
# setup with slack in hand for the wires that the ECO routes again
source $::env(FLOW_DIR)/vt_recovery.tcl
vt_recovery $::env(VT_RECOVERY_ROUNDS) $::env(VT_RECOVERY_MARGIN)
summary "Vt"
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Repair hold on the paths that only the test mode opens. The layout holds
# test_mode at 0 to time the functional reset path, but in shift mode the
# resets reach the logic through the synchronisers' bypass, and rst_n is a
# timed input with a hold check.
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement

# Route the nets that the repair touched, and fill again
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
extract_parasitics -ext_model_file $rules -for_timing
summary after

# Save as the filled database of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
