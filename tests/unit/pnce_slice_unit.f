rtl/pnce_slice.v
rtl/pnce_accumulator.v
rtl/pnce_sram.v
rtl/pnce_clock_gate.v
tests/unit/pnce_slice_unit_tb.sv
