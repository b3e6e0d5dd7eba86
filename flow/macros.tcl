# SRAM placement

source $::env(FLOW_DIR)/geometry.tcl

set geometry [pnce_geometry]
set dbu [dict get $geometry dbu]
lassign [dict get $geometry core] core_left core_bottom core_right core_top

# Place each SRAM by its port number
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    if {![regexp {u_sram_(\d+)[./]} [$inst getName] -> port]} {
        error "SRAM [$inst getName] has no port number"
    }
    lassign [pnce_sram_slot $port] column row orient
    set x [lindex [dict get $geometry columns] $column]
    if {$row eq "north"} {
        set y [expr {$core_top - [dict get $geometry macro_height]}]
    } else {
        set y $core_bottom
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "SRAM port %2d %-32s %s at %.3f %.3f" $port [$inst getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr placed
}
if {$placed != 16} {
    error "found $placed SRAMs, expected 16"
}
