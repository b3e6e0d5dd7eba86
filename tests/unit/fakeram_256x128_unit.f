tests/unit/fakeram_256x128_unit_tb.sv
