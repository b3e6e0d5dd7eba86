# LEF abstract and constraints of the final layout

source [file dirname [info script]]/handoff_libraries.tcl
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

# Write the abstract, with every layer that the block uses blocked over its area
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "handoff: wrote $::env(LEF)"

# Read the functional constraints as sign-off does, and write them out with
# the port budgets resolved against this layout's clock tree
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC)
puts "handoff: wrote $::env(SDC)"
