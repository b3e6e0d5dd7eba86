# Threshold-voltage recovery

# Swap every SLVT logic cell off the clock network to its LVT twin. The
# setup repair that follows returns to SLVT only the cells that the routed
# paths need. The twins share the footprint and the pins, so no wire
# changes, and hold only gains from slower cells. Clock-tree cells keep
# their threshold, since the tree was balanced with them.
proc vt_recovery {} {
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        if {$twin eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }

        # Only cells that drive logic, and none on a clock net
        set drives 0
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set drives 1
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {!$drives || $on_clock} {
            continue
        }
        if {[catch {$inst swapMaster $twin}]} {
            continue
        }
        incr swapped
    }
    puts "vt_recovery: $swapped SLVT logic cells swapped to LVT"
}
