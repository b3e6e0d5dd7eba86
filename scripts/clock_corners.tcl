# Clock insertion delay at SS, TT and FF

set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
suppress_message STA 1122

# Read the three corners, the SRAM's typical view in each
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Read the layout and its parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
read_spef $::env(PARASITICS)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $project/constraints/pnce.sdc
set_propagated_clock [all_clocks]

# Collect the clock pins of the registers and SRAMs on clk
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend sinks $pin
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [[sta::find_instance [$inst getName]] find_pin clk]
    }
}
puts "clock_corners: [llength $sinks] clock pins on clk, registers and SRAMs"
if {[llength $sinks] < 1000} {
    puts "clock_corners: FAIL, too few clock pins found"
    exit 1
}

# Report the earliest and latest rising arrival at each corner
foreach corner {SS TT FF} {
    set times {}
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            puts "clock_corners: FAIL, no clk arrival at [get_full_name $pin] at $corner"
            exit 1
        }
        lappend times $late
    }
    set times [lsort -real $times]
    set earliest [lindex $times 0]
    set latest [lindex $times end]
    puts [format "clock_corners: %s insertion delay %.1f ps (earliest %.1f ps, skew %.1f ps)" \
        $corner $latest $earliest [expr {$latest - $earliest}]]
}
