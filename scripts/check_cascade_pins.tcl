# Cascade pin match of the final layout
#
# Instances of pnce abut west to east, so each west cascade pin must meet its
# east twin of the neighbour: casc_w_sum_X[i] with casc_e_sum_X[i], and
# casc_w_total_X[i] with casc_e_total_X[i]. For every pair this checks that
# both are placed, that the west pin lies on the west die edge and the east pin
# on the east one, that both shapes have the same layer, height, offset from
# the die's bottom edge and depth, and that each output faces an input. No
# cascade pin may be left without a twin.

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# The single shape of a pin as {layer xMin yMin xMax yMax}, or an error text
proc pin_shape {bterm} {
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        return "has [llength $bpins] pins"
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} {
        return "has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Compare one west pin with its east twin
proc check_pair {west east} {
    set problems {}
    set west_name [$west getName]
    set east_name [$east getName]
    set west_shape [pin_shape $west]
    set east_shape [pin_shape $east]
    if {[llength $west_shape] != 5} {
        return [list "$west_name $west_shape"]
    }
    if {[llength $east_shape] != 5} {
        return [list "$east_name $east_shape"]
    }
    lassign $west_shape west_layer wx0 wy0 wx1 wy1
    lassign $east_shape east_layer ex0 ey0 ex1 ey1
    set die [[ord::get_db_block] getDieArea]
    if {$wx0 != [$die xMin]} {
        lappend problems "$west_name is not on the west edge (x from [um $wx0] um)"
    }
    if {$ex1 != [$die xMax]} {
        lappend problems "$east_name is not on the east edge (x to [um $ex1] um)"
    }
    if {$west_layer ne $east_layer} {
        lappend problems "$west_name is on $west_layer, $east_name on $east_layer"
    }
    if {$wy0 - [$die yMin] != $ey0 - [$die yMin] || $wy1 != $ey1} {
        lappend problems "$west_name spans y [um $wy0] to [um $wy1] um, $east_name [um $ey0] to [um $ey1] um"
    }
    if {$wx1 - $wx0 != $ex1 - $ex0} {
        lappend problems "$west_name is [um [expr {$wx1 - $wx0}]] um deep, $east_name [um [expr {$ex1 - $ex0}]] um"
    }
    if {[$west getIoType] eq [$east getIoType]} {
        lappend problems "$west_name and $east_name are both [$west getIoType]"
    }
    return $problems
}

# Pair every west cascade pin with its twin, and look for east pins left over
set pairs 0
set problems {}
set twins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^casc_w_(sum|total)_} $name {casc_e_\1_} twin_name]} {
        continue
    }
    set twin [$block findBTerm $twin_name]
    if {$twin eq "NULL"} {
        lappend problems "$name has no twin $twin_name"
        continue
    }
    dict set twins $twin_name 1
    incr pairs
    lappend problems {*}[check_pair $bterm $twin]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match casc_e_* $name] && ![dict exists $twins $name]} {
        lappend problems "$name has no west twin"
    }
}
if {$pairs == 0} {
    lappend problems "no cascade pins found"
}

puts [format "die %s x %s um, %d cascade pin pairs" [um [$die dx]] [um [$die dy]] $pairs]
foreach problem [lrange $problems 0 19] {
    puts "     $problem"
}
if {[llength $problems] > 20} {
    puts "     and [expr {[llength $problems] - 20}] more"
}
if {[llength $problems]} {
    puts "cascade pin match: FAIL ([llength $problems] problems)"
    puts "0 passed, 1 failed"
    exit 1
}
puts "cascade pin match: pass"
puts "1 passed, 0 failed"
