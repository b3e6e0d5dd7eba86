# Standard-cell power of the loaded window by category

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
suppress_message STA 1212

proc progress {text} {
    puts "power_split: $text"
    flush stdout
}

# Read the typical cells, the SRAM and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_*.lib*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_def $::env(LAYOUT_DEF)
set ::env(SIGNOFF_MODE) func
source $::env(BLOCK_SDC)
read_spef $::env(PARASITICS)
set_cmd_units -time ns
progress "layout and parasitics read"

# Put the activity on the drivers; every net of the table must exist
set table $::env(LOAD_ACTIVITY)
set file [open $table]
gets $file header
set nets 0
set missing {}
while {[gets $file line] >= 0} {
    lassign $line name density duty
    set net [get_nets -quiet [list $name]]
    if {$net eq ""} {
        lappend missing $name
        continue
    }
    incr nets
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        set_power_activity -pins $drivers -density $density -duty $duty
    } else {
        set ports [get_ports -quiet [list $name]]
        if {[llength $ports]} {
            set_power_activity -input_ports $ports -density $density -duty $duty
        }
    }
}
close $file
if {[llength $missing]} {
    puts "FAIL: [llength $missing] nets of $table are not in the layout, such as [lindex $missing 0]"
    exit 1
}
if {$nets == 0} {
    puts "FAIL: $table annotates no net"
    exit 1
}
progress "$table: $header, $nets nets annotated"
report_activity_annotation

# Take the total less the macros and pads, as the idle check does
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
    puts "FAIL: the timer's power groups could not be read"
    exit 1
}
set total [lindex $groups 3]
set macro_power [lindex $groups 19]
set pads [lindex $groups 23]
set cells [expr {1e3 * ($total - $macro_power - $pads)}]
set macros [expr {1e3 * $macro_power}]
puts [format "load: standard cells %.3f mW, SRAMs %.3f mW" $cells $macros]
if {$cells <= 0.0} {
    puts "FAIL: no standard-cell power under load"
    exit 1
}

# Find the drivers of clock nets
set clock_drivers [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach terminal [$net getITerms] {
        if {[$terminal isOutputSignal]} {
            dict set clock_drivers [[$terminal getInst] getName] 1
        }
    }
}
progress "[dict size $clock_drivers] instances drive clock nets"

# Classify each instance by name, master and clock net
proc category {name master} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return physical
    }
    if {[regexp {^hold\d+$} $name] || [regexp {^HB} $master]} {
        return hold
    }
    if {[regexp {^ICG} $master]} {
        return gate
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        return register
    }
    if {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name] || [dict exists $::clock_drivers $name]} {
        return clock
    }
    return logic
}

# Add up each instance's power, count and area
set categories {hold clock gate register logic physical}
set thresholds {LVT RVT SLVT}
foreach key [concat $categories $thresholds sram] {
    dict set sums $key {0.0 0.0 0.0 0.0 0 0.0}
}
proc accumulate {key power area} {
    lassign [dict get $::sums $key] internal switching leakage total count sum_area
    lassign $power power_internal power_switching power_leakage power_total
    dict set ::sums $key [list [expr {$internal + $power_internal}] [expr {$switching + $power_switching}] \
                              [expr {$leakage + $power_leakage}] [expr {$total + $power_total}] \
                              [expr {$count + 1}] [expr {$sum_area + $area}]]
}
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set areas [dict create]
set unknown_vt {}
set start [clock milliseconds]
foreach instance [sta::network_leaf_instances] {
    set name [get_full_name $instance]
    set master [get_name [$instance cell]]
    if {![dict exists $areas $master]} {
        set lef [$db findMaster $master]
        if {$lef eq "NULL" || $lef eq ""} {
            puts "FAIL: no LEF master $master for $name"
            exit 1
        }
        dict set areas $master [list [expr {double([$lef getWidth]) * [$lef getHeight] / $dbu / $dbu}] [$lef isBlock]]
    }
    lassign [dict get $areas $master] area block
    set power [lmap value [sta::instance_power $instance $scene] {expr {1e3 * $value}}]
    if {$block} {
        accumulate sram $power $area
        continue
    }
    accumulate [category $name $master] $power $area
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        accumulate [dict get {L LVT R RVT SL SLVT} $suffix] $power $area
    } else {
        lappend unknown_vt $name
    }
}
progress [format "instance power read in %.1f s" [expr {([clock milliseconds] - $start) / 1e3}]]

# Print one table with a sum row
proc print_table {title keys labels} {
    puts ""
    puts [format "%-18s %8s %11s %10s %10s %10s %10s %7s" $title count "area um2" internal switching leakage total share]
    set sum {0.0 0.0 0.0 0.0 0 0.0}
    foreach key $keys label $labels {
        lassign [dict get $::sums $key] internal switching leakage total count area
        puts [format "%-18s %8d %11.1f %10.3f %10.3f %10.4f %10.3f %6.1f%%" $label $count $area \
                  $internal $switching $leakage $total [expr {100.0 * $total / $::cells}]]
        set sum [lmap a $sum b [dict get $::sums $key] {expr {$a + $b}}]
    }
    lassign $sum internal switching leakage total count area
    puts [format "%-18s %8d %11.1f %10.3f %10.3f %10.4f %10.3f %6.1f%%" sum $count $area \
              $internal $switching $leakage $total [expr {100.0 * $total / $::cells}]]
    return $total
}

# Check that a split adds up to the standard-cell total
set failed 0
proc check_sum {what sum} {
    set difference [expr {100.0 * ($sum - $::cells) / $::cells}]
    if {abs($difference) <= 0.1} {
        set verdict pass
    } else {
        set verdict FAIL
        incr ::failed
    }
    puts [format "%s sum %.3f mW against standard cells %.3f mW: difference %+.4f%% (at most 0.1%%): %s" \
              $what $sum $::cells $difference $verdict]
}

# Split by category and by threshold voltage, in mW
set split_sum [print_table category $categories \
                   {"hold cells" "clock tree" "clock gates" registers "other logic" "tap, fill, decap"}]
check_sum category $split_sum
set vt_sum [print_table "threshold voltage" $thresholds $thresholds]
if {[llength $unknown_vt]} {
    puts "[llength $unknown_vt] standard cells have no threshold voltage suffix, such as [lindex $unknown_vt 0]"
}
check_sum "threshold voltage" $vt_sum

# Hold the SRAMs to the timer's macro group
lassign [dict get $sums sram] internal switching leakage sram_total sram_count
puts ""
puts [format "%d SRAMs %.3f mW against macro group %.3f mW" $sram_count $sram_total $macros]
if {abs($sram_total - $macros) > 1e-3 * $macros} {
    puts "SRAM power: FAIL"
    incr failed
}

if {$failed} {
    puts "power split: FAIL"
    exit 1
}
puts "power split: pass"
