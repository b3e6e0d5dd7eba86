# Layout picture by unit

source [file dirname [info script]]/units.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set folder $::env(PICTURE_DIR)
file mkdir $folder

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# Group digits by thousands
proc grouped {count} {
    regsub -all {\d(?=(\d{3})+$)} $count {&,} text
    return $text
}

# Number the units for the painter, with grey last
set index 0
foreach {unit title hue} $::pnce_units {
    dict set palette $unit $index
    incr index
}
set grey $index
set grey_hue "#707070"

# Sort every cell into its unit, and write the boxes of all but fill
set counts [dict create]
foreach {unit title hue} $::pnce_units {
    dict set counts $unit 0
}
foreach {class title} $::pnce_others {
    dict set counts $class 0
}
set srams {}
set cells [open $folder/units_cells.txt w]
foreach inst [$block getInsts] {
    set unit [pnce_unit [$inst getName] [[$inst getMaster] getName]]
    dict incr counts $unit
    if {$unit eq "sram"} {
        lappend srams $inst
        continue
    }
    if {$unit eq "fill"} {
        continue
    }
    set box [$inst getBBox]
    set colour [expr {[dict exists $palette $unit] ? [dict get $palette $unit] : $grey}]
    puts $cells "$colour [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $cells
foreach {unit title hue} $::pnce_units {
    puts [format "picture_units: %-44s %7d cells" $title [dict get $counts $unit]]
}
set grey_count 0
foreach {class title} [concat $::pnce_others {unknown "cells of no known class"}] {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "picture_units: %-44s %7d cells, grey" $title $count]
    incr grey_count $count
}
puts "picture_units: [llength $srams] SRAMs, [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}] fill and decap cells left out"

# Frame the die with room for the legend on the right
set die [$block getDieArea]
set margin 6.0
set legend_width 102.0
set left [expr {[um [$die xMin]] - $margin}]
set bottom [expr {[um [$die yMin]] - $margin}]
set right [expr {[um [$die xMax]] + $legend_width}]
set top [expr {[um [$die yMax]] + $margin}]
set resolution [expr {($right - $left) / 1600.0}]
set frame [open $folder/units_frame.txt w]
puts $frame "area $left $bottom $right $top"
puts $frame "resolution $resolution"
puts $frame "crop $left $bottom [expr {[um [$die xMax]] + $margin}] $top"
puts $frame "marked [dict get $palette gates]"
puts $frame "grey $grey"
foreach {unit title hue} $::pnce_units {
    puts $frame "colour [dict get $palette $unit] $hue"
}
puts $frame "colour $grey $grey_hue"
close $frame

# Show the SRAMs and pins only, and leave the cells to the painter
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false
save_image -area [list $left $bottom $right $top] -resolution $resolution $folder/units_plain.ppm

# Label each SRAM with its port and owner
foreach inst $srams {
    lassign [pnce_sram_owner [$inst getName]] port slice member
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    add_label -position [list $x [expr {$y + 4}]] -color black -size 8 "u_sram_$port"
    add_label -position [list $x [expr {$y - 2}]] -color black -size 8 "slice $slice"
    add_label -position [list $x [expr {$y - 8}]] -color black -size 8 "SRAM $member"
}

# Write the legend in the unit colours
set x [expr {[um [$die xMax]] + 10.0}]
set count_x [expr {$right - 3.0}]
set y [expr {$top - 8.0}]
set step [expr {($top - $bottom - 16.0) / 27}]
add_label -position [list $x $y] -anchor "left center" -color white -size 10 "Unit"
add_label -position [list $count_x $y] -anchor "right center" -color white -size 10 "Cells"
foreach {unit title hue} $::pnce_units {
    set y [expr {$y - $step}]
    add_label -position [list $x $y] -anchor "left center" -color $hue -size 10 $title
    add_label -position [list $count_x $y] -anchor "right center" -color $hue -size 10 [grouped [dict get $counts $unit]]
}
set y [expr {$y - 1.5 * $step}]
add_label -position [list $x $y] -anchor "left center" -color white -size 10 "In grey"
add_label -position [list $count_x $y] -anchor "right center" -color white -size 10 [grouped $grey_count]
foreach {class title} $::pnce_others {
    set y [expr {$y - $step}]
    set count [dict get $counts $class]
    add_label -position [list $x $y] -anchor "left center" -color "#a0a0a0" -size 10 $title
    add_label -position [list $count_x $y] -anchor "right center" -color "#a0a0a0" -size 10 [grouped $count]
}
save_image -area [list $left $bottom $right $top] -resolution $resolution $folder/units_labelled.ppm
puts "picture_units: wrote the base pictures in $folder"
