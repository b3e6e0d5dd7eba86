# Threshold voltage share of a netlist

set slvt_limit_pct 28.0
lassign $argv netlist

# Count the standard cells by threshold voltage suffix
puts "reading $netlist"
set counts [dict create R 0 L 0 SL 0]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL)\s} $line -> vt]} {
        dict incr counts $vt
    }
}
close $handle
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%d cells: %d RVT, %d LVT, %d SLVT" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]

# Judge the SLVT share
set passed 0
set failed 0
if {$total == 0} {
    puts "no standard cells found: FAIL"
    incr failed
} else {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    if {$share <= $slvt_limit_pct} {
        incr passed
        set verdict pass
    } else {
        incr failed
        set verdict FAIL
    }
    puts [format "SLVT share %.1f%% (at most %.0f%%): %s" $share $slvt_limit_pct $verdict]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
