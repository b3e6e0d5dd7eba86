# Idle standard-cell power at one corner
#
# Each net's toggle density and duty from the simulation go on its driver pin,
# or on its input port, because the activity file of a flat netlist names only
# nets. The SRAMs' power is left out of both windows, and leakage is in both.

# Judge the ratio at the specification's corner only
set ratio_limit 15.0
set judged_corner SS

set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
suppress_message STA 1212

# Read the corner's cells, the SRAM's typical view and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_def $::env(LAYOUT_DEF)
set ::env(SIGNOFF_MODE) func
source $::env(BLOCK_SDC)
read_spef $::env(PARASITICS)
set_cmd_units -time ns
puts [format "idle_power: %s, clk period %.3f ns" $corner [get_property [get_clocks clk] period]]

# Put one window's activity on the drivers; every net of the table must exist
proc annotate {table} {
    set file [open $table]
    gets $file header
    set nets 0
    set missing {}
    while {[gets $file line] >= 0} {
        lassign $line name density duty
        set net [get_nets -quiet [list $name]]
        if {$net eq ""} {
            lappend missing $name
            continue
        }
        incr nets
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers]} {
            set_power_activity -pins $drivers -density $density -duty $duty
        } else {
            set ports [get_ports -quiet [list $name]]
            if {[llength $ports]} {
                set_power_activity -input_ports $ports -density $density -duty $duty
            }
        }
    }
    close $file
    if {[llength $missing]} {
        puts "idle_power: $::corner FAIL, [llength $missing] nets of $table are not in the layout, such as [lindex $missing 0]"
        exit 1
    }
    puts "$table: $header, $nets nets annotated"
}

# Standard-cell power of one window in mW, the total less the macros and
# pads, split by kind and by the timer's groups
proc cell_power {window} {
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        puts "idle_power: $::corner FAIL, the timer's power groups could not be read"
        exit 1
    }
    set milliwatts [lmap value $groups {expr {1e3 * $value}}]
    lassign $milliwatts internal switching leakage total
    set sequential [lindex $milliwatts 7]
    set combinational [lindex $milliwatts 11]
    set clock [lindex $milliwatts 15]
    lassign [lrange $milliwatts 16 19] macro_internal macro_switching macro_leakage macro_total
    lassign [lrange $milliwatts 20 23] pad_internal pad_switching pad_leakage pad_total
    set cells [expr {$total - $macro_total - $pad_total}]
    puts [format "idle_power: %s %s window, standard cells %.3f mW: internal %.3f, switching %.3f, leakage %.3f;\
        clock network %.3f, registers %.3f, other logic %.3f; SRAM model %.3f mW" \
        $::corner $window $cells [expr {$internal - $macro_internal - $pad_internal}] \
        [expr {$switching - $macro_switching - $pad_switching}] [expr {$leakage - $macro_leakage - $pad_leakage}] \
        $clock $sequential $combinational $macro_total]
    return $cells
}

# Report both windows
annotate $::env(LOAD_ACTIVITY)
report_activity_annotation
report_power
set load [cell_power load]
annotate $::env(IDLE_ACTIVITY)
report_activity_annotation
report_power
set idle [cell_power idle]

# Compare the windows, and judge the ratio at SS alone
if {$load <= 0.0} {
    puts "idle_power: $corner FAIL, no standard-cell power under load"
    exit 1
}
set ratio [expr {100.0 * $idle / $load}]
puts [format "idle_power: %s idle %.3f mW, load %.3f mW, ratio %.2f%%" $corner $idle $load $ratio]
if {$corner ne $judged_corner} {
    exit 0
}
puts [format "idle_power: judged at %s, %.2f%% against at most %.0f%%" $corner $ratio $ratio_limit]
if {$ratio <= $ratio_limit} {
    puts "idle power: pass"
    puts "1 passed, 0 failed"
} else {
    puts "idle power: FAIL"
    puts "0 passed, 1 failed"
    exit 1
}
