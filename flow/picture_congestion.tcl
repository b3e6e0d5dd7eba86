# Layout picture of the global-route congestion

source [file dirname [info script]]/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
read_sdc $::env(LAYOUT_SDC)

set block [ord::get_db_block]
set folder $::env(PICTURE_DIR)
file mkdir $folder

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# Gcells over capacity in a congestion report: their count, the tracks of
# overflow, and their centres
proc overflow {path} {
    set gcells 0
    set tracks 0
    set centres {}
    if {![file exists $path]} {
        return [list 0 0 {}]
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> excess]} {
            incr gcells
            incr tracks $excess
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        } elseif {![string match "violation type:*" $line] && ![string match "*srcs:*" $line]
                  && [string trim $line] ne ""} {
            error "cannot read the line '$line' of $path"
        }
    }
    close $file
    if {[llength $centres] != $gcells} {
        error "$path gives $gcells overflows but [llength $centres] boxes"
    }
    return [list $gcells $tracks $centres]
}

# Route again with the layers and reserves of the flow
source [file dirname [info script]]/global_route.tcl
file delete $folder/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $folder/congestion.rpt
lassign [overflow $folder/congestion.rpt] gcells tracks centres
puts "picture_congestion: this global route leaves $tracks tracks of overflow on $gcells gcells"

# Mark the gcells over capacity, in this route and in the flow's own
lassign [overflow $::env(FLOW_CONGESTION)] flow_gcells flow_tracks flow_centres
puts "picture_congestion: the flow's router left $flow_tracks tracks of overflow on $flow_gcells gcells"
foreach centre $flow_centres {
    add_label -position $centre -color white -size 7 "\u25cb"
}
foreach centre $centres {
    add_label -position $centre -color "#00ffff" -size 7 "\u25cb"
}

# Show the heat map over the SRAMs and pins
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $folder/congestion_grid.csv

# Write the figures beside the die
set die [$block getDieArea]
set margin 6.0
set left [expr {[um [$die xMin]] - $margin}]
set bottom [expr {[um [$die yMin]] - $margin}]
set right [expr {[um [$die xMax]] + 102.0}]
set top [expr {[um [$die yMax]] + $margin}]
set x [expr {[um [$die xMax]] + 10.0}]
set y [expr {$top - 50.0}]
foreach {line hue} [list \
    "Global-route usage of each gcell" white \
    "in percent of its capacity" white \
    "" white \
    "This global route (OpenROAD)" "#00ffff" \
    "  $tracks tracks over capacity on $gcells gcells" "#00ffff" \
    "" white \
    "The flow's router, circled in white" white \
    "  $flow_tracks tracks over capacity on $flow_gcells gcells" white] {
    add_label -position [list $x $y] -anchor "left center" -color $hue -size 10 $line
    set y [expr {$y - 7.0}]
}

save_image -area [list $left $bottom $right $top] -resolution [expr {($right - $left) / 1600.0}] $::env(IMAGE)
puts "picture_congestion: wrote $::env(IMAGE)"
