# Timing after placement, at the slow corner with OCV

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $libs/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $libs/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# Group the failing paths by the units at both ends
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return [regsub {\[\d+\]$} $unit {}]
    }
    return top
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $groups $key] count worst start end
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] $start $end]
}
puts "\nFailing endpoints by unit (start -> end): count, worst slack, worst path"
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    lassign $value count worst start end
    puts [format "%-36s %6d %8.1f  %s -> %s" $key $count $worst $start $end]
}
