# SRAM clock gates

# The tree builder puts a buffer behind each SRAM gate, so the SRAM gets the
# gate and that buffer on top of the register latency, and at FF it is clocked
# about 25 ps after the registers that write it. Its 50 ps hold then took
# three to four buffers a pin. The buffer is taken out and the gate, a slow
# RVT cell of drive 2, becomes an LVT cell of drive 4 that drives the macro
# pin itself. The SRAM inputs keep over 70 ps of setup at SS for what this
# costs them, and the read paths gain it.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set buffers {}
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set buffer [net_driver [[$inst findITerm clk] getNet]]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "the clock of [$inst getName] comes from no buffer"
    }
    set gate [net_driver [[$buffer findITerm A] getNet]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "the clock buffer of [$inst getName] is fed by no clock gate"
    }
    if {[llength [[[$buffer findITerm A] getNet] getITerms]] != 2} {
        error "the clock gate of [$inst getName] drives more than its buffer"
    }
    lappend buffers [$buffer getName]
    lappend gates $gate
}
if {[llength $buffers] != 16} {
    error "found [llength $buffers] SRAM clock buffers, not 16"
}

# Remove the buffers by name and check that each went
remove_buffers {*}$buffers
foreach name $buffers {
    if {[$block findInst $name] ne "NULL"} {
        error "SRAM clock buffer $name was not removed"
    }
}

# Let the wider gate be legalized beside its macro
foreach gate $gates {
    $gate setPlacementStatus PLACED
    $gate swapMaster $gate_master
}
puts "sram_clock_gates: [llength $buffers] buffers removed, gates now [$gate_master getName]"

# Clock each SRAM one tree level earlier. The gate's clock input moves from
# the leaf buffer beside it to the net that feeds that leaf, so the SRAM gets
# one leaf buffer less than the registers that write it. Its 50 ps hold then
# needs little or no added delay, and the write paths pay for it out of their
# setup surplus at SS. The specification's clocking section gives the slack
# of both.
set moved 0
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set leaf [net_driver [$clock_pin getNet]]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "the clock gate [$gate getName] is fed by no clock buffer"
    }
    set upper [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr moved
}
puts "sram_clock_gates: $moved gates moved one tree level up"
