# Ports of the block netlist

# Return {direction range name} for each port declared in the module header
proc block_ports {netlist} {
    set ports {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+[A-Za-z_\\])} $line]} {
            break
        }
    }
    close $file
    if {![llength $ports]} {
        error "no ports found in $netlist"
    }
    return $ports
}
