# Worst paths of the final layout at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set ::env(SIGNOFF_MODE) $::env(MODE)
set count 10
if {[info exists ::env(COUNT)]} {
    set count $::env(COUNT)
}
switch $corner {
    SS { set side max }
    FF { set side min }
    default { error "corner $corner is neither SS nor FF" }
}

proc progress {text} {
    puts "path_report: $text"
    flush stdout
}

# Read one corner, the layout and its extracted wires
suppress_message STA 1122
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
progress "reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set micron [$block getDefUnits]
# Placed layouts have no tree yet and take estimated wires; routed ones
# their extraction
if {$::env(PARASITICS) eq "placement"} {
    source $platform/setRC.tcl
    source constraints/pnce.sdc
    estimate_parasitics -placement
} else {
    progress "reading $::env(PARASITICS)"
    read_spef $::env(PARASITICS)
    set ::clock_tree_built 1
    source constraints/pnce.sdc
    set_propagated_clock [all_clocks]
}
progress "mode $::env(MODE), corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"

# Unit of a pin: the generated block or top-level instance that holds it
proc unit_of {name} {
    if {[regexp {^(g_\w+\[\d+\])\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0} {
        return port
    }
    return top
}

# Kind of a path end: port, SRAM or register
proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        return SRAM
    }
    return register
}

# Read every endpoint's worst path. Only the listed ones are taken apart, and
# every clock pin is queried afterwards, because a pin query renews the search
# and frees the paths.
set slacks {}
set classes [dict create]
set class_paths [dict create]
set listed {}
set below 20.0
if {[info exists ::env(SLACK_BELOW)]} {
    set below $::env(SLACK_BELOW)
}

# Take a path apart: cell and wire delay, depth, buffers and the units that
# it passes
proc path_details {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set port [$pin is_top_level_port]
        set output [expr {[get_property $pin direction] eq "output"}]
        set cell [expr {$port ? "" : [get_property [$pin instance] ref_name]}]
        lappend points [list [get_full_name $pin] [get_property $point arrival] $port $output $cell]
    }
    if {[llength $points] < 2} {
        error "path to [get_full_name $end] has [llength $points] points"
    }
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set buffers 0
    set units {}
    set previous [lindex $points 0 1]
    foreach point [lrange $points 1 end] {
        lassign $point name arrival port output cell
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {$output && !$port} {
            set cell_delay [expr {$cell_delay + $step}]
            incr depth
            if {[regexp {^(BUF|INV|HB)} $cell]} {
                incr buffers
            }
            lappend units [unit_of $name]
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
    }
    set first [lindex $points 0]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    return [list [get_full_name $start] [get_full_name $end] [get_property $path slack] [lindex $first 1] \
        [lindex $first 2] $cell_delay $wire_delay $depth $buffers [lsort -unique $units] $capture $start $end]
}

set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    error "no constrained paths"
}
foreach path $ends {
    set slack [get_property $path slack]
    lappend slacks $slack
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$slack < $below} {
        set key "[end_kind $start] [unit_of $start_name] -> [end_kind $end] [unit_of $end_name]"
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack]
            dict set class_paths $key [path_details $path]
        }
        lassign [dict get $classes $key] number worst
        dict set classes $key [list [incr number] [expr {min($worst, $slack)}]]
    }
    if {[llength $listed] < $count} {
        lappend listed [path_details $path]
    }
}
progress "[llength $slacks] endpoints timed"

# Launch clock and clock-to-output of each listed path, in ps
proc launch_clock {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [$pin instance]
    foreach name {CLK clk} {
        set clock_pin [$inst find_pin $name]
        if {$clock_pin ne "NULL" && $clock_pin ne ""} {
            return [get_property $clock_pin arrival_[expr {$::side eq "max" ? "max" : "min"}]_rise]
        }
    }
    error "no clock pin on [get_full_name $inst]"
}

# Distance between the two ends in um
proc distance {start end} {
    set centers {}
    foreach name [list $start $end] {
        set inst_name [file dirname $name]
        if {$inst_name eq "."} {
            set bterm [$::block findBTerm $name]
            set box [$bterm getBBox]
        } else {
            set inst [$::block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "no instance $inst_name"
            }
            set box [$inst getBBox]
        }
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign $centers x0 y0 x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $::micron}]
}

set check [expr {$side eq "max" ? "setup" : "hold"}]
puts "\nWorst $count $check endpoints at $corner ($::env(MODE)), ps"
puts [format "%3s %7s %6s %6s %6s %6s %5s %4s %6s  %-26s %s" "" Slack Launch ClkQ Cells Wires Depth Bufs Dist Units \
    "Start -> end"]
set rank 0
foreach entry $listed {
    lassign $entry start end slack first_arrival start_port cell_delay wire_delay depth buffers units capture start_pin end_pin
    set through [lsearch -all -inline -not -exact $units [unit_of $start]]
    set through [lsearch -all -inline -not -exact $through [unit_of $end]]
    set unit_text "[unit_of $start] -> [unit_of $end]"
    if {[llength $through]} {
        append unit_text " via [join $through {, }]"
    }
    set launch [launch_clock $start_pin]
    if {$launch eq ""} {
        set launch_text port
        set clock_to_output ""
    } else {
        set launch_text [format %.1f $launch]
        set clock_to_output [format %.1f [expr {$first_arrival - $launch}]]
        set cell_delay [expr {$cell_delay + $first_arrival - $launch}]
    }
    puts [format "%3d %7.1f %6s %6s %6.1f %6.1f %5d %4d %6.1f  %-26s %s -> %s" [incr rank] $slack $launch_text \
        $clock_to_output $cell_delay $wire_delay $depth $buffers [distance $start $end] $unit_text $start $end]
}
puts "Cells include the launch clock to output; depth counts the cells after the launch, bufs the buffers"
puts "and inverters among them; dist is the Manhattan distance between the two ends in um."

# Histogram of the endpoint slacks
set bins {{-1e9 0} {0 10} {10 20} {20 50} {50 100} {100 1e9}}
puts "\n[string totitle $check] slack at $corner ($::env(MODE)): endpoints by slack"
foreach bin $bins {
    lassign $bin low high
    set number 0
    foreach slack $slacks {
        if {$slack >= $low && $slack < $high} {
            incr number
        }
    }
    set label [expr {$low < -1e8 ? "below 0" : ($high > 1e8 ? "$low and more" : "$low to $high")}]
    puts [format "  %-14s %7d" $label $number]
}
puts [format "  %-14s %7d" total [llength $slacks]]

# Path classes below the threshold, each with its worst path taken apart
puts "\nEndpoints below $below ps by start and end unit: count, worst slack; the worst path's"
puts "depth, cell and wire delay (ps, cells without the launch clock to output) and distance (um)"
puts [format "  %-52s %5s %8s %5s %6s %6s %6s" Class Count Worst Depth Cells Wires Dist]
foreach {key value} [lsort -stride 2 -index {1 1} -real $classes] {
    lassign $value number worst
    lassign [dict get $class_paths $key] start end slack first_arrival start_port cell_delay wire_delay depth
    puts [format "  %-52s %5d %8.1f %5d %6.1f %6.1f %6.1f" $key $number $worst $depth $cell_delay $wire_delay \
        [distance $start $end]]
}
puts [format "  %-52s %5d" "all classes" [tcl::mathop::+ 0 {*}[lmap {k v} $classes {lindex $v 0}]]]

# Show the worst path in full
puts ""
report_checks -path_delay $side -to [lindex $listed 0 12] -format full_clock_expanded -fields {fanout cap slew} -digits 1
progress "done"
