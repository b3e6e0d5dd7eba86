# Block outline from the synthesized area

set utilization 0.62
set aspect 1.6

# The margin and the core height are multiples of 2.16 um, which is both a
# number of rows and of M4 tracks, so that the SRAM pins fall on tracks while
# both SRAM rows stand flush with the core edges.
set margin 2.16
set height_step 2.16

# Read the netlist, by its LEF views alone
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cell and macro areas, and count the flops that scan will swap
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[regexp {^DFF[HL]QNx} [$master getName]]} {
            incr flops
        }
    }
}
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_R]
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_area [expr {$flops * ([master_area $scan_flop] - [master_area $plain_flop])}]

# Size the core at the target utilization and aspect ratio. Taps count
# towards utilization too: one tap cell every 25 um of each row, as
# tapcell.tcl places them.
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_share [expr {double([$tap getWidth]) / $dbu / 25.0}]
set core_area [expr {($cell_area + $scan_area + $macro_area) / ($utilization - $tap_share)}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# Snap to whole rows and sites
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq $::env(PLACE_SITE)} {
            set site $candidate
        }
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {round($height / $height_step) * $height_step}]
set width [expr {round($width / $site_width) * $site_width}]

puts [format "Cells %.1f um2, scan %.1f um2 (%d flops), macros %.1f um2" $cell_area $scan_area $flops $macro_area]
puts [format "Core %.3f x %.3f um (%.0f um2), utilization %.1f%% with taps, aspect %.2f" \
    $width $height [expr {$width * $height}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height) + 100.0 * $tap_share}] [expr {$width / $height}]]

# Release 1.2 keeps the outline of release 1.1, so that it drops into
# the chip in its place: the core above is reported, the outline is fixed.
puts [format "Derived core %.3f x %.3f um; the outline stays that of release 1.1" $width $height]
set width 310.500
set height 194.400
puts [format "Utilization in the fixed core %.1f%% with taps" \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height) + 100.0 * $tap_share}]]

# Write the outline for the floorplan
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set out [open $::env(OUTLINE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out

# Count cells by unit
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> top] ? $top : "top"}]
    set unit [string map {\\ {}} $unit]
    dict incr units $unit
}
set out [open $::env(UNIT_REPORT) w]
puts $out [format "%-24s %8s" unit cells]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $out [format "%-24s %8d" $unit $count]
}
puts $out [format "%-24s %8d" total [llength [[ord::get_db_block] getInsts]]]
close $out
