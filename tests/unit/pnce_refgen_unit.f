rtl/pnce_refgen.v
tests/unit/pnce_refgen_unit_tb.sv
