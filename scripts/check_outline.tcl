# Utilization and outline of the final layout
#
# The outline was sized at RTL freeze for 62%: the synthesized cells with
# their scan flops, the taps and the SRAMs over the core. The floorplan's
# database has just those, before any cell of the clock tree or the repairs,
# so the utilization is read there (FREEZE_DEF). The outline is frozen since,
# so a later synthesis may fill it less but not more than the freeze's 62%
# and one point. The final layout (LAYOUT_DEF) must keep the floorplan's die,
# which is then held to the outline target.

set utilization_target 62.0
set utilization_margin 1.0
set aspect_target 1.6
set aspect_margin_pct 2.0

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
puts "reading $::env(FREEZE_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(FREEZE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc verdict {name good} {
    if {$good} {
        incr ::passed
        puts "$name: pass"
    } else {
        incr ::failed
        puts "$name: FAIL"
    }
}

# Sum the cell and macro areas. Fillers and decaps are left out, because
# they only take up the space that the placement left free.
set cell_area 0.0
set macro_area 0.0
set cells 0
set spacers 0
set built 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(clkbuf_|hold\d)} [$inst getName]]} {
        incr built
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr spacers
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.3f x %.3f um, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "%d standard cells %.0f um2, macros %.0f um2, %d fillers and decaps left out" \
    $cells $cell_area $macro_area $spacers]
puts [format "%d clock-tree and hold cells in the floorplan" $built]
verdict "floorplan before the tree and repairs" [expr {$built == 0}]
puts [format "utilization %.2f%% in the frozen outline (at most %.0f%%, the RTL freeze's %.0f%% and %.0f point)" \
    $utilization [expr {$utilization_target + $utilization_margin}] $utilization_target $utilization_margin]
verdict utilization [expr {$utilization <= $utilization_target + $utilization_margin}]

# Check that the final layout keeps the floorplan's die
set final_die {}
set file [open $::env(LAYOUT_DEF)]
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
        set final_die [list $x0 $y0 $x1 $y1]
        break
    }
    if {[string match "COMPONENTS *" $line]} {
        break
    }
}
close $file
set floorplan_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts "final layout $::env(LAYOUT_DEF): die $final_die, floorplan die $floorplan_die"
verdict "final die as planned" [expr {[llength $final_die] == 4 && $final_die eq $floorplan_die}]

# Check the die outline
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
set deviation [expr {100.0 * ($aspect / $aspect_target - 1.0)}]
puts [format "die %.3f x %.3f um, aspect %.3f:1 (%+.2f%% from %.1f:1, core %.3f:1)" \
    $width $height $aspect $deviation $aspect_target [expr {double([$core dx]) / [$core dy]}]]
verdict "outline aspect" [expr {abs($deviation) <= $aspect_margin_pct}]
verdict "wider than tall" [expr {$width > $height}]

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
