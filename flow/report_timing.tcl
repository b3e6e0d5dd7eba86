# Timing of a saved stage at the slow and fast corners, with OCV

source [file dirname [info script]]/libraries.tcl
read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl

# Estimate or extract the wires, then read the constraints. Behind the clock
# tree the committed constraints are read again, as sign-off reads them, so
# that the port budgets follow this stage's clock arrivals.
switch $::env(PARASITICS) {
    placement {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
}
if {$::env(CLOCKS) eq "ideal"} {
    read_sdc $::env(LAYOUT_SDC)
} else {
    set ::clock_tree_built 1
    source $::env(BLOCK_SDC)
    set_propagated_clock [all_clocks]
}

# Summarise each corner
proc slacks {corner side} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $total $failing]
}
puts "\nCorner  Check  WNS (ps)  TNS (ns)  Failing endpoints"
foreach corner {slow fast} {
    foreach {side check} {max setup min hold} {
        lassign [slacks $corner $side] worst total failing
        puts [format "%-7s %-6s %8.1f %9.3f %8d" $corner $check $worst [expr {$total / 1000.0}] $failing]
    }
}

# Time each reset's path to the port handshakes that it gates, and to the
# register that drops m_axis_tvalid
puts "\nReset path                     Corner  Check  Slack (ps)  Launch"
foreach {from to} {rst_n s_axis_tready rst_n rst_seen_n presetn apb_pready} {
    if {$to eq "rst_seen_n"} {
        set ends [get_pins -quiet rst_seen_n*/D]
    } else {
        set ends [get_ports $to]
    }
    foreach {corner side check} {slow max setup fast min hold} {
        set paths {}
        if {[llength $ends] > 0} {
            set paths [find_timing_paths -from [get_ports $from] -to $ends -scenes $corner -path_delay $side]
        }
        set launch none
        if {[llength $paths] == 0} {
            set slack unconstrained
        } else {
            set path [lindex $paths 0]
            set slack [format %.1f [get_property $path slack]]
            set start_clock [get_property $path startpoint_clock]
            if {$start_clock ne "" && $start_clock ne "NULL"} {
                set launch [get_name $start_clock]
            }
        }
        puts [format "%-30s %-7s %-6s %-11s %s" "$from -> $to" $corner $check $slack $launch]
    }
}

# Show the worst paths
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1

# Group the failing setup paths by the units at both ends
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return [regsub {\[\d+\]$} $unit {}]
    }
    return top
}
set groups [dict create]
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $key] count worst start end
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] $start $end]
}
puts "\nFailing endpoints by unit (start -> end): count, worst slack, worst path"
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    lassign $value count worst start end
    puts [format "%-36s %6d %8.1f  %s -> %s" $key $count $worst $start $end]
}

# List slew, capacitance and fanout violations
report_check_types -max_slew -max_capacitance -max_fanout -violators
