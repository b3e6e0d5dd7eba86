include = [
    "signoff/pnce.limits.toml",
    "signoff/pnce.sources.toml",
    "signoff/pnce.common.toml",
    "signoff/pnce_eco.faults.toml",
]
name = "pnce-eco"
design = "$eco/src/design.json"

[vars]
build = "build/pnce"
eco = "build/pnce/eco_1_1"

[files]
synth = "$eco/synth/pnce.v"
def = "$build/layout/results/asap7/pnce/eco_1_1/6_final.def"
gds = "$build/layout/results/asap7/pnce/eco_1_1/6_final.gds"

# the routed database of release 1.0
[frozen]
start = "$build/layout/results/asap7/pnce/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_cascade._1663_",
    "u_cascade._1879_",
    "u_cascade._1880_",
    "u_cascade._2052_",
    "u_solver._07407_",
    "u_solver._08407_",
    "u_solver._08408_",
    "u_solver._08409_",
    "u_solver._08410_",
    "u_solver._08411_",
    "u_solver._08412_",
    "u_solver._08413_",
    "u_solver._08414_",
    "u_solver._08415_",
    "u_solver._08416_",
    "u_solver._08417_",
    "u_solver._08418_",
    "u_solver._08419_",
    "u_solver._08420_",
    "u_solver._08421_",
    "u_solver._08422_",
    "u_solver._08423_",
    "u_solver._08424_",
    "u_solver._09529_",
    "u_solver._09530_",
]
reason = "the cells listed drove only the old next-state logic of total_valid, return_valid and restart, whose inputs now come from the new cones, so the ECO removes them; the list changes with the patch"

# Size of the ECO, from the difference of the synthesized netlists: the three
# changed registers' new cones hold 65 cells, whose outputs and 43 leaves are
# the nets whose pins change
[[goal]]
figure = "cells_added"
max = 65                       # the new cones alone, with no repair buffer

[[goal]]
figure = "cells_removed"
max = 25                       # the old cones' 25 cells; repair buffers on their leaves stay in use

[[goal]]
figure = "nets_rerouted"
max = 200                      # about 130 nets with changed pins, and their neighbours that the router moves

# hand-off views of release 1.1, committed by make eco-views
[[rebuilt]]
committed = "views/1.1/pnce.lef"
built = "$eco/handoff/pnce.lef"

[[rebuilt]]
committed = "views/1.1/pnce.sdc"
built = "$eco/handoff/pnce.sdc"

[[rebuilt]]
committed = "views/1.1/pnce*.lib"
built = "$eco/handoff/pnce*.lib"
