# Cascade port buffers kept in place

# Fix the legalized cascade port buffers, so that later repair and
# legalization leave them beside their pins.
set block [ord::get_db_block]
set fixed 0
set farthest 0.0
foreach bterm [$block getBTerms] {
    if {![string match casc_* [$bterm getName]]} {
        continue
    }
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $inst setPlacementStatus FIRM
    set box [$bterm getBBox]
    set cell [$inst getBBox]
    set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0) \
        + abs(([$cell yMin] + [$cell yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0)}]
    set farthest [expr {max($farthest, $distance)}]
    incr fixed
}
puts [format "cascade_buffers: %d port buffers fixed, the farthest %.2f um from its pin" $fixed \
    [expr {$farthest / [$block getDefUnits]}]]
