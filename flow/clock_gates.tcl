# Clock gate placement

source $::env(FLOW_DIR)/geometry.tcl

set geometry [pnce_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

# Boxes of the fixed cells: taps, SRAMs and the gates placed so far
set ::fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Fixed cells that overlap the span x0..x1 of a row
proc blockers {row x0 x1} {
    set box [$row getBBox]
    set found {}
    foreach cell $::fixed_boxes {
        lassign $cell left bottom right top
        if {$right > $x0 && $left < $x1 && $top > [$box yMin] && $bottom < [$box yMax]} {
            lappend found $cell
        }
    }
    return $found
}

# Put a cell on the row nearest to y, on a free site as close to x as the
# fixed cells allow, stepping away from the SRAMs in the given direction
proc place_cell {inst x y direction} {
    set width [[$inst getMaster] getWidth]
    set best NULL
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no row under [$inst getName] at $x $y"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set tries 0} {$tries < 200} {incr tries} {
        if {![llength [blockers $best $x [expr {$x + $width}]]]} {
            break
        }
        incr x [expr {$direction * $site}]
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set gate_box [$inst getBBox]
    lappend ::fixed_boxes [list [$gate_box xMin] [$gate_box yMin] [$gate_box xMax] [$gate_box yMax]]
    puts [format "Clock gate %-28s at %.3f %.3f" [$inst getName] [expr {double($x) / [[ord::get_db_block] getDefUnits]}] \
        [expr {double([$box yMin]) / [[ord::get_db_block] getDefUnits]}]]
}

# Gate that drives a pin's net, if any
proc driving_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            return [$other getInst]
        }
    }
    return NULL
}

# Place each SRAM gate beside the clock pin of its SRAM, outside the keep-out
set halo [expr {round(2.2 * $dbu)}]
set sram_gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set pin [$macro findITerm clk]
    set gate [driving_gate $pin]
    if {$gate eq "NULL"} {
        error "the clock of [$macro getName] comes from no clock gate"
    }
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        place_cell $gate [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}] $y -1
    } else {
        place_cell $gate [expr {[$macro_box xMax] + $halo}] $y 1
    }
    incr sram_gates
}
if {$sram_gates != 16} {
    error "placed $sram_gates SRAM clock gates, expected 16"
}

# Place the root gates side by side in the corridor, below the spine where
# the clock enters
lassign [dict get $geometry spine] spine_left spine_right
lassign [dict get $geometry corridor] corridor_bottom corridor_top
set middle [expr {($corridor_bottom + $corridor_top) / 2}]
set x [expr {($spine_left + $spine_right) / 2 - round(4.0 * $dbu)}]
foreach name {u_gate_input u_gate_solver u_gate_lanes} {
    set gate [$block findInst $name.u_icg]
    if {$gate eq "NULL"} {
        error "no root gate $name"
    }
    place_cell $gate $x $middle 1
    set x [expr {[lindex [$gate getLocation] 0] + [[$gate getMaster] getWidth] + round(1.0 * $dbu)}]
}
