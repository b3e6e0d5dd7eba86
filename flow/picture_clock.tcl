# Layout picture of the clock tree

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# Branch of a clock net: the clock gate or port above it, through the
# buffers and inverters of the tree
proc clock_branch {net} {
    if {[info exists ::branch_of($net)]} {
        return $::branch_of($net)
    }
    set ::branch_of($net) other
    set branch other
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set branch [expr {[$bterm getName] eq "pclk" ? "pclk" : "ungated"}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            switch -regexp -matchvar match -- $name {
                {^u_gate_(input|solver|lanes)\.} { set branch [lindex $match 1] }
                {^u_sram_\d+\.} { set branch sram }
                {^u_axis_out\.} { set branch output }
            }
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set branch [clock_branch [$input getNet]]
                }
            }
        }
    }
    set ::branch_of($net) $branch
    return $branch
}

# Branches with their highlight groups and the colours that the viewer
# gives those groups
set branches {
    ungated "clk, ungated"                 0  "#00ff00"
    input   "clk behind the input gate"    2  "#00ffff"
    solver  "clk behind the solver gate"   3  "#ff00ff"
    lanes   "clk behind the lanes gate"    1  "#ffff00"
    sram    "clk behind the SRAM gates"    8  "#ffa500"
    output  "clk behind the output gates"  12 "#ffc0cb"
    pclk    "pclk"                         10 "#bfff00"
    other   "other clock nets"             7  "#0000ff"
}

# Highlight each clock net by branch, and the buffers and gates
foreach {branch title group hue} $branches {
    dict set nets $branch 0
    dict set sinks $branch 0
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set branch [clock_branch $net]
    dict incr nets $branch
    gui::highlight_net [$net getName] [lindex $branches [expr {[lsearch -exact $branches $branch] + 2}]]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
            dict incr sinks $branch
        }
    }
}

# Mark the buffers and gates, which are too small to see at this scale
set buffers 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set position [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[string match ICG* $master]} {
        add_label -position $position -color "#ff0000" -size 9 "\u25a0"
        incr gates
    } elseif {[regexp {^clk(buf|load|inv)} [$inst getName]]} {
        add_label -position $position -color "#ffffff" -size 5 "\u25a0"
        incr buffers
    }
}
foreach {branch title group hue} $branches {
    puts [format "picture_clock: %-30s %4d nets %6d sinks" $title [dict get $nets $branch] [dict get $sinks $branch]]
}
puts "picture_clock: $buffers clock buffers and $gates clock gates"
if {[dict get $nets ungated] == 0 || [dict get $nets pclk] == 0} {
    error "found no clock net behind the clk or pclk port"
}

# Dim everything else: cells stay, signal wires and the grid go
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Write the legend beside the die
set die [$block getDieArea]
set margin 6.0
set left [expr {[um [$die xMin]] - $margin}]
set bottom [expr {[um [$die yMin]] - $margin}]
set right [expr {[um [$die xMax]] + 102.0}]
set top [expr {[um [$die yMax]] + $margin}]
set x [expr {[um [$die xMax]] + 10.0}]
set count_x [expr {$right - 3.0}]
set y [expr {$top - 8.0}]
set step 7.0
add_label -position [list $x $y] -anchor "left center" -color white -size 10 "Clock net"
add_label -position [list $count_x $y] -anchor "right center" -color white -size 10 "Nets, sinks"
foreach {branch title group hue} $branches {
    if {$branch eq "other" && [dict get $nets other] == 0} {
        continue
    }
    set y [expr {$y - $step}]
    add_label -position [list $x $y] -anchor "left center" -color $hue -size 10 $title
    add_label -position [list $count_x $y] -anchor "right center" -color $hue -size 10 \
        "[dict get $nets $branch], [dict get $sinks $branch]"
}
set y [expr {$y - 1.5 * $step}]
add_label -position [list $x $y] -anchor "left center" -color "#ffffff" -size 10 "clock buffers"
add_label -position [list $count_x $y] -anchor "right center" -color "#ffffff" -size 10 $buffers
set y [expr {$y - $step}]
add_label -position [list $x $y] -anchor "left center" -color "#ff0000" -size 10 "clock gates"
add_label -position [list $count_x $y] -anchor "right center" -color "#ff0000" -size 10 $gates
set y [expr {$y - 1.5 * $step}]
add_label -position [list $x $y] -anchor "left center" -color "#a0a0a0" -size 10 "other cells and the SRAMs dimmed"

save_image -area [list $left $bottom $right $top] -resolution [expr {($right - $left) / 1600.0}] $::env(IMAGE)
puts "picture_clock: wrote $::env(IMAGE)"
