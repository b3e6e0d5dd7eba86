# Clock tree report

set project [pwd]
set insertion_limit 380.0
set skew_limit 60.0
set cascade_limit 20.0

# Read both corners and the layout
suppress_message ORD 2011
source $project/flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(PARASITICS)
}
set ::clock_tree_built 1
source $project/constraints/pnce.sdc
set_propagated_clock [all_clocks]

# Clock pins of the registers and SRAMs on clk, without the clock gates
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend registers $pin
    }
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[sta::find_instance [$inst getName]] find_pin clk]
    }
}
puts [format "Clock pins on clk: %d registers, %d SRAMs" [llength $registers] [llength $srams]]

# Latest arrival of the rising clock edge at a pin, in ps
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin] in $corner"
    }
    return $late
}

# Spread of arrivals over a group of pins
proc spread {pins corner} {
    set times [lmap pin $pins { arrival $pin $corner }]
    set sorted [lsort -real $times]
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Judge a figure against its limit
set misses 0
proc judge {name value limit} {
    set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
    if {$verdict ne "met"} {
        incr ::misses
    }
    puts [format "  %-40s %7.1f ps  (limit %5.1f)  %s" $name $value $limit $verdict]
}

# Find the cascade edge registers from the ports: at the west edge those that
# take casc_w_sum_* and drive casc_w_total_*, at the east edge those that
# drive casc_e_sum_* and take casc_e_total_*. A clock gate whose enable the
# ports reach is no edge register: it sits a level above its registers.
proc edge_registers {ports direction} {
    set found {}
    if {$direction eq "input"} {
        set ends [get_fanout -from [get_ports $ports] -endpoints_only -flat]
    } else {
        set ends [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    }
    foreach pin $ends {
        if {[$pin is_top_level_port]} {
            continue
        }
        set master [[$::block findInst [get_full_name [$pin instance]]] getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        }
        set clock_pin [[$pin instance] find_pin CLK]
        if {$clock_pin ne "NULL" && $clock_pin ni $found} {
            lappend found $clock_pin
        }
    }
    return $found
}
set west_sum [edge_registers casc_w_sum_* input]
set east_sum [edge_registers casc_e_sum_* output]
set west [concat $west_sum [edge_registers casc_w_total_* output]]
set east [concat $east_sum [edge_registers casc_e_total_* input]]
puts [format "Cascade edge registers: %d west, %d east" [llength $west] [llength $east]]
if {![llength $west] || ![llength $east]} {
    error "the cascade edge registers were not found"
}

# Report insertion delay and skew at both corners
foreach corner {slow fast} {
    puts "\nCorner $corner"
    lassign [spread [concat $registers $srams] $corner] earliest latest skew
    lassign [spread $registers $corner] register_earliest register_latest
    lassign [spread $srams $corner] sram_earliest sram_latest
    puts [format "  registers %6.1f to %6.1f ps, SRAMs %6.1f to %6.1f ps" \
        $register_earliest $register_latest $sram_earliest $sram_latest]
    judge "insertion delay" $latest $insertion_limit
    judge "skew over registers and SRAMs" $skew $skew_limit
    lassign [spread $west $corner] west_earliest west_latest
    lassign [spread $east $corner] east_earliest east_latest
    puts [format "  cascade west edge   %6.1f to %6.1f ps" $west_earliest $west_latest]
    puts [format "  cascade east edge   %6.1f to %6.1f ps" $east_earliest $east_latest]
    judge "skew over both cascade edges" [lindex [spread [concat $west $east] $corner] 2] $cascade_limit
}
puts ""
report_clock_skew -clock clk

# Report the cascade add, west input register to east output register, at SS
set east_data [lmap pin $east_sum { [$pin instance] find_pin D }]
set path [lindex [find_timing_paths -from $west_sum -to $east_data -scenes slow -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
    error "no timed path from the west input registers to the east output registers"
}
set launch [[[get_property $path startpoint] instance] find_pin CLK]
set capture [[[get_property $path endpoint] instance] find_pin CLK]
puts "\nCascade add at SS with 5% OCV"
puts [format "  launch  %-48s clock at %6.1f ps" [get_full_name $launch] [arrival $launch slow]]
puts [format "  capture %-48s clock at %6.1f ps" [get_full_name $capture] [arrival $capture slow]]
puts [format "  slack %.1f ps" [get_property $path slack]]
report_checks -from $west_sum -to $east_data -scenes slow -path_delay max -format full_clock_expanded -digits 1

puts "\n$misses bounds missed"
if {$misses} {
    exit 1
}
