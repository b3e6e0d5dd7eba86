# Floorplan clean-up and scan swap

# Take out the hold cells of the floorplan's setup repair
# That repair runs on a netlist without wires or a clock tree, and hold is
# repaired after global route. At 625 ps it padded two ends, which put
# repair cells into the floorplan that the outline is judged on.
set hold_cells [lsearch -all -inline -regexp [lmap cell [get_cells -quiet hold*] {get_full_name $cell}] {^hold\d+$}]
if {[llength $hold_cells]} {
    remove_buffers [get_cells $hold_cells]
}
puts "floorplan_post: [llength $hold_cells] hold cells of the floorplan's repair removed"

source $::env(FLOW_DIR)/scan_swap.tcl
