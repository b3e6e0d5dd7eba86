# Cascade port buffers at their pins

# Move the buffer of each cascade port into the first row site beside its pin,
# and keep repair from resizing or replacing it. Timing-driven placement may
# have turned a port buffer into an inverter, a clock inverter among them,
# which serves as well. A neighbour then sees one
# buffer pin behind a short wire, as the port budget and the timing views
# assume, and the wire into the block lies behind the buffer. The detailed
# placement legalizes them later.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match casc_* $name]} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "cascade port $name reaches [llength $iterms] cell pins, not one buffer"
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        error "cascade port $name reaches [$inst getName] ([$master getName]), not a buffer or inverter"
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int(($pin_y - [$core yMin]) / $row_height)}]
    set y [expr {[$core yMin] + $row * $row_height}]
    if {[string match casc_w_* $name]} {
        set x [$core xMin]
    } else {
        set x [expr {[$core xMax] - [$master getWidth]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr moved
}
puts "cascade_buffers: $moved port buffers moved beside their pins"
