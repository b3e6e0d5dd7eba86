rtl/pnce_cordic.v
tests/unit/pnce_cordic_unit_tb.sv
