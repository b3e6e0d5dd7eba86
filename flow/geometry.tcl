# Floorplan geometry

# Columns of the SRAM floorplan, from the core box:
#   p0 ch0 p1 | p2 ch1 p3 | spine | p4 ch2 p5 | p6 ch3 p7
# Pairs face their pins into a channel, neighbouring pairs stand back to back,
# and the spine lies between pairs 1 and 2. The free width is shared equally
# by the four channels and the spine, on the site grid.
proc pnce_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster fakeram_256x128]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    set macro_width [$master getWidth]
    set macro_height [$master getHeight]
    set free [expr {[$core dx] - 8 * $macro_width}]
    set channel [expr {($free / 5 / $site_width) * $site_width}]
    set spine [expr {$free - 4 * $channel}]
    if {$channel <= 0} {
        error "the core is too narrow for eight SRAM columns"
    }

    # Lower left x of each column, left to right
    set x [$core xMin]
    set columns {}
    foreach step [list $channel 0 $channel $spine $channel 0 $channel] {
        lappend columns $x
        set x [expr {$x + $macro_width + $step}]
    }
    lappend columns $x

    # Channels and spine as x ranges
    set channels {}
    foreach left {0 2 4 6} {
        set start [expr {[lindex $columns $left] + $macro_width}]
        lappend channels [list $start [lindex $columns [expr {$left + 1}]]]
    }
    set spine_range [list [expr {[lindex $columns 3] + $macro_width}] [lindex $columns 4]]

    # Corridor between the rows
    set south_top [expr {[$core yMin] + $macro_height}]
    set north_bottom [expr {[$core yMax] - $macro_height}]
    if {$north_bottom <= $south_top} {
        error "the core is too low for two SRAM rows"
    }

    return [dict create dbu $dbu core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        macro_width $macro_width macro_height $macro_height columns $columns \
        channels $channels spine $spine_range corridor [list $south_top $north_bottom]]
}

# Column, row and orientation of the SRAM of port p: ports 0 to 7 stand in the
# north row left to right, ports 8 to 15 in the south row. Left members of a
# pair are mirrored so that both face the channel.
proc pnce_sram_slot {port} {
    set column [expr {$port % 8}]
    set row [expr {$port < 8 ? "north" : "south"}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    return [list $column $row $orient]
}
