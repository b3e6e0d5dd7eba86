# Pangolin-PNCE limits, 1.6 GHz grade
#
# The 1.475 GHz grade's limits with the compute clock at 625 ps. The port
# budgets keep their values in ps, because the paths outside the block do not
# get faster with its clock, so a layout that meets these limits meets the
# 1.475 GHz grade's timing limits too.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling, twice the planned 80,000

[limits]
ir_drop_pct = 3                # static drop on each rail

[power]
macro_mw.fakeram_256x128 = 2.5 # assumed power of each SRAM

[routing]
top_layer = "M7"               # signal and clock routing on M1 to M7
top_supply_layer = "M7"        # the chip's M8 and M9 feed the grid

# compute clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

# compute clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# APB clock
[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# samples, north edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# weights, south edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# cascade, abutted neighbors on the west and east edges
[[timing.port]]
name = "casc_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained symbol rate
[[goal]]
figure = "bench_symbol_cycles"
max = 13150

# first weight after a symbol's last beat
[[goal]]
figure = "bench_latency_cycles"
max = 400

# outline of 62% utilization at RTL freeze: core 310.500 x 194.400 um,
# die 314.820 x 198.720 um
[[goal]]
figure = "die_area_um2"
max = 62562
