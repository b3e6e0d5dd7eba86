# Scan chain list

set chain_count 16
lassign $argv report_file list_file

# Read the lengths that the stitch step reported
set handle [open $report_file]
set lengths [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {Scan: chain +(\d+) has +(\d+) flops, ends at (\S+)} $line -> chain length last]} {
        dict set lengths $chain $length
        puts [format "chain %2d: %5d flops, last %s" $chain $length $last]
    }
}
close $handle

# Keep the list only when every chain is there
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain] || [dict get $lengths $chain] < 1} {
        puts stderr "no length for scan chain $chain in $report_file"
        exit 1
    }
}
set handle [open $list_file w]
dict for {chain length} $lengths {
    puts $handle "$chain $length"
}
close $handle
puts "[dict size $lengths] chains, [tcl::mathop::+ {*}[dict values $lengths]] flops"
