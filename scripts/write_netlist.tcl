# Netlist of a layout

read_db $::env(LAYOUT_DB)

# Leave out taps, fillers and decaps, which have no signal pin
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}
puts "write_netlist: leaving out [llength $physical_only] cell types without signal pins"

write_verilog -remove_cells $physical_only $::env(LAYOUT_NETLIST)
puts "write_netlist: wrote $::env(LAYOUT_NETLIST)"
