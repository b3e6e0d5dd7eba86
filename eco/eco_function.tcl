# Functional ECO on the routed database of release 1.0

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_START)
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]
set prefix $::env(ECO_NAME)_
set drc_report $::env(REPORTS_DIR)/eco_function_drc.rpt
set_dont_use $::env(DONT_USE_CELLS)

# Route on the release's layers and adjustments
source $::env(FLOW_DIR)/global_route.tcl

# Read the constraints with the built tree, on the extracted wires
extract_parasitics -ext_model_file $rules -for_timing
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

proc summary {stage} {
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            set worst [get_property [lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0] slack]
            set failing [llength [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]]
            puts [format "ECO %-8s %-5s %-6s worst %7.1f ps, %5d failing endpoints" $stage $corner $check $worst $failing]
        }
    }
}
summary before

# Time the inputs that the ECO rewires
proc input_summary {stage sinks} {
    foreach sink $sinks {
        if {[lindex $sink 0] ne "pin"} {
            continue
        }
        set pin [get_pins "[lindex $sink 1]/[lindex $sink 2]"]
        foreach corner {slow fast} {
            set setup [get_property [lindex [find_timing_paths -to $pin -scenes $corner -path_delay max] 0] slack]
            set hold [get_property [lindex [find_timing_paths -to $pin -scenes $corner -path_delay min] 0] slack]
            puts [format "ECO %-8s %-5s setup %7.1f ps, hold %7.1f ps at %s" $stage $corner $setup $hold [get_full_name $pin]]
        }
    }
}

# Master, place and signal nets of every instance but the fillers
proc instance_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Nets of the instances that were added, removed, moved, resized or rewired
proc changed_nets {before after} {
    set nets [dict create]
    foreach {one other} [list $before $after $after $before] {
        dict for {name state} $one {
            if {[dict exists $other $name] && [dict get $other $name] eq $state} {
                continue
            }
            foreach {pin net} [lindex $state 3] {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

# Take the detailed wires off the changed nets, so that the router wires them again
proc destroy_wires {names} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Legalize the new cells while every start cell is locked
proc legalize {start} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# Fill before detailed routing, as the release flow does, so that the router
# sees the decaps
proc route {} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::drc_report -verbose 1
}

# Remove the fillers and note the start cells
remove_fillers
set start [instance_state]
puts "ECO start: [dict size $start] cells"
global_route -start_incremental

# Read the logic to implement
set leaves [dict create]
set cells {}
set sinks {}
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        leaf {
            dict set leaves [lindex $line 1] [lrange $line 2 end]
        }
        cell {
            lappend cells [lrange $line 1 end]
        }
        sink {
            lappend sinks [lrange $line 1 end]
        }
        register - remove {
            error "ECO: the patch adds or removes the register [lindex $line 1], which this script does not implement"
        }
    }
}
close $file
puts "ECO logic: [llength $cells] cells, [dict size $leaves] leaves, [llength $sinks] inputs to rewire"
input_summary before $sinks

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the database"
    }
    return $inst
}

proc is_buffer {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

# The net of a leaf in the database. An input port's own buffer is taken
# when it is the port's only load, so that the port keeps one buffer.
proc leaf_net {kind args} {
    if {$kind eq "port"} {
        set bterm [$::block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} {
            error "ECO: no port [lindex $args 0] in the database"
        }
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            set buffer [[lindex $loads 0] getInst]
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
        return $net
    }
    lassign $args name pin
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [new_name $name.$pin]]
        $iterm connect $net
    }
    return $net
}

proc new_name {name} {
    return $::prefix[regsub -all {[][\\]} $name _]
}

proc eco_net {id} {
    global nets leaves block
    if {![dict exists $nets $id]} {
        if {[dict exists $leaves $id]} {
            dict set nets $id [leaf_net {*}[dict get $leaves $id]]
        } else {
            set name [new_name $id]
            if {[$block findNet $name] ne "NULL"} {
                error "ECO: net $name exists already"
            }
            dict set nets $id [odb::dbNet_create $block $name]
        }
    }
    return [dict get $nets $id]
}

# Create the new cells and connect them
set nets [dict create]
set created {}
foreach cell $cells {
    lassign $cell id master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set name [new_name $id]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "ECO: cannot create $name of $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin id} $pins {
        [$inst findITerm $pin] connect [eco_net $id]
    }
    lappend created $inst
}

# Move each changed input to its new cone, and each changed output port's buffer
set old_nets {}
foreach sink $sinks {
    if {[lindex $sink 0] eq "port"} {
        lassign $sink kind port id
        set net [[$block findBTerm $port] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            error "ECO: output $port is not driven by a buffer"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set iterm_to_move $iterm
            }
        }
    } else {
        lassign $sink kind name pin id
        set iterm_to_move [[find_instance $name] findITerm $pin]
    }
    set old [$iterm_to_move getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        $iterm_to_move disconnect
    }
    $iterm_to_move connect [eco_net $id]
}

# Place each new cell at the mean of the cells that drive it and that it
# drives, each weighted by one over the fanout of the net that joins them,
# and the cells that it drives four times more. High-fanout nets such as the
# reset and the configuration would otherwise pull a cone away from the port
# or register on its critical path, and a cone's last cell belongs next to
# the register that it feeds, so that the long wire stays on a buffer.
proc pin_point {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set output [$iterm isOutputSignal]
        set weight [expr {($output ? 4.0 : 1.0) / max(1, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isOutputSignal] != $output} {
                lappend found [$other getInst] $weight
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm $weight
        }
    }
    return $found
}

proc place_created {created} {
    set placed [dict create]
    foreach inst $created {
        dict set placed $inst ""
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $created {
            set sum_x 0.0
            set sum_y 0.0
            set total 0.0
            foreach {other weight} [neighbours $inst] {
                if {[dict exists $placed $other]} {
                    set point [dict get $placed $other]
                } else {
                    set point [pin_point $other]
                }
                if {$point ne ""} {
                    lassign $point x y
                    set sum_x [expr {$sum_x + $weight * $x}]
                    set sum_y [expr {$sum_y + $weight * $y}]
                    set total [expr {$total + $weight}]
                }
            }
            if {$total > 0} {
                dict set placed $inst [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
            }
        }
    }
    foreach inst $created {
        lassign [dict get $placed $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    return $placed
}

# Nets of a leaf's buffer tree, from the leaf's own net on
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_nets [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_point [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [pin_point $bterm]
    }
    return ""
}

# Place the new cells once, then take each leaf from the point of its buffer
# tree nearest to the cell that reads it. Repair buffers that carried a leaf
# toward the old cone then stay in use, as on the port paths of the cascade.
place_created $created
set reattached 0
dict for {id leaf} $leaves {
    if {![dict exists $nets $id]} {
        continue
    }
    set root [dict get $nets $id]
    set tree [tree_nets $root]
    if {[llength $tree] < 2} {
        continue
    }
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $created $inst] < 0 || ![$iterm isInputSignal]} {
            continue
        }
        lassign [pin_point $inst] x y
        set best $root
        set best_distance ""
        foreach net $tree {
            set point [driver_point $net]
            if {$point eq ""} {
                continue
            }
            lassign $point net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne $root} {
            $iterm disconnect
            $iterm connect $best
            incr reattached
        }
    }
}
puts "ECO logic: $reattached leaf inputs taken from a buffer of their leaf"

# Remove the cells that now drive nothing, from the old inputs back. Registers,
# clock cells and macros stay.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc removable {inst} {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {$net ne "NULL" && [has_load $net]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set swept {}
set pending $old_nets
while {[llength $pending] > 0} {
    set next {}
    foreach name [lsort -unique $pending] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [has_load $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![removable $inst]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                    lappend next [[$other getNet] getName]
                }
            }
            lappend swept [$inst getName]
            odb::dbInst_destroy $inst
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set pending $next
}
puts "ECO logic: [llength $created] cells created, [llength $swept] cells that drove nothing else removed"

# Place the new cells again among the cells that are left, then legalize
set placed [place_created $created]
legalize $start
set moved 0
foreach inst $created {
    lassign [dict get $placed $inst] x y
    lassign [pin_point $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "ECO place: %d new cells, at most %.2f um from their first place" [llength $created] \
    [expr {$moved / double([$block getDbUnitsPerMicron])}]]

# Route the changed nets
set after_logic [instance_state]
set changed [changed_nets $start $after_logic]
puts "ECO route: [llength $changed] changed nets, [destroy_wires $changed] wires taken off"
global_route -end_incremental
route

# Repair setup and hold on the extracted wires. Start cells keep their places
# and footprints, and the clock tree stays as it is.
extract_parasitics -ext_model_file $rules -for_timing
summary function
remove_fillers
set before_repair [instance_state]
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_cell_moves -skip_placing_again -skip_last_gasp \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -copy_registers off
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -match_cell_footprint -skip_cell_moves \
    -skip_placing_again -skip_last_gasp -copy_registers off
legalize $start
set repaired [changed_nets $before_repair [instance_state]]
puts "ECO route: [llength $repaired] nets changed by the repair, [destroy_wires $repaired] wires taken off"
global_route -end_incremental
route

# Check antennas, and repair and route again while any is left
set antenna_rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_function_antennas.log] > 0} {
    if {[incr antenna_rounds] > 3} {
        error "ECO: antenna violations left after three repairs"
    }
    remove_fillers
    repair_antennas
    legalize $start
    route
}

# Count the router's violations, the cells added and removed, and the nets rerouted
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set final [instance_state]
set report [open $::env(REPORTS_DIR)/eco_function_cells.txt w]
set added 0
set removed 0
dict for {name state} $final {
    if {![dict exists $start $name]} {
        puts $report "added $name [lindex $state 0]"
        incr added
    }
}
dict for {name state} $start {
    if {![dict exists $final $name]} {
        puts $report "removed $name [lindex $state 0]"
        incr removed
    }
}
close $report
set rerouted [llength [lsort -unique [concat $changed $repaired]]]
puts "ECO result: $added cells added, $removed removed, $rerouted nets rerouted, $violations router violations"
puts "ECO result: $antenna_rounds rounds of antenna repair"

# Time the result on its extracted wires
global_connect
extract_parasitics -ext_model_file $rules -for_timing
summary after
input_summary after $sinks

# Save as the filled database of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
