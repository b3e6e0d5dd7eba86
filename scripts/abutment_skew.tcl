# Clock skew that two abutted instances tolerate

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/handoff_ports.tcl

# Read the SS view for setup and the FF view for hold
define_corners SS FF
foreach corner {SS FF} {
    puts "abutment_skew: $corner view $::env(VIEW_DIR)/pnce_$corner.lib"
    read_liberty -corner $corner $::env(VIEW_DIR)/pnce_$corner.lib
}

# Join the pair as make abutment-sta does, with a clock pin for each instance
set west {}
set east {}
set nets {}
foreach port [block_ports $::env(FINAL_NETLIST)] {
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
lappend west ".clk(clk_west)" ".pclk(pclk)"
lappend east ".clk(clk_east)" ".pclk(pclk)"
set pair $::env(WORK)/pnce_skew_pair.v
set file [open $pair w]
puts $file "module pnce_pair (clk_west, clk_east, pclk);\n  input clk_west;\n  input clk_east;\n  input pclk;"
puts $file "  [join $nets "\n  "]"
puts $file "  pnce u_west ([join $west {, }]);"
puts $file "  pnce u_east ([join $east {, }]);"
puts $file "endmodule"
close $file
read_verilog $pair
link_design pnce_pair

# Constrain as make abutment-sta does, with one clock on both clock pins
# The compute clock at the grade's period, 625 ps unless PNCE_CLK_PERIOD
# names another
set period 625
if {[info exists ::env(PNCE_CLK_PERIOD)]} {
    set period $::env(PNCE_CLK_PERIOD)
}
create_clock -name clk -period $period [get_ports {clk_west clk_east}]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Worst slack of one check through one direction of the cascade
proc worst {through side corner} {
    set paths [find_timing_paths -through [get_nets $through] -path_delay $side -scenes $corner \
        -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "abutment_skew: FAIL, no $side path through $through at $corner"
        exit 1
    }
    return [get_property [lindex $paths 0] slack]
}

# Slacks of the four checks with the east clock delayed by a latency, in ps
proc checks {latency} {
    set_clock_latency -source $latency [get_ports clk_east]
    set slacks [dict create]
    dict set slacks "sum setup" [worst sum_* max SS]
    dict set slacks "sum hold" [worst sum_* min FF]
    dict set slacks "total setup" [worst total_* max SS]
    dict set slacks "total hold" [worst total_* min FF]
    return $slacks
}

# Take the bounds from the slacks at equal arrival. A later east clock adds
# to the sum's setup slack and takes from its hold slack, and the reverse
# for the total coming back west.
set base [checks 0]
dict for {check slack} $base {
    puts [format "abutment_skew: equal arrival, %-11s slack %6.1f ps" $check $slack]
}
set east_late [expr {min([dict get $base "sum hold"], [dict get $base "total setup"])}]
set east_limit [expr {[dict get $base "sum hold"] < [dict get $base "total setup"] ? "sum hold at FF" : "total setup at SS"}]
set west_late [expr {min([dict get $base "sum setup"], [dict get $base "total hold"])}]
set west_limit [expr {[dict get $base "sum setup"] < [dict get $base "total hold"] ? "sum setup at SS" : "total hold at FF"}]
puts [format "abutment_skew: east clock later, setup side %.1f ps (total at SS), hold side %.1f ps (sum at FF)" \
    [dict get $base "total setup"] [dict get $base "sum hold"]]
puts [format "abutment_skew: west clock later, setup side %.1f ps (sum at SS), hold side %.1f ps (total at FF)" \
    [dict get $base "sum setup"] [dict get $base "total hold"]]

# Confirm each bound with the latency applied: met at the bound, missed 1 ps beyond
set misses 0
foreach {name latency sign limit} [list "east clock later" $east_late 1 $east_limit "west clock later" $west_late -1 $west_limit] {
    set at [checks [expr {$sign * ($latency - 0.05)}]]
    set beyond [checks [expr {$sign * ($latency + 1.0)}]]
    set worst_at [tcl::mathfunc::min {*}[dict values $at]]
    set worst_beyond [tcl::mathfunc::min {*}[dict values $beyond]]
    puts [format "abutment_skew: %s by at most %.1f ps, limited by the %s (worst slack %.1f ps at the bound, %.1f ps 1 ps beyond)" \
        $name $latency $limit $worst_at $worst_beyond]
    if {$worst_at < 0.0 || $worst_beyond >= 0.0} {
        puts "abutment_skew: FAIL, the sweep does not confirm the bound for $name"
        incr misses
    }
}
set_clock_latency -source 0 [get_ports clk_east]
if {$east_late < 0.0 || $west_late < 0.0} {
    puts "abutment_skew: FAIL, the pair misses at equal arrival"
    incr misses
}
# The chip may skew the two instances' clocks by up to 40 ps either way
set skew_target 40.0
foreach {name latency} [list "east clock later" $east_late "west clock later" $west_late] {
    if {$latency < $skew_target} {
        puts [format "abutment_skew: FAIL, %s tolerated by %.1f ps, below %.0f ps" $name $latency $skew_target]
        incr misses
    }
}
puts "abutment_skew: $misses misses"
if {$misses} {
    exit 1
}
