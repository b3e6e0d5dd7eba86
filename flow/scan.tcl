# Scan helpers

# Output and input pins of a cell, by signal direction
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Port that clocks a register, traced back through clock gates, buffers and
# inverters
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

# Register that feeds a register's D pin through buffers and inverters, if any
proc source_register {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return $cell
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# True for the first stage of a synchroniser, whose data comes from a register
# of the other clock
proc synchroniser_first {inst} {
    set source [source_register $inst]
    if {$source eq "NULL"} {
        return 0
    }
    return [expr {[clock_root $source] ne [clock_root $inst]}]
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Buffer pin at a port: the output of the buffer after an input port, or the
# input of the buffer before an output port. One is put in beside the pin
# where the port has none yet.
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
            set buffer [$iterm getInst]
            return [expr {$input ? [$buffer findITerm Y] : [$buffer findITerm A]}]
        }
    }

    # Put a new buffer at the pin, inside the core. Its names carry no
    # brackets, because a bit index in the middle of a name breaks the
    # matching of parasitics to the netlist.
    set base [string map {[ _ ] {}} [$bterm getName]]
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "${base}_buffer"]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${base}_inner"]
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        return [$buffer findITerm Y]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
    return [$buffer findITerm A]
}
