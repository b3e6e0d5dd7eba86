# Threshold-voltage recovery

# Swap each SLVT logic cell whose outputs keep at least min_slack ps of
# setup slack to its LVT twin. The twins share the footprint and the pins,
# so no wire changes, and hold only gains from slower cells. Clock-tree
# cells keep their threshold, since the tree was balanced with them. At
# 625 ps a blanket swap left 1,240 endpoints failing that threshold swaps
# could not win back, so only cells with room move.
proc vt_recovery {min_slack} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set picked {}
    foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"] {
        set worst 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst >= $min_slack} {
            lappend picked [get_full_name $cell]
        }
    }

    # Swap the picked cells that drive logic, none on a clock net
    set swapped 0
    foreach name $picked {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        if {$on_clock || $twin eq "NULL"} {
            continue
        }
        if {![catch {$inst swapMaster $twin}]} {
            incr swapped
        }
    }
    puts "vt_recovery: $swapped of [llength $picked] SLVT logic cells with $min_slack ps or more swapped to LVT"
}
