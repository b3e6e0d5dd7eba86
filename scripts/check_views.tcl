# Liberty views against the routed block, at the ports

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set view $::env(VIEW)
set point $::env(POINT)
set mode $::env(SIGNOFF_MODE)
set work $::env(WORK)
set limit 10.0
source $project/scripts/handoff_ports.tcl
source $project/flow/handoff_libraries.tcl

# Load the routed netlist with its parasitics, or the Liberty cell in a wrapper
# that has the block's ports, so that the same constraints apply to both
set ports [block_ports $::env(FINAL_NETLIST)]
if {$view eq "block"} {
    puts "check_views: $mode mode, $corner, routed netlist and SPEF"
    read_verilog $::env(FINAL_NETLIST)
    link_design pnce
    read_spef $::env(FINAL_SPEF)
} else {
    puts "check_views: $mode mode, $corner, Liberty view $::env(MODEL_LIB)"
    read_liberty $::env(MODEL_LIB)
    set wrapper $work/pnce_view_${mode}_${corner}_$point.v
    set file [open $wrapper w]
    puts $file "module pnce_view ([join [lmap port $ports { lindex $port 2 }] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  pnce u_block ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design pnce_view
}

# Time the ports against the clock at its pin: without the tree flag the
# constraints leave out the reference pin, which the view does not have
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Slow the input edges and triple the output load at the heavy point, so that
# the views' tables are also compared away from the port budget
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
if {$point eq "heavy"} {
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            set_input_transition 60 $port
        }
    }
    set_load 30 [all_outputs]
} elseif {$point ne "budget"} {
    error "unknown operating point $point"
}
puts "check_views: operating point $point"

# Worst slack of the paths from an input or to an output, at one side
proc port_slack {port direction side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Measure every port bit except the clocks
set figures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    foreach side {max min} {
        dict set figures $name $side [port_slack $port $direction $side]
    }
}
puts "check_views: [dict size $figures] port bits timed"

if {$view eq "block"} {
    set file [open $work/block_${mode}_${corner}_$point.txt w]
    dict for {name sides} $figures {
        puts $file [list $name [dict get $sides max] [dict get $sides min]]
    }
    close $file
    exit 0
}

# Compare with the routed block, port by port
set block {}
set file [open $work/block_${mode}_${corner}_$point.txt]
while {[gets $file line] >= 0} {
    lassign $line name max min
    dict set block $name max $max
    dict set block $name min $min
}
close $file

proc group_of {name} {
    foreach prefix {s_axis_ m_axis_ casc_ apb_} {
        if {[string match $prefix* $name]} {
            return $prefix
        }
    }
    return others
}

set failures 0
set groups [dict create]
set report [open $work/compare_${mode}_${corner}_$point.txt w]
dict for {name sides} $block {
    set group [group_of $name]
    foreach side {max min} {
        set routed [dict get $sides $side]
        set modelled [dict get $figures $name $side]
        if {$routed eq "" && $modelled eq ""} {
            continue
        }
        if {$routed eq "" || $modelled eq ""} {
            puts "check_views: $name $side timed in one view only (routed '$routed', Liberty '$modelled')"
            incr failures
            set difference Inf
        } else {
            set difference [expr {$modelled - $routed}]
            puts $report [format "%-28s %s %9.1f %9.1f %7.1f" $name $side $routed $modelled $difference]
            if {abs($difference) > $limit} {
                incr failures
            }
        }
        set key $group,$side
        if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
            dict set groups $key [list $difference $name]
        }
        dict incr groups $group,count,$side
    }
}
close $report

# Print the worst difference of each port group
puts "\nCorner $corner, $mode mode, $point point: Liberty slack minus routed slack, worst per group (ps)"
puts [format "%-9s %6s %9s  %-28s %6s %9s  %-28s" Group Setup Diff Port Hold Diff Port]
foreach group {s_axis_ m_axis_ casc_ apb_ others} {
    set row [list $group]
    foreach side {max min} {
        if {[dict exists $groups $group,$side]} {
            lassign [dict get $groups $group,$side] difference name
            lappend row [dict get $groups $group,count,$side] $difference $name
        } else {
            lappend row 0 - -
        }
    }
    puts [format "%-9s %6s %9s  %-28s %6s %9s  %-28s" {*}[lmap value $row {
        expr {[string is double -strict $value] && $value != int($value) ? [format %.1f $value] : $value}
    }]]
}
puts "\ncheck_views: $corner, $mode mode, $point point, $failures port figures differ by more than $limit ps"
if {$failures} {
    exit 1
}
