# Pin placement

source $::env(FLOW_DIR)/geometry.tcl

set geometry [pnce_geometry]
set dbu [dict get $geometry dbu]
set block [ord::get_db_block]

# Ports matching a pattern, lowest bit first
proc port_bits {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
            lappend found [list $bit $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Bits from..to of a bus, lowest first
proc bus_bits {bus from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Nearest track of a layer to a coordinate
proc on_track {layer_name coordinate} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $coordinate) < abs($best - $coordinate)} {
            set best $track
        }
    }
    return $best
}

# Put one pin on the die edge
proc put_pin {name layer_name edge position} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set pin_length [expr {round(0.3 * $dbu)}]
    set width [[$tech findLayer $layer_name] getWidth]
    set position [on_track $layer_name $position]
    switch $edge {
        north { set location [list $position [$die yMax]]; set size [list $width $pin_length] }
        south { set location [list $position [$die yMin]]; set size [list $width $pin_length] }
        west { set location [list [$die xMin] $position]; set size [list $pin_length $width] }
        east { set location [list [$die xMax] $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
        -location [lmap value $location { expr {double($value) / $dbu} }] \
        -pin_size [lmap value $size { expr {double($value) / $dbu} }]
}

# Spread pins evenly over a range of an edge, alternating between two layers
proc spread_pins {names edge range layers} {
    lassign $range start end
    set count [llength $names]
    set step [expr {double($end - $start) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        put_pin $name $layer $edge [expr {round($start + ($index + 0.5) * $step)}]
        incr index
    }
}

# Place samples above their channels and weights below them
set channels [dict get $geometry channels]
for {set k 0} {$k < 4} {incr k} {
    set range [lindex $channels $k]
    spread_pins [bus_bits s_axis_tdata [expr {64 * $k}] [expr {64 * $k + 63}]] north $range {M5 M7}
    set lanes [concat \
        [bus_bits m_axis_tdata [expr {32 * $k}] [expr {32 * $k + 31}]] \
        [bus_bits m_axis_tkeep [expr {4 * $k}] [expr {4 * $k + 3}]] \
        [bus_bits m_axis_tdata [expr {32 * ($k + 4)}] [expr {32 * ($k + 4) + 31}]] \
        [bus_bits m_axis_tkeep [expr {4 * ($k + 4)}] [expr {4 * ($k + 4) + 3}]]]
    spread_pins $lanes south $range {M5 M7}
}

# Place control, clocks, resets and test above the spine
set spine [dict get $geometry spine]
set north [concat \
    [port_bits apb_p*] \
    [list clk rst_n pclk presetn] \
    [port_bits s_axis_tvalid] [port_bits s_axis_tready] [port_bits s_axis_tlast] [port_bits s_axis_tuser*] \
    [list scan_en test_mode] [port_bits scan_in*] [port_bits scan_out*]]
spread_pins $north north $spine {M5 M7}
set south [concat [port_bits m_axis_tvalid] [port_bits m_axis_tready] [port_bits m_axis_tlast] [port_bits m_axis_tuser*]]
spread_pins $south south $spine {M5 M7}

# Find cascade slots around the corridor: M4 only between the SRAM rows, M6
# also over them, both at a pitch of 0.192 um
set west [concat \
    [port_bits casc_w_sum_valid] [port_bits casc_w_sum_tag*] [port_bits casc_w_sum_num*] \
    [port_bits casc_w_sum_den*] [port_bits casc_w_sum_anchor] \
    [port_bits casc_w_total_valid] [port_bits casc_w_total_tag*] [port_bits casc_w_total_num*] \
    [port_bits casc_w_total_den*] [port_bits casc_w_total_phase*] [port_bits casc_w_total_anchor]]
lassign [dict get $geometry corridor] corridor_bottom corridor_top
set pitch [expr {round(0.192 * $dbu)}]
set inset [expr {round(0.5 * $dbu)}]
set fit [expr {($corridor_top - $corridor_bottom - 2 * $inset) / $pitch + 1}]
set count [expr {min($fit, [llength $west])}]
set step [expr {$count > 1 ? ($corridor_top - $corridor_bottom - 2 * $inset) / ($count - 1) : 0}]
set slots {}
for {set k 0} {$k < $count} {incr k} {
    lappend slots [list [on_track M4 [expr {$corridor_bottom + $inset + $k * $step}]] M4]
}
set middle [expr {($corridor_bottom + $corridor_top) / 2}]
for {set k 0} {[llength $slots] < [llength $west]} {incr k} {
    lappend slots [list [on_track M6 [expr {$middle + ($k % 2 ? -1 : 1) * (($k / 2) * $pitch + $pitch / 2)}]] M6]
}
set slots [lsort -integer -index 0 $slots]

# Place each west pin and its east twin at the same height and layer
foreach name $west slot $slots {
    lassign $slot y layer
    put_pin $name $layer west $y
    regsub {^casc_w_sum_} $name casc_e_sum_ twin
    regsub {^casc_w_total_} $twin casc_e_total_ twin
    put_pin $twin $layer east $y
}

# Check that every pin is placed
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins left unplaced: [join $missing]"
}
