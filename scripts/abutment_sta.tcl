# Two abutted instances timed from the Liberty view

set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
source $project/scripts/handoff_ports.tcl
puts "abutment_sta: $corner, view $::env(MODEL_LIB)"
read_liberty $::env(MODEL_LIB)

# Join the west instance's east edge to the east instance's west edge: the
# running sum goes east and the total comes back west
set ports [block_ports $::env(FINAL_NETLIST)]
set west {}
set east {}
set nets {}
foreach port $ports {
    lassign $port direction range name
    if {[regexp {^casc_e_sum_(.*)$} $name -> field]} {
        lappend nets "wire $range sum_$field;"
        lappend west ".$name\(sum_$field\)"
        lappend east ".casc_w_sum_$field\(sum_$field\)"
    } elseif {[regexp {^casc_w_total_(.*)$} $name -> field]} {
        lappend nets "wire $range total_$field;"
        lappend east ".$name\(total_$field\)"
        lappend west ".casc_e_total_$field\(total_$field\)"
    }
}
foreach port {clk pclk} {
    lappend west ".$port\($port\)"
    lappend east ".$port\($port\)"
}
set pair $::env(WORK)/pnce_pair.v
set file [open $pair w]
puts $file "module pnce_pair (clk, pclk);\n  input clk;\n  input pclk;"
puts $file "  [join $nets "\n  "]"
puts $file "  pnce u_west ([join $west {, }]);"
puts $file "  pnce u_east ([join $east {, }]);"
puts $file "endmodule"
close $file
puts "abutment_sta: [llength $nets] cascade buses joined"
read_verilog $pair
link_design pnce_pair

# One clock pin feeds both instances, so their clock arrivals are equal. The
# clocks, uncertainty and OCV are those of the block's functional constraints.
# The clocks are propagated, so that each view's own insertion delay counts,
# as it did when the views were checked against the layout.
# The compute clock at the grade's period, 625 ps unless PNCE_CLK_PERIOD
# names another
set period 625
if {[info exists ::env(PNCE_CLK_PERIOD)]} {
    set period $::env(PNCE_CLK_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Report the worst path each way
set misses 0
foreach {way through} {"west to east, running sum" sum_* "east to west, total" total_*} {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -through [get_nets $through] -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts "abutment_sta: no $check path $way"
            incr misses
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "\n%s, %s %s: slack %.1f ps, %s to %s" $corner $way $check $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -through [get_nets $through] -path_delay $side -digits 1
    }
}

# Judge every path of the pair
set counted 0
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        incr counted
        if {[get_property $path slack] < 0} {
            puts "abutment_sta: negative slack [get_property $path slack] ps at [get_full_name [get_property $path endpoint]]"
            incr misses
        }
    }
}
puts "\nabutment_sta: $corner, $counted endpoint checks, $misses misses"
if {$misses} {
    exit 1
}
