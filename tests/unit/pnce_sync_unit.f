rtl/pnce_sync.v
tests/unit/pnce_sync_unit_tb.sv
