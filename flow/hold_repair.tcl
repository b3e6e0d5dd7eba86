# Hold repair settings

# Cells that hold repair may use: the kit's delay cells (HB1xp67 to HB4xp67)
# are freed. The flow bars every cell of drive below one (*xp*), which takes
# them in too, so hold repair strung two or three buffers where one delay
# cell serves. Placement keeps the bar, since its sizing put them at ports.
proc hold_dont_use {} {
    return [string map {{ *xp*_ASAP7* } { [A-GI-Z]*xp*_ASAP7* HA*xp*_ASAP7* }} " $::env(DONT_USE_CELLS) "]
}

# Repair setup, then hold to the margin alone. The stock repair pads ends
# that already meet hold, which later rounds cannot take back.
proc ::repair_timing_helper {args} {
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
}
