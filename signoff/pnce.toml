include = ["signoff/pnce.limits.toml", "signoff/pnce.sources.toml"]
design = "design.json"

[files]
synth = "build/pnce/synth/pnce.v"
def = "build/pnce/layout/results/asap7/pnce/eco/6_final.def"
gds = "build/pnce/layout/results/asap7/pnce/eco/6_final.gds"

[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/pnce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnce.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# scan ports, at the 100 MHz shift clock and held in functional operation
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
modes = ["func"]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
modes = ["shift"]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
modes = ["shift"]

[[timing.port]]
name = "m_axis_*"
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
modes = ["shift"]

[[timing.port]]
name = "casc_*"
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
modes = ["shift"]

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]
