# Slack of the SRAM write and read paths under the early SRAM clock: setup
# at SS and hold at FF of every SRAM input pin, setup at SS of the paths that
# start at an SRAM, and the clock arrivals of the SRAMs and the registers
# that write them, on the final layout's extracted wires

source [file dirname [info script]]/../flow/libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set srams [get_cells -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 16} {
    error "found [llength $srams] SRAMs, expected 16"
}
set inputs [get_pins -of_objects $srams -filter "direction == input"]
set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] */clk]

# Worst, tenth percentile and median slack of a list of paths, in ps
proc summary {label paths} {
    if {![llength $paths]} {
        error "no timed path for $label"
    }
    set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
    set count [llength $slacks]
    puts [format "sram_slack: %-34s %5d ends  worst %7.1f  p10 %7.1f  median %7.1f ps" $label $count \
        [lindex $slacks 0] [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 2}]]]
}

set to_pins [get_pins $inputs]
summary "write, setup at SS" [find_timing_paths -to $to_pins -scenes slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
summary "write, hold at FF" [find_timing_paths -to $to_pins -scenes fast -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]
summary "read, setup at SS" [find_timing_paths -from $srams -scenes slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
summary "read, hold at FF" [find_timing_paths -from $srams -scenes fast -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1]

# Clock arrival of each SRAM against the registers that write it, at both
# corners: late against late, and as hold sees it, the SRAM's late arrival
# against the writer's early one
proc arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin] in $corner"
    }
    return [list $early $late]
}
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach corner {slow fast} {
    set leads {}
    set hold_lags {}
    foreach sram $srams {
        lassign [arrivals [$sram find_pin clk] $corner] sram_early sram_late
        foreach start [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                continue
            }
            set writer_clock [[$start instance] find_pin CLK]
            if {$writer_clock eq "NULL"} {
                continue
            }
            lassign [arrivals $writer_clock $corner] writer_early writer_late
            lappend leads [expr {$writer_late - $sram_late}]
            lappend hold_lags [expr {$sram_late - $writer_early}]
        }
    }
    if {![llength $leads]} {
        error "no register writes an SRAM"
    }
    set leads [lsort -real $leads]
    set hold_lags [lsort -real $hold_lags]
    puts [format "sram_slack: %-4s late arrivals, SRAM clock ahead of its writers by %.1f to %.1f ps, median %.1f" \
        $corner [lindex $leads 0] [lindex $leads end] [median $leads]]
    puts [format "sram_slack: %-4s as hold sees it, SRAM late clock after the writers' early clock by %.1f to %.1f ps, median %.1f" \
        $corner [lindex $hold_lags 0] [lindex $hold_lags end] [median $hold_lags]]
}
puts "sram_slack: done"
