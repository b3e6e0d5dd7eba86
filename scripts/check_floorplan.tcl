# Floorplan and scan check

set project [pwd]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
source $project/flow/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# Report one check
proc verdict {name problems} {
    if {[llength $problems]} {
        incr ::failed
        puts "FAIL $name"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        if {[llength $problems] > 10} {
            puts "     and [expr {[llength $problems] - 10}] more"
        }
    } else {
        incr ::passed
        puts "PASS $name"
    }
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Check the utilization of the core, 62% within two points
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "Utilization %.1f%% of a core of %s x %s um" $utilization [um [$core dx]] [um [$core dy]]]
verdict utilization [expr {abs($utilization - 62.0) <= 2.0 ? {} : [list [format "%.1f%% is not within 60 to 64%%" $utilization]]}]

# Check the outline, 1.6:1 wider than tall
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - 1.6) <= 0.02 ? {} : [list [format "core aspect %.3f is not 1.6" $aspect]]}]

# Check the SRAM columns: port p in column p mod 8, ports 0 to 7 north,
# MY in even columns and R0 in odd ones, flush with their core edge
set problems {}
set rows [dict create north {} south {}]
foreach inst $macros {
    if {![regexp {u_sram_(\d+)[./]} [$inst getName] -> port]} {
        lappend problems "[$inst getName] has no port number"
        continue
    }
    set box [$inst getBBox]
    set row [expr {$port < 8 ? "north" : "south"}]
    dict lappend rows $row [list [$box xMin] $port $inst]
    set expected [expr {$port % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        lappend problems "port $port is [$inst getOrient], not $expected"
    }
    set edge [expr {$row eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$edge < 0 || $edge > 0.05 * $dbu} {
        lappend problems "port $port stands [um $edge] um from the $row core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        lappend problems "port $port lies outside the core"
    }
}
foreach row {north south} {
    set column 0
    foreach entry [lsort -integer -index 0 [dict get $rows $row]] {
        lassign $entry x port inst
        if {$port % 8 != $column} {
            lappend problems "port $port stands in column $column of the $row row"
        }
        incr column
    }
}
if {[llength $macros] != 16} {
    lappend problems "[llength $macros] SRAMs, not 16"
}
verdict "macro placement and orientation" $problems

# Check the keep-outs: no cell within 2 um beside or 1 um above or below an SRAM
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(1.0 * $dbu)}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            lappend problems "[$inst getName] at ([um [$cell xMin]], [um [$cell yMin]]) is inside the keep-out of [$macro getName]"
        }
    }
}
verdict "macro keep-outs" $problems

# Check the pin sides and layers
proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
proc pin_layer {bterm} {
    return [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend problems "$name is not placed"
        continue
    }
    switch -glob $name {
        m_axis_* { set side south }
        casc_w_* { set side west }
        casc_e_* { set side east }
        default { set side north }
    }
    set layers [expr {$side in {north south} ? {M5 M7} : {M4 M6}}]
    set layer [[pin_layer $bterm] getName]
    if {[pin_side $bterm] ne $side || $layer ni $layers} {
        lappend problems "$name is on the [pin_side $bterm] edge in $layer, not on the $side edge in [join $layers { or }]"
    }
}
verdict "pin sides and layers" $problems

# Check that each west cascade pin and its east twin share height and layer
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^casc_w_(sum|total)_} $name {casc_e_\1_} twin_name]} {
        continue
    }
    set twin [$block findBTerm $twin_name]
    if {$twin eq "NULL"} {
        lappend problems "$name has no twin $twin_name"
        continue
    }
    set west_box [[lindex [$bterm getBPins] 0] getBBox]
    set east_box [[lindex [$twin getBPins] 0] getBBox]
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax] || [pin_layer $bterm] ne [pin_layer $twin]} {
        lappend problems "$name and $twin_name differ in height or layer"
    }
}
verdict "matched cascade pins" $problems

# Check that every flop but the reset synchronisers' is a scan flop
set problems {}
set scan_flops [dict create]
set reset_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[string match DFFASR* $master]} {
        incr reset_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend problems "[$inst getName] ($master) is no scan flop"
    }
}
if {$reset_flops != 4} {
    lappend problems "$reset_flops flops with an asynchronous reset, not the 4 of the two reset synchronisers"
}
verdict "scan flops ([dict size $scan_flops])" $problems

# Next stop of a chain: the scan input or scan_out port that a net reaches
# through buffers
proc scan_stops {net} {
    set stops {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend stops $bterm
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                lappend stops $inst
            } elseif {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[output_iterm $inst] getNet]
                if {$out ne "NULL"} {
                    lappend waiting $out
                }
            }
        }
    }
    return $stops
}

# Trace the 16 chains from scan_in to scan_out
set problems {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set domains {}
    set last NULL
    while {1} {
        if {$net eq "NULL"} {
            lappend problems "chain $chain breaks after $length flops"
            break
        }
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            lappend problems "chain $chain forks or ends after $length flops ([llength $stops] next stops)"
            break
        }
        set stop [lindex $stops 0]
        if {[string match *dbBTerm* $stop]} {
            if {[$stop getName] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends at [$stop getName]"
            }
            break
        }
        if {![dict exists $scan_flops $stop] || [dict get $scan_flops $stop]} {
            lappend problems "chain $chain reaches [$stop getName] twice or off the scan flops"
            break
        }
        dict set scan_flops $stop 1
        incr length
        set root [clock_root $stop]
        if {$root ni $domains} {
            lappend domains $root
        }
        set last $stop
        set net [[$stop findITerm QN] getNet]
    }
    if {[llength $domains] != 1} {
        lappend problems "chain $chain has the clocks [join $domains {, }]"
    }
    if {$last ne "NULL" && [synchroniser_first $last]} {
        lappend problems "chain $chain ends on the first stage of a synchroniser, [$last getName]"
    }
    puts [format "Chain %2d: %5d flops on %s" $chain $length [join $domains {, }]]
}
dict for {inst seen} $scan_flops {
    if {!$seen} {
        lappend problems "[$inst getName] is on no chain"
    }
}
verdict "scan chains" $problems

# Check that scan_en reaches every scan enable through a tree of buffers or
# inverter pairs
set problems {}
set scan_en [[$block findBTerm scan_en] getNet]
if {[llength [$scan_en getITerms]] > 32} {
    lappend problems "scan_en drives [llength [$scan_en getITerms]] pins without buffers"
}
dict for {inst seen} $scan_flops {
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    for {set depth 0} {$net ne "NULL" && $net ne $scan_en && $depth < 32} {incr depth} {
        set driver [driver_iterm $net]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net NULL
            break
        }
        set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_en || $inverted} {
        lappend problems "[$inst getName]/SE is not driven from scan_en"
    }
}
verdict "scan enable" $problems

# Check the routing layers: settings and every shape of the layout on M1 to M7
set problems {}
set settings [open $project/flow/config.mk]
set text [read $settings]
close $settings
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![regexp -line "^export $name = (\\S+)" $text -> value] || $value ne $expected} {
        lappend problems "flow/config.mk does not set $name to $expected"
    }
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] has a wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] is routed on [$layer getName]"
            }
        }
    }
}
verdict "routing layers" $problems

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
