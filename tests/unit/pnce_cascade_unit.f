rtl/pnce_cascade.v
tests/unit/pnce_cascade_unit_tb.sv
