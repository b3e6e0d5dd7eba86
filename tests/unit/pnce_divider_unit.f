rtl/pnce_divider.v
tests/unit/pnce_divider_unit_tb.sv
