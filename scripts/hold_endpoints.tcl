# Hold slack of each endpoint at FF

source [file dirname [info script]]/../flow/libraries.tcl
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl

# Estimate or read the wires, then the constraints with the built tree
if {$::env(PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    read_spef -corner fast $::env(PARASITICS)
}
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Write every endpoint below the limit with its slack in ps
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 60.0}]
set file [open $::env(ENDPOINTS) w]
set count 0
foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
    puts $file "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
    incr count
}
close $file
puts "hold_endpoints: $count endpoints below $limit ps written to $::env(ENDPOINTS)"
