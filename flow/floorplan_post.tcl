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

# Use the SLVT gate for the output buffer's clock
# Its enable comes from m_axis_tready, whose 340 ps input budget leaves the
# gate's setup time to decide the path, and the gate sits at the top of its
# branch. The SLVT gate needs about 36 ps of setup at SS, the RVT gate 58.
set output_gate [[ord::get_db_block] findInst u_axis_out.u_gate.u_icg]
if {$output_gate eq "NULL"} {
    error "floorplan_post: no instance u_axis_out.u_gate.u_icg"
}
$output_gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
puts "floorplan_post: u_axis_out.u_gate.u_icg is now [[$output_gate getMaster] getName]"
