# Power of the workload's loaded and idle windows at one corner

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

# Put one window's activity on the drivers; every net of the table must exist
proc annotate {table} {
    set file [open $table]
    gets $file header
    set nets 0
    set missing 0
    while {[gets $file line] >= 0} {
        lassign $line name density duty
        set net [get_nets -quiet [list $name]]
        if {$net eq ""} {
            incr missing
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
    if {$missing} {
        puts "corner_power: FAIL, $missing nets of $table are not in the layout"
        exit 1
    }
    puts "corner_power: $table, $nets nets annotated"
}

# Report a window's standard-cell total and leakage and the SRAMs' own figure, in mW
proc window {name} {
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        puts "corner_power: FAIL, the timer's power groups could not be read"
        exit 1
    }
    set cells [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23])}]
    set leakage [expr {1e3 * ([lindex $groups 2] - [lindex $groups 18] - [lindex $groups 22])}]
    set srams [expr {1e3 * [lindex $groups 19]}]
    puts [format "corner_power: %s %s, standard cells %.2f mW of which leakage %.3f mW, SRAM model %.2f mW" \
        $::corner $name $cells $leakage $srams]
    if {$cells <= 0.0} {
        puts "corner_power: FAIL, no standard-cell power in the $name window"
        exit 1
    }
    return $cells
}

# Report both windows, with the SRAMs at the assumed 2.5 mW each under load
set sram_mw 2.5
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
annotate $::env(LOAD_ACTIVITY)
set load [window load]
annotate $::env(IDLE_ACTIVITY)
set idle [window idle]
puts [format "corner_power: %s full load %.1f mW (standard cells %.1f mW, %d SRAMs at %.1f mW assumed), idle standard cells %.2f mW" \
    $corner [expr {$load + $sram_count * $sram_mw}] $load $sram_count $sram_mw $idle]
