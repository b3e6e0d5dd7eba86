# Threshold-voltage recovery

# Swap SLVT logic cells to their LVT twins where setup allows, in rounds of
# falling slack. Each round swaps every SLVT cell whose outputs keep at
# least the round's slack, then takes back the swaps on each path that fell
# below the margin, until none is left. The twins share the footprint and
# the pins, so no wire changes, and hold only gains from slower cells.
# Clock-tree cells keep their threshold, since the tree was balanced with
# them. At 625 ps a blanket swap left 1,240 endpoints failing that threshold
# swaps could not win back, and SLVT leakage is most of the idle power at SS.
proc vt_swappable {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc vt_swap_to {inst vt} {
    regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        return 0
    }
    return [expr {![catch {$inst swapMaster $twin}]}]
}

proc vt_recovery {rounds margin} {
    set block [ord::get_db_block]
    set total 0
    foreach round_slack $rounds {
        # Swap the SLVT cells with room
        set swapped [dict create]
        foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"] {
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} {
                continue
            }
            set worst 1e9
            foreach pin $outputs {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst < $round_slack} {
                continue
            }
            set name [get_full_name $cell]
            set inst [$block findInst $name]
            if {[vt_swappable $inst] && [vt_swap_to $inst L]} {
                dict set swapped $name $inst
            }
        }

        # Take back the swaps on each path below the margin
        set restored 0
        for {set pass 0} {$pass < 20} {incr pass} {
            set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin]
            set taken 0
            foreach path $paths {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[$pin is_top_level_port]} {
                        continue
                    }
                    set name [get_full_name [$pin instance]]
                    if {[dict exists $swapped $name]} {
                        vt_swap_to [dict get $swapped $name] SL
                        dict unset swapped $name
                        incr taken
                    }
                }
            }
            incr restored $taken
            if {!$taken} {
                break
            }
        }
        incr total [dict size $swapped]
        puts "vt_recovery: from $round_slack ps, [dict size $swapped] SLVT cells kept as LVT, $restored taken back"
    }
    puts "vt_recovery: $total SLVT logic cells swapped to LVT"
}
