rtl/pnce_prefix_adder.v
rtl/pnce_cascade.v
tests/unit/pnce_cascade_unit_tb.sv
