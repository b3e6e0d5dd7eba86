rtl/pnce_reset_sync.v
tests/unit/pnce_reset_sync_unit_tb.sv
