rtl/pnce_axis_in.v
rtl/pnce_ctrl.v
rtl/pnce_refgen.v
rtl/pnce_slice.v
rtl/pnce_accumulator.v
rtl/pnce_sram.v
rtl/pnce_clock_gate.v
tests/unit/pnce_axis_in_unit_tb.sv
