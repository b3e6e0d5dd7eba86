# Layout picture behind the ECO's changed cells

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Frame the die
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set margin 4.0
set left [expr {double([$die xMin]) / $units - $margin}]
set bottom [expr {double([$die yMin]) / $units - $margin}]
set right [expr {double([$die xMax]) / $units + $margin}]
set top [expr {double([$die yMax]) / $units + $margin}]
set resolution [expr {($right - $left) / 1200.0}]
set frame [open $::env(PICTURE_DIR)/eco_frame.txt w]
puts $frame "area $left $bottom $right $top"
puts $frame "resolution $resolution"
close $frame

# Show cells and SRAMs without wires, so that the marks stand out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible false
save_image -area [list $left $bottom $right $top] -resolution $resolution $::env(PICTURE_DIR)/eco_plain.ppm
puts "picture_eco: wrote $::env(PICTURE_DIR)/eco_plain.ppm"
