rtl/pnce_sync.v
rtl/pnce_reset_sync.v
rtl/pnce_apb.v
tests/unit/pnce_apb_unit_tb.sv
