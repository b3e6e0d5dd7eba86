# Clock skew trim on the routed layout

# The tree builder balances the gated branches only coarsely, and the SRAM
# gates sit one tree level up, so the registers and SRAMs on clk can end up
# just over the 60 ps skew bound at SS. The cells at either end are swapped
# to another threshold voltage, which keeps their footprint and pins, so no
# wire changes. The repair that follows takes up the slack that this moves.
set trim_target $::env(CLOCK_SKEW_TARGET)
set trim_block [ord::get_db_block]

# Latest rising clock edge at a pin at SS, in ps
proc trim_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "clock_trim: no clk arrival at [get_full_name $pin]"
    }
    return $late
}

# Instance that drives the net of a pin
proc trim_driver {pin} {
    set iterm [$::trim_block findITerm [get_full_name $pin]]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "clock_trim: the clock of [get_full_name $pin] has no driver"
}

# Swap an instance to the same cell in another threshold voltage
proc trim_swap {inst from to} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name]} {
        return 0
    }
    set master [[ord::get_db] findMaster [regsub "_$from\$" $name "_$to"]]
    if {$master eq "NULL"} {
        return 0
    }
    puts "clock_trim: [$inst getName] $name -> [$master getName]"
    $inst swapMaster $master
    return 1
}

# Clock pins of the registers and the SRAMs
set trim_registers {}
set trim_srams {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[$trim_block findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock]} {
        lappend trim_srams $pin
    } elseif {![string match ICG* [$master getName]]} {
        lappend trim_registers $pin
    }
}
if {[llength $trim_srams] != 16} {
    error "clock_trim: found [llength $trim_srams] SRAM clock pins, expected 16"
}

# Speed up the driver of the latest registers, or slow down the gate of the
# earliest SRAM, until the skew is within the target
for {set round 1} {$round <= 10} {incr round} {
    set late_pins {}
    set latest -1e9
    set earliest 1e9
    set early_pin {}
    foreach pin $trim_registers {
        set time [trim_arrival $pin]
        lappend late_pins [list $time $pin]
        if {$time > $latest} {
            set latest $time
        }
        if {$time < $earliest} {
            set earliest $time
            set early_pin $pin
        }
    }
    foreach pin $trim_srams {
        set time [trim_arrival $pin]
        if {$time < $earliest} {
            set earliest $time
            set early_pin $pin
        }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "clock_trim: round %d, registers and SRAMs %.1f to %.1f ps, skew %.1f ps (target %.1f)" \
        $round $earliest $latest $skew $trim_target]
    if {$skew <= $trim_target} {
        break
    }

    # Every driver within 1 ps of the latest register goes to SLVT
    set swapped 0
    set drivers {}
    foreach entry $late_pins {
        lassign $entry time pin
        if {$time >= $latest - 1.0} {
            set driver [trim_driver $pin]
            if {[lsearch -exact $drivers $driver] < 0} {
                lappend drivers $driver
            }
        }
    }
    foreach driver $drivers {
        foreach from {R L} {
            if {[trim_swap $driver $from SL]} {
                incr swapped
                break
            }
        }
    }

    # An SRAM at the early end gets its gate in RVT
    if {[lsearch -exact $trim_srams $early_pin] >= 0} {
        incr swapped [trim_swap [trim_driver $early_pin] L R]
    }
    if {$swapped == 0} {
        puts "clock_trim: no cell left to swap at either end, skew stays at [format %.1f $skew] ps"
        break
    }
}
