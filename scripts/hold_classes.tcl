# Hold repair by path class

set platform $::env(FLOW_HOME)/platforms/asap7
set final_def $::env(FINAL_DEF)
set base_def $::env(BASE_DEF)
set synth_netlist $::env(SYNTH_NETLIST)
set work $::env(WORK_DIR)
file mkdir $work

proc progress {text} {
    puts "hold_classes: $text"
    flush stdout
}

# Take the flow's hold margin from its settings
set margin ""
set handle [open flow/config.mk]
while {[gets $handle line] >= 0} {
    regexp {^export HOLD_SLACK_MARGIN\s*=\s*([\d.]+)\s*$} $line -> margin
}
close $handle
if {$margin eq ""} {
    error "no HOLD_SLACK_MARGIN in flow/config.mk"
}
progress "flow hold margin $margin ps"

# Library files of one process corner
proc library_files {process} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
        }
    }
    lappend files $::platform/lib/NLDM/fakeram_256x128.lib
    return $files
}

# Leakage of each cell in nW: the unconditional VDD figure, or cell_leakage_power
proc read_leakage {files} {
    set leakage [dict create]
    foreach path $files {
        set handle [open |[list zcat -f $path]]
        set scale ""
        set cell ""
        set group 0
        while {[gets $handle line] >= 0} {
            if {[regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW)"?} $line -> unit]} {
                set scale [dict get {pW 0.001 nW 1.0 uW 1000.0} $unit]
            } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
                continue
            } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)} $line -> value]} {
                dict set leakage $cell [expr {$value * $scale}]
            } elseif {[regexp {^\s*leakage_power\s*\(\s*\)} $line]} {
                set group 1
                set value ""
                set conditional 0
                set supply ""
            } elseif {$group} {
                regexp {^\s*value\s*:\s*"?([-\d.eE+]+)} $line -> value
                regexp {related_pg_pin\s*:\s*"?(\w+)} $line -> supply
                if {[regexp {^\s*when\s*:} $line]} {
                    set conditional 1
                }
                if {[regexp {\}} $line]} {
                    set group 0
                    if {!$conditional && $supply eq "VDD" && ![dict exists $leakage $cell]} {
                        if {$value eq "" || $scale eq ""} {
                            error "unreadable leakage of $cell in $path"
                        }
                        dict set leakage $cell [expr {$value * $scale}]
                    }
                }
            }
        }
        close $handle
        if {$scale eq ""} {
            error "no leakage unit in $path"
        }
    }
    return $leakage
}

# Read the fast corner alone, and the layout
suppress_message STA 1122
foreach path [library_files FF] {
    read_liberty $path
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
progress "reading $final_def"
read_def $final_def
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
source $platform/setRC.tcl

progress "reading the leakage at TT"
set leakage [read_leakage [library_files TT]]
progress "[dict size $leakage] cells with a leakage figure"

# Instances of the synthesized netlist and of the layout before the ECO
proc netlist_cells {path} {
    set cells [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
            dict set cells $name $master
        }
    }
    close $handle
    if {![dict size $cells]} {
        error "no cells in $path"
    }
    return $cells
}

proc def_components {path} {
    set cells [dict create]
    set handle [open $path]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict set cells [string map {\\ {}} $name] $master
        }
    }
    close $handle
    if {![dict size $cells]} {
        error "no components in $path"
    }
    return $cells
}

set synth [netlist_cells $synth_netlist]
progress "[dict size $synth] cells in $synth_netlist"
set base [def_components $base_def]
progress "[dict size $base] components in $base_def"

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::micron * $::micron)}
}

proc leak {master} {
    set name [$master getName]
    if {[dict exists $::leakage $name]} {
        return [dict get $::leakage $name]
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            error "no leakage figure for $name"
        }
    }
    return 0.0
}

proc bare {name} {
    string map {\\ {}} $name
}

# Port that a port buffer serves
proc buffer_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
    }
    return ""
}

# Kind of a cell added after synthesis, from its name and master
proc kind_of {inst} {
    set name [bare [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^TAPCELL} $master]} {
        return taps
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return "fill and decap"
    }
    set eco [expr {[dict exists $::base $name] ? "" : "ECO "}]

    # Cells of a functional ECO carry its name as a prefix
    if {[regexp {^eco_\d+_\d+_} $name]} {
        return "functional ECO"
    }
    if {[regexp {^hold\d+$} $name]} {
        return "${eco}hold buffers"
    }
    if {[regexp {^(clkbuf|clkload|clkinv|delaybuf)} $name]} {
        return "${eco}clock tree"
    }
    if {[regexp {^scan_(in|out)_\d+_buffer$} $name]} {
        return "${eco}scan port buffers"
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        if {[string match casc_* [buffer_port $inst]]} {
            return "${eco}cascade port buffers"
        }
        return "${eco}port buffers"
    }
    if {[regexp {^(rebuffer|remap|split|clone|gate_clone)\d+$} $name]} {
        return "${eco}setup repair"
    }
    if {[regexp {^(load_slew|max_cap|max_length|fanout|wire)\d+$} $name]} {
        return "${eco}slew and load repair"
    }
    if {[regexp {^TIE(HI|LO)} $master]} {
        return "${eco}tie cells"
    }
    error "cannot tell the kind of $name ($master)"
}

# Count the cells by kind
progress "sorting the cells of the final layout"
set kinds [dict create]
proc add {kind master} {
    if {![dict exists $::kinds $kind]} {
        dict set ::kinds $kind {0 0.0 0.0}
    }
    lassign [dict get $::kinds $kind] count total_area total_leak
    dict set ::kinds $kind [list [incr count] [expr {$total_area + [area $master]}] [expr {$total_leak + [leak $master]}]]
}
set hold_insts {}
set buffer_facts [dict create]
set kept 0
set resized_area 0.0
set resized_leak 0.0
set final_names [dict create]
foreach inst [$block getInsts] {
    set name [bare [$inst getName]]
    set master [$inst getMaster]
    dict set final_names $name 1
    if {[dict exists $synth $name]} {
        if {[$master isBlock]} {
            continue
        }
        incr kept
        set old [[ord::get_db] findMaster [dict get $synth $name]]
        if {$old eq "NULL"} {
            error "no master [dict get $synth $name] for $name"
        }
        set resized_area [expr {$resized_area + [area $master] - [area $old]}]
        set resized_leak [expr {$resized_leak + [leak $master] - [leak $old]}]
        continue
    }
    set kind [kind_of $inst]
    add $kind $master
    if {[string match "*hold buffers" $kind]} {
        lappend hold_insts $inst
        dict set buffer_facts [$inst getName] [list [area $master] [leak $master] [string match ECO* $kind]]
    }
}

# Sum the synthesized cells, and those that repair removed
set synth_area 0.0
set synth_leak 0.0
set synth_count 0
set removed_count 0
set removed_area 0.0
set removed_leak 0.0
dict for {name master_name} $synth {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    if {[$master isBlock]} {
        continue
    }
    incr synth_count
    set synth_area [expr {$synth_area + [area $master]}]
    set synth_leak [expr {$synth_leak + [leak $master]}]
    if {![dict exists $final_names $name]} {
        incr removed_count
        set removed_area [expr {$removed_area + [area $master]}]
        set removed_leak [expr {$removed_leak + [leak $master]}]
    }
}

puts "\nCells added after synthesis, by kind (area in um2, leakage at TT in nW)"
puts [format "%-32s %8s %10s %12s" Kind Cells Area Leakage]
puts [format "%-32s %8d %10.1f %12.1f" "synthesized standard cells" $synth_count $synth_area $synth_leak]
puts [format "%-32s %8d %10.1f %12.1f" "removed or remapped by repair" [expr {-$removed_count}] [expr {-$removed_area}] [expr {-$removed_leak}]]
puts [format "%-32s %8s %10.1f %12.1f" "scan swap, sizing and Vt swaps" "" $resized_area $resized_leak]
set logic_count [expr {$synth_count - $removed_count}]
set logic_area [expr {$synth_area - $removed_area + $resized_area}]
set logic_leak [expr {$synth_leak - $removed_leak + $resized_leak}]
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] count total_area total_leak
    puts [format "%-32s %8d %10.1f %12.1f" $kind $count $total_area $total_leak]
    if {$kind ni {taps "fill and decap"}} {
        incr logic_count $count
        set logic_area [expr {$logic_area + $total_area}]
        set logic_leak [expr {$logic_leak + $total_leak}]
    }
}
puts [format "%-32s %8d %10.1f %12.1f" "final, without taps and fill" $logic_count $logic_area $logic_leak]

# A stage without extracted wires gets the count alone
set parasitics $::env(PARASITICS)
if {$parasitics eq ""} {
    progress "done, no parasitics given for the hold classes"
    exit
}

# Loads that each hold buffer serves, through further hold buffers
proc is_hold {inst} {
    regexp {^hold\d+$} [bare [$inst getName]]
}

proc hold_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[is_hold $cell]} {
                lappend sinks {*}[hold_sinks $cell]
            } else {
                lappend sinks "[bare [$cell getName]]/[[$load getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [$bterm getName]
        }
    }
    return $sinks
}

set buffer_sinks [dict create]
set touched_nets {}
foreach inst $hold_insts {
    dict set buffer_sinks [$inst getName] [lsort -unique [hold_sinks $inst]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched_nets [bare [$net getName]]
        }
    }
}
set touched_nets [lsort -unique $touched_nets]
progress "[llength $hold_insts] hold buffers on [llength $touched_nets] nets"

# Class of a hold path, from its two ends
proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    if {$end_port} {
        return "output ports"
    }
    set end_pin [get_property $end lib_pin_name]
    set end_master [get_property [$end instance] ref_name]
    set start_master [expr {$start_port ? "" : [get_property [$start instance] ref_name]}]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {[string match fakeram* $end_master]} {
        return "SRAM inputs"
    }
    if {$end_pin eq "SI"} {
        return "scan shift"
    }
    if {$end_pin eq "SE"} {
        return "scan enable"
    }
    if {$start_port} {
        return "input ports"
    }
    if {$start_clock ne "NULL" && $end_clock ne "NULL" && [get_name $start_clock] ne [get_name $end_clock]} {
        return "clock crossings"
    }
    if {[string match fakeram* $start_master]} {
        return "SRAM read data"
    }
    if {[string match ICG* $end_master]} {
        return "clock gate enables"
    }
    if {$end_pin eq "D"} {
        return "register to register"
    }
    return "other ($end_pin)"
}

# Launch clock arrival at a register start, in ps
proc launch_latency {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set clock_pin [[$pin instance] find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        set clock_pin [[$pin instance] find_pin clk]
    }
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        return ""
    }
    return [get_property $clock_pin arrival_min_rise]
}

# Clock gate that a register hangs behind, or ungated, traced through the tree
set branch_of_net [dict create]
proc clock_branch {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
    }
    if {$iterm eq "NULL"} {
        return none
    }
    set net [$iterm getNet]
    set first $net
    if {[dict exists $::branch_of_net $first]} {
        return [dict get $::branch_of_net $first]
    }
    set branch unknown
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set branch ungated
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set branch [bare [$cell getName]]
            break
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    dict set ::branch_of_net $first $branch
    return $branch
}

# Worst hold path of every endpoint: class, slack, capture and launch clock,
# hold time. A pin query renews the search and frees the paths, so the launch
# clock is looked up only once every path has been read.
proc hold_endpoints {} {
    set found [dict create]
    set starts [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set start_name [get_full_name $start]
        dict set starts $start_name $start
        set end [get_property $path endpoint]
        set crossing [expr {[clock_branch $start] ne [clock_branch $end]}]
        dict set found [get_full_name $end] [list [class_of $path] [get_property $path slack] \
            [expr {[$path target_clk_delay] * 1e12}] $start_name [expr {[$path margin] * 1e12}] $crossing]
    }
    set latencies [dict create]
    dict for {name pin} $starts {
        dict set latencies $name [launch_latency $pin]
    }
    dict for {end entry} $found {
        lassign $entry class slack capture start hold_time crossing
        dict set found $end [list $class $slack $capture [dict get $latencies $start] $hold_time $start $crossing]
    }
    return $found
}

# Time the layout as built, on the extracted wires
progress "reading $parasitics"
read_spef $parasitics
set ::clock_tree_built 1
source constraints/pnce.sdc
set_propagated_clock [all_clocks]
progress "timing hold at FF as built"
set built [hold_endpoints]
progress "[dict size $built] endpoints timed"

# Drop the nets that the removal joins from the extracted wires, so that only
# those are estimated
proc filter_spef {source target skip} {
    set skipped [dict create]
    foreach name $skip {
        dict set skipped $name 1
    }
    set handle [open $source]
    set out [open $target w]
    set indices [dict create]
    set keep 1
    set dropped 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $skipped [bare $name]]} {
            dict set indices "*$index" 1
        } elseif {[string match {\*D_NET *} $line]} {
            set net [lindex [split $line] 1]
            set keep [expr {!([dict exists $indices $net] || [dict exists $skipped [bare $net]])}]
            if {!$keep} {
                incr dropped
            }
        }
        if {$keep} {
            puts $out $line
        } elseif {$line eq "*END"} {
            set keep 1
        }
    }
    close $handle
    close $out
    return $dropped
}
set partial $work/without_hold_nets.spef
set dropped [filter_spef $parasitics $partial $touched_nets]
progress "dropped $dropped of [llength $touched_nets] joined nets from the extracted wires"
if {$dropped == 0} {
    error "no hold buffer net found in $parasitics"
}

# Remove the hold buffers by name, estimate the joined nets, keep the rest extracted
set names [lmap inst $hold_insts { $inst getName }]
if {![llength $names]} {
    error "no hold buffers to remove"
}
remove_buffers {*}$names
set left 0
foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
        incr left
    }
}
if {$left} {
    error "$left hold buffers could not be removed"
}
estimate_parasitics -placement
read_spef $partial
progress "timing hold at FF without the hold buffers"
set before [hold_endpoints]

# Time the loads that are not endpoints through themselves
set through [dict create]
dict for {buffer sinks} $buffer_sinks {
    foreach sink $sinks {
        if {![dict exists $before $sink]} {
            dict set through $sink 1
        }
    }
}
progress "[dict size $through] buffer loads are not endpoints, timing through them"
set through_entries [dict create]
foreach sink [dict keys $through] {
    set pin [get_pins -quiet $sink]
    if {$pin eq ""} {
        error "no pin $sink"
    }
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {![llength $paths]} {
        dict set through_entries $sink [list "untimed" 1e9 0 0 0 ""]
        continue
    }
    set path [lindex $paths 0]
    dict set through_entries $sink [list [class_of $path] [get_property $path slack] 0 0 0 \
        [get_full_name [get_property $path endpoint]]]
}

# Attribute each buffer to the class of its worst load
proc unit_of {pin} {
    if {[regexp {^([^./]+)\.} $pin -> unit]} {
        return $unit
    }
    return top
}
set classes [dict create]
proc class_add {class key value} {
    if {![dict exists $::classes $class $key]} {
        dict set ::classes $class $key 0
    }
    dict set ::classes $class $key [expr {[dict get $::classes $class $key] + $value}]
}
set mixed 0
set units [dict create]
dict for {buffer sinks} $buffer_sinks {
    set worst ""
    set seen {}
    foreach sink $sinks {
        if {[dict exists $before $sink]} {
            set entry [dict get $before $sink]
        } else {
            set entry [dict get $through_entries $sink]
        }
        lappend seen [lindex $entry 0]
        if {$worst eq "" || [lindex $entry 1] < [lindex [lindex $worst 1] 1]} {
            set worst [list $sink $entry]
        }
    }
    if {$worst eq ""} {
        error "hold buffer $buffer drives nothing"
    }
    if {[llength [lsort -unique $seen]] > 1} {
        incr mixed
    }
    lassign $worst sink entry
    set class [lindex $entry 0]
    lassign [dict get $buffer_facts $buffer] buffer_area buffer_leak eco
    class_add $class buffers 1
    class_add $class eco $eco
    class_add $class area $buffer_area
    class_add $class leakage $buffer_leak
    if {![dict exists $before $sink]} {
        set sink [lindex $entry 5]
    }
    dict incr units "$class|[unit_of $sink]"
}
progress "$mixed buffers serve loads of more than one class, each counted with its worst load"

# Endpoint figures of each class, before repair and as built
proc median {values} {
    if {![llength $values]} {
        return ""
    }
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
dict for {end entry} $before {
    lassign $entry class slack capture launch hold_time start crossing
    class_add $class endpoints 1
    if {![dict exists $classes $class worst] || $slack < [dict get $classes $class worst]} {
        dict set classes $class worst $slack
        dict set classes $class worst_path "$start -> $end"
    }
    if {$slack < 0} {
        class_add $class failing 1
    }
    if {$slack < $margin} {
        class_add $class repaired 1
        lappend slacks($class) $slack
        if {$launch ne ""} {
            lappend skews($class) [expr {$capture - $launch}]
        }
        class_add $class crossing $crossing
    }
}

# Slack as built of the endpoints that hold buffers serve
set buffered [dict create]
dict for {buffer sinks} $buffer_sinks {
    foreach sink $sinks {
        if {[dict exists $built $sink]} {
            dict set buffered $sink 1
        }
    }
}
dict for {end unused} $buffered {
    lassign [dict get $built $end] class slack
    lappend served($class) $slack
}
dict for {end entry} $built {
    lassign $entry class slack
    if {![dict exists $classes $class built] || $slack < [dict get $classes $class built]} {
        dict set classes $class built $slack
    }
}

proc figure {class key {format %.1f}} {
    if {![dict exists $::classes $class $key] || [dict get $::classes $class $key] eq ""} {
        return "-"
    }
    return [format $format [dict get $::classes $class $key]]
}
puts "\nHold buffers by path class (FF, worst load of each buffer; area in um2, leakage at TT in nW)"
puts "Before repair: the hold buffers removed, their joined nets estimated from placement, other nets extracted"
puts [format "%-22s %7s %5s %8s %8s %9s %7s %7s %7s %7s %6s %6s %6s %6s" Class Buffers ECO Area Leakage Endpoints \
    "Below 0" "Below $margin" Worst Median Skew Cross Built Served]
set total_buffers 0
foreach class [lsort [dict keys $classes]] {
    if {[info exists slacks($class)]} {
        dict set classes $class median [median $slacks($class)]
    }
    if {[info exists skews($class)]} {
        dict set classes $class skew [median $skews($class)]
    }
    if {[info exists served($class)]} {
        dict set classes $class served [median $served($class)]
    }
    if {[dict exists $classes $class crossing]} {
        dict set classes $class crossing [expr {100.0 * [dict get $classes $class crossing] / [dict get $classes $class repaired]}]
    }
    if {[dict exists $classes $class buffers]} {
        incr total_buffers [dict get $classes $class buffers]
    }
    puts [format "%-22s %7s %5s %8s %8s %9s %7s %7s %7s %7s %6s %6s %6s %6s" $class [figure $class buffers %d] \
        [figure $class eco %d] [figure $class area] [figure $class leakage] [figure $class endpoints %d] \
        [figure $class failing %d] [figure $class repaired %d] [figure $class worst] [figure $class median] \
        [figure $class skew] [figure $class crossing %.0f%%] [figure $class built] [figure $class served]]
}
puts "Worst and median: hold slack before repair (ps), of all endpoints and of those below the margin."
puts "Skew: median capture minus launch clock arrival of those below the margin. Cross: share of those whose"
puts "two registers hang behind different clock gates. Built: worst slack as built. Served: median slack as"
puts "built of the endpoints that hold buffers serve."
if {$total_buffers != [llength $hold_insts]} {
    error "attributed $total_buffers of [llength $hold_insts] hold buffers"
}

puts "\nWorst path of each class before repair"
foreach class [lsort [dict keys $classes]] {
    if {[dict exists $classes $class worst_path]} {
        puts [format "%-22s %7.1f  %s" $class [dict get $classes $class worst] [dict get $classes $class worst_path]]
    }
}

puts "\nHold buffers by class and unit of the load"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    lassign [split $key |] class unit
    puts [format "%-22s %-16s %6d" $class $unit $count]
}
progress "done"
