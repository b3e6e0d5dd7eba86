# Standard-cell power in the workload's idle window against its loaded window
#
# Reads the final layout with its parasitics at the typical corner, and for
# each window the net activity table that scripts/saif_activity.py wrote from
# a simulation of the final netlist. Each net's toggle density and duty go on
# its driver pin, or on its input port. The SRAMs' power is left out of both
# figures; leakage is in both.

set ratio_limit 15.0

set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_*.lib*]] {
        read_liberty $lib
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
        puts "FAIL: [llength $missing] nets of $table are not in the layout, such as [lindex $missing 0]"
        exit 1
    }
    puts "$table: $header, $nets nets annotated"
}

# Standard-cell power of the design, in mW: the total less the macros and
# pads, from the groups that report_power prints
proc cell_power {window} {
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} {
        puts "FAIL: the timer's power groups could not be read"
        exit 1
    }
    set total [lindex $groups 3]
    set macros [lindex $groups 19]
    set pads [lindex $groups 23]
    set cells [expr {1e3 * ($total - $macros - $pads)}]
    puts [format "%s: standard cells %.3f mW, SRAMs %.3f mW" $window $cells [expr {1e3 * $macros}]]
    return $cells
}

annotate $::env(LOAD_ACTIVITY)
report_activity_annotation
report_power
set load [cell_power load]
annotate $::env(IDLE_ACTIVITY)
report_activity_annotation
report_power
set idle [cell_power idle]

if {$load <= 0.0} {
    puts "FAIL: no standard-cell power under load"
    exit 1
}
set ratio [expr {100.0 * $idle / $load}]
puts [format "idle %.3f mW against load %.3f mW: %.2f%% (at most %.0f%%)" $idle $load $ratio $ratio_limit]
if {$ratio <= $ratio_limit} {
    puts "1 passed, 0 failed"
} else {
    puts "idle power: FAIL"
    puts "0 passed, 1 failed"
    exit 1
}
