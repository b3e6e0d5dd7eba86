# Unit regions against the floorplan

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/units.tcl
source $project/flow/geometry.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0
set far_units {}

proc um {value} {
    return [format %.1f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# Split the clock gates and synchronizers by kind, since each kind has its
# own place
proc region_unit {name master} {
    set unit [pnce_unit $name $master]
    if {$unit ne "gates"} {
        return $unit
    }
    set name [string map {\\ {}} $name]
    switch -regexp -- $name {
        {^u_gate_} { return root_gates }
        {^u_sram_} { return sram_gates }
        {^u_axis_out\.} { return output_gates }
        default { return synchronizers }
    }
}

# Collect the cell centres of each unit
puts "unit_regions: reading [file tail $::env(LAYOUT_DEF)]"
set def_counts [dict create]
set def_area [dict create]
foreach inst [$block getInsts] {
    set unit [region_unit [$inst getName] [[$inst getMaster] getName]]
    dict incr def_counts $unit
    set box [$inst getBBox]
    dict incr def_area $unit [expr {[$box getDX] * [$box getDY]}]
    lappend xs($unit) [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys($unit) [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$unit eq "sram_gates"} {
        regexp {u_sram_(\d+)} [string map {\\ {}} [$inst getName]] -> port
        lappend gate_insts($port) $inst
    }
    if {$unit eq "sram"} {
        lassign [pnce_sram_owner [$inst getName]] port
        set sram_box($port) $box
        lappend xs(u_sram_$port) [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys(u_sram_$port) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Count the cells of each unit in the netlist too
puts "unit_regions: reading [file tail $::env(LAYOUT_NETLIST)]"
set netlist_counts [dict create]
set file [open $::env(LAYOUT_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^ +([A-Za-z]\w*) +(\\\S+|[A-Za-z_]\S*) +\(} $line -> master name]
        && $master ni {module input output inout wire assign}} {
        dict incr netlist_counts [region_unit $name $master]
    }
}
close $file

# Intended regions from the floorplan geometry
set geometry [pnce_geometry]
lassign [dict get $geometry core] core_left core_bottom core_right core_top
lassign [dict get $geometry corridor] corridor_bottom corridor_top
lassign [dict get $geometry spine] spine_left spine_right
set middle [expr {($corridor_bottom + $corridor_top) / 2}]
set channels [dict get $geometry channels]
set tolerance [dict get $geometry macro_width]

set intents {}
foreach {unit title hue} $::pnce_units {
    if {[regexp {^slice_(\d)$} $unit -> slice]} {
        set channel [expr {$slice % 4}]
        lassign [lindex $channels $channel] left right
        if {$slice < 4} {
            dict set intents $unit [list $left $middle $right $core_top "channel $channel, north"]
        } else {
            dict set intents $unit [list $left $core_bottom $right $middle "channel $channel, south"]
        }
    }
}
foreach unit {solver refgen ctrl apb} {
    dict set intents $unit [list $spine_left $core_bottom $spine_right $core_top "spine"]
}
dict set intents cascade [list $core_left $corridor_bottom $core_right $corridor_top "corridor"]
dict set intents root_gates [list $spine_left $corridor_bottom $spine_right $corridor_top "corridor below the spine"]
set lanes_left [lindex $channels 1 0]
foreach unit {lane_0 lane_1 axis_out} {
    dict set intents $unit [list $lanes_left $core_bottom $spine_right $middle "south, channel 1 to spine"]
}

# Order of the rows
set rows {}
foreach {unit title hue} $::pnce_units {
    if {$unit ne "gates"} {
        lappend rows $unit $title
    }
}
lappend rows root_gates "root clock gates" sram_gates "SRAM clock gates" \
    output_gates "output buffer clock gates" synchronizers "synchronizers"

# Value at a fraction of a sorted list
proc quantile {values fraction} {
    return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}

# Distance from a point to a box, zero inside
proc box_distance {x y box} {
    lassign $box left bottom right top
    set dx [expr {max($left - $x, 0, $x - $right)}]
    set dy [expr {max($bottom - $y, 0, $y - $top)}]
    return [expr {hypot($dx, $dy)}]
}

set ranges {}
foreach channel $channels {
    lappend ranges "[um [lindex $channel 0]]-[um [lindex $channel 1]]"
}
puts "unit_regions: channels at x [join $ranges {, }], spine at x [um $spine_left]-[um $spine_right],\
    corridor at y [um $corridor_bottom]-[um $corridor_top], rows meet at y [um $middle]"
puts [format "unit_regions: tolerance %.2f um (one SRAM width)" [expr {double($tolerance) / $dbu}]]
puts [format "%-34s %6s %6s %14s %24s %-26s %6s %6s  %s" Unit Cells Area Centroid "90% of cells, x and y" Intent Inside Off Verdict]
foreach {unit title} $rows {
    set def_count [expr {[dict exists $def_counts $unit] ? [dict get $def_counts $unit] : 0}]
    set netlist_count [expr {[dict exists $netlist_counts $unit] ? [dict get $netlist_counts $unit] : 0}]
    if {$def_count == 0 || $def_count != $netlist_count} {
        puts "FAIL $title: $def_count cells in the DEF, $netlist_count in the netlist"
        incr failed
        continue
    }
    set x_sorted [lsort -integer $xs($unit)]
    set y_sorted [lsort -integer $ys($unit)]
    set centre_x [expr {[tcl::mathop::+ {*}$xs($unit)] / $def_count}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys($unit)] / $def_count}]
    set spread [format "%5s-%-5s %5s-%-5s" [um [quantile $x_sorted 0.05]] [um [quantile $x_sorted 0.95]] \
        [um [quantile $y_sorted 0.05]] [um [quantile $y_sorted 0.95]]]
    set centroid "[um $centre_x], [um $centre_y]"
    set area [format %.0f [expr {double([dict get $def_area $unit]) / $dbu / $dbu}]]

    if {$unit eq "sram_gates"} {
        # Each gate beside its own SRAM
        set worst 0
        foreach port [array names gate_insts] {
            foreach inst $gate_insts($port) {
                set box [$inst getBBox]
                set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
                set macro $sram_box($port)
                set distance [box_distance $box_x $box_y [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]]
                set worst [expr {max($worst, $distance)}]
            }
        }
        set verdict [expr {$worst <= $tolerance ? "yes" : "FAR"}]
        puts [format "%-34s %6d %6s %14s %24s %-26s %6s %6s  %s" $title $def_count $area $centroid $spread \
            "beside its own SRAM" - [um $worst] $verdict]
        if {$verdict eq "FAR"} {
            incr failed
        }
        continue
    }
    if {![dict exists $intents $unit]} {
        puts [format "%-34s %6d %6s %14s %24s %-26s %6s %6s  %s" $title $def_count $area $centroid $spread "not stated" - - -]
        continue
    }

    # Share of cells inside the intended region, and the centroid's distance
    lassign [dict get $intents $unit] left bottom right top where
    set inside 0
    foreach x $xs($unit) y $ys($unit) {
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            incr inside
        }
    }
    set share [expr {100.0 * $inside / $def_count}]
    set distance [box_distance $centre_x $centre_y [list $left $bottom $right $top]]
    if {$distance == 0} {
        set verdict yes
    } elseif {$distance <= $tolerance} {
        set verdict near
    } else {
        set verdict FAR
        lappend far_units $unit
        incr failed
    }
    puts [format "%-34s %6d %6s %14s %24s %-26s %5.0f%% %6s  %s" $title $def_count $area $centroid $spread $where \
        $share [um $distance] $verdict]
}


# Scan data and scan enable nets
proc scan_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {SI SE}} {
            return 1
        }
    }
    return 0
}

# Name of what a net reaches: a unit, an SRAM or a group of ports
proc end_name {object} {
    if {[string match *dbBTerm* $object]} {
        switch -glob -- [$object getName] {
            s_axis* { return "sample pins" }
            m_axis* { return "weight pins" }
            casc_w* { return "west cascade pins" }
            casc_e* { return "east cascade pins" }
            apb* { return "APB pins" }
            scan* { return "scan pins" }
            default { return "clock, reset and mode pins" }
        }
    }
    set inst [$object getInst]
    set unit [region_unit [$inst getName] [[$inst getMaster] getName]]
    if {$unit eq "sram"} {
        return "u_sram_[lindex [pnce_sram_owner [$inst getName]] 0]"
    }
    return $unit
}

# Join the nets on either side of each buffer and inverter that belongs to
# no unit, so that the links below count the logic nets that they split
proc root {net} {
    while {[info exists ::parent($net)]} {
        set net $::parent($net)
    }
    return $net
}
foreach inst [$block getInsts] {
    if {[region_unit [$inst getName] [[$inst getMaster] getName]] ni {repair ports top}
        || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend sides [root [$iterm getNet]]
            }
        }
    }
    if {[llength $sides] == 2 && [lindex $sides 0] ne [lindex $sides 1]} {
        set ::parent([lindex $sides 1]) [lindex $sides 0]
    }
}

# Count the logic nets that link each far unit to the rest. Scan nets are
# left out, because the chains are stitched by location after placement.
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [scan_net $net]} {
        continue
    }
    set ends [root $net]
    foreach iterm [$net getITerms] {
        set unit [end_name $iterm]
        if {$unit ni {repair ports top}} {
            dict set members($ends) $unit 1
        }
    }
    foreach bterm [$net getBTerms] {
        dict set members($ends) [end_name $bterm] 1
    }
}
if {[llength $far_units]} {
    puts "unit_regions: logic nets from each far unit to the others, through buffers and inverters"
}
foreach unit $far_units {
    set links [dict create]
    foreach ends [array names members] {
        set names [dict keys $members($ends)]
        if {$unit in $names} {
            foreach other $names {
                if {$other ne $unit} {
                    dict incr links $other
                }
            }
        }
    }
    set line {}
    foreach {other count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $links] 0 15] {
        if {[info exists xs($other)]} {
            set where "at [um [expr {[tcl::mathop::+ {*}$xs($other)] / [llength $xs($other)]}]],\
                [um [expr {[tcl::mathop::+ {*}$ys($other)] / [llength $ys($other)]}]]"
        } else {
            set where ""
        }
        lappend line "$other $count $where"
    }
    puts "  $unit: [join $line {; }]"
}

puts "unit_regions: [expr {$failed ? "$failed units far from their intent or unread" : "every unit where intended"}]"
if {$failed} {
    exit 1
}
