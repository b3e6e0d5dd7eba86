# Units of the layout

# Units in legend order, with their colours. A cell belongs to a unit by the
# hierarchical name that synthesis gave it.
set ::pnce_units {
    axis_in   "input stage (u_axis_in)"                      "#9a6324"
    refgen    "reference generator (u_refgen)"               "#fffac8"
    slice_0   "slice 0 (g_slice\[0\])"                       "#e6194b"
    slice_1   "slice 1 (g_slice\[1\])"                       "#3cb44b"
    slice_2   "slice 2 (g_slice\[2\])"                       "#ffe119"
    slice_3   "slice 3 (g_slice\[3\])"                       "#4363d8"
    slice_4   "slice 4 (g_slice\[4\])"                       "#f58231"
    slice_5   "slice 5 (g_slice\[5\])"                       "#b15cff"
    slice_6   "slice 6 (g_slice\[6\])"                       "#42d4f4"
    slice_7   "slice 7 (g_slice\[7\])"                       "#f032e6"
    solver    "solver (u_solver)"                            "#bfef45"
    cascade   "cascade (u_cascade)"                          "#fabed4"
    lane_0    "lane 0 (g_lane\[0\])"                         "#469990"
    lane_1    "lane 1 (g_lane\[1\])"                         "#dcbeff"
    axis_out  "output buffer (u_axis_out)"                   "#aaffc3"
    ctrl      "control (u_ctrl)"                             "#808000"
    apb       "APB registers (u_apb)"                        "#ffd8b1"
    gates     "clock gates and synchronizers"                "#ffffff"
}

# Cells that belong to no unit, drawn grey
set ::pnce_others {
    clock_tree "clock tree buffers"
    repair     "hold and repair buffers"
    rebuilt    "logic rebuilt by repair (remap)"
    ports      "port and scan buffers"
    top        "top-level logic and reset registers"
    wrapper    "SRAM wrapper logic"
    physical   "taps and row ends"
}

# Unit or class of one instance, from its name and master
proc pnce_unit {name master} {
    set name [string map {\\ {}} $name]
    if {[string match fakeram* $master]} {
        return sram
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        return fill
    }
    if {[string match TAPCELL* $master]} {
        return physical
    }
    if {[string match ICG* $master]
        || [regexp {^u_gate_(input|solver|lanes)\.} $name]
        || [regexp {^u_p?rst_sync\.} $name]
        || [regexp {\.u_sync_[a-z_]+\.} $name]} {
        return gates
    }
    if {[regexp {^g_slice\[(\d)\]\.u_slice\.} $name -> index]} {
        return slice_$index
    }
    if {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> index]} {
        return lane_$index
    }
    if {[regexp {^u_(axis_in|refgen|solver|cascade|axis_out|ctrl|apb)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_sram_\d+\.} $name]} {
        return wrapper
    }
    if {[regexp {^clk(buf|load|inv)} $name]} {
        return clock_tree
    }
    if {[regexp {^(hold|rebuffer|load_slew|split|repeater|wire|fanout|max_cap|max_length)\d+$} $name]} {
        return repair
    }
    if {[regexp {^remap\d+$} $name]} {
        return rebuilt
    }
    if {[regexp {^(input|output)\d+$} $name] || [regexp {^scan_(in|out)_\d+_buffer$} $name]} {
        return ports
    }
    if {[string first . $name] < 0} {
        return top
    }
    return unknown
}

# Port number, subarray and SRAM of the slice for an SRAM macro
proc pnce_sram_owner {name} {
    if {![regexp {u_sram_(\d+)\.} [string map {\\ {}} $name] -> port]} {
        error "SRAM $name has no port number"
    }
    return [list $port [expr {$port / 2}] [expr {$port % 2}]]
}
