# Scan chain stitching

source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set chain_count 16
set pclk_chain 15

# Sort scan flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root $inst]
    switch $root {
        clk { lappend clk_flops $inst }
        pclk { lappend pclk_flops $inst }
        default { error "scan flop [$inst getName] has no clock from a port ($root)" }
    }
}

# Order flops along a serpentine: bottom to top in bands of 5 um, back and
# forth across each band
proc serpentine {flops} {
    set band [expr {5 * [[ord::get_db_block] getDefUnits]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $inst]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 2 }]
}

# Order flops by the clock net on their CLK pin, each group at the
# serpentine place of its median flop, so that most shift links join flops
# behind one clock gate and need no hold buffer. Falling-edge flops go last,
# so no lockup latch is needed.
proc by_place {flops} {
    set groups [dict create]
    set place 0
    foreach inst [serpentine $flops] {
        set falling [string match SDFL* [[$inst getMaster] getName]]
        set clock [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups [list $falling $clock] [list $place $inst]
        incr place
    }
    set keyed {}
    dict for {group members} $groups {
        set median [lindex $members [expr {[llength $members] / 2}] 0]
        lappend keyed [list [lindex $group 0] $median [lmap member $members { lindex $member 1 }]]
    }
    set sorted [lsort -integer -index 1 $keyed]
    set sorted [lsort -integer -index 0 $sorted]
    return [concat {*}[lmap entry $sorted { lindex $entry 2 }]]
}

# Split clk flops into vertical strips of equal count, one chain each
set keyed [lmap inst $clk_flops { list [lindex [$inst getLocation] 0] $inst }]
set clk_flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
set strips [expr {$chain_count - 1}]
set chains [dict create]
for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {$chain * [llength $clk_flops] / $strips}]
    set last [expr {($chain + 1) * [llength $clk_flops] / $strips - 1}]
    dict set chains $chain [by_place [lrange $clk_flops $first $last]]
}
dict set chains $pclk_chain [by_place $pclk_flops]

# Stitch each chain from scan_in to scan_out
dict for {chain flops} $chains {
    if {![llength $flops]} {
        error "scan chain $chain is empty"
    }

    # Keep a synchroniser's first stage off the end of the chain, where it would drive a port
    set last [expr {[llength $flops] - 1}]
    set index $last
    while {$index > 0 && [synchroniser_first [lindex $flops $index]]} {
        incr index -1
    }
    if {$index != $last} {
        set moved [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $moved]]
    }

    # Start at the scan_in port buffer
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [[port_buffer $in_port] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # Drive the scan_out port buffer from the last flop in place of its tie cell
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set buffer_input [port_buffer $out_port]
    set tie_net [$buffer_input getNet]
    if {$tie_net ne "NULL"} {
        $buffer_input disconnect
        if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $buffer_input connect $previous
    puts [format "Scan: chain %2d has %5d flops, ends at %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
