rtl/pnce_prefix_adder.v
rtl/pnce_cordic.v
rtl/pnce_divider.v
rtl/pnce_multiplier.v
rtl/pnce_solver.v
rtl/pnce_cascade.v
tests/unit/pnce_solver_unit_tb.sv
