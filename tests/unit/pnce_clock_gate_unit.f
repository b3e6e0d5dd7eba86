rtl/pnce_clock_gate.v
tests/unit/pnce_clock_gate_unit_tb.sv
