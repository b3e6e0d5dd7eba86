# Cascade output budget of the layout

# Two abutted instances time the running sum and the total across both
# blocks in one cycle, and the port budgets of the constraints leave that
# sum unbounded. Repair therefore gets 120 ps less for the paths from the
# registers to the cascade outputs than the constraints give, which keeps
# the abutted paths at least 40 ps inside the period. Sign-off and the
# views keep the committed budgets.
set cascade_outputs [get_ports {casc_e_sum_* casc_w_total_*}]
set_output_delay {*}[at_mean_arrival clk] -max 360 $cascade_outputs
