# Scan chains of the final layout: length, clock and shift frequency

set project [file dirname [file dirname [file normalize [info script]]]]
suppress_message ORD 2011
source $project/flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
set ::env(SIGNOFF_MODE) shift
source $project/constraints/pnce.sdc

# Read each chain's length and last flop from the stitch log
set chains [dict create]
set file [open $::env(STITCH_LOG)]
while {[gets $file line] >= 0} {
    if {[regexp {Scan: chain +(\d+) has +(\d+) flops, ends at (\S+)} $line -> chain length last]} {
        dict set chains $chain [list $length $last]
    }
}
close $file
if {[dict size $chains] != 16} {
    puts "scan_summary: FAIL, [dict size $chains] chains in $::env(STITCH_LOG), 16 expected"
    exit 1
}

# Name the clock of each chain's last flop
set block [ord::get_db_block]
set domains [dict create]
foreach clock {clk pclk} {
    foreach inst [all_registers -clock $clock -edge_triggered] {
        dict set domains [get_full_name $inst] $clock
    }
}
set flops 0
dict for {chain figures} $chains {
    lassign $figures length last
    set inst [$block findInst $last]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $last]]
    }
    if {$inst eq "NULL"} {
        puts "scan_summary: FAIL, the last flop of chain $chain ($last) is not in the layout"
        exit 1
    }
    set name [get_full_name [sta::find_instance [$inst getName]]]
    if {![dict exists $domains $name]} {
        puts "scan_summary: FAIL, the last flop of chain $chain has no clock"
        exit 1
    }
    incr flops $length
    puts [format "scan_summary: chain %2d, %4d flops, %s" $chain $length [dict get $domains $name]]
}

# Report the shift clocks
foreach clock {clk pclk} {
    set period [get_property [get_clocks $clock] period]
    puts [format "scan_summary: shift mode, %s period %.0f ps, %.0f MHz" $clock $period [expr {1e6 / $period}]]
}
puts "scan_summary: 16 chains, $flops flops"
