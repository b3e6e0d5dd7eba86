# Timing repair after the clock tree

source $::env(FLOW_DIR)/sram_clock_gates.tcl

# Read the constraints again, so that the port budgets follow the built tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at both corners, then legalise. Hold waits for global
# routing, because placement estimates read the tree's skew up to about
# 20 ps worse than extraction and no later step takes a hold buffer out.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
