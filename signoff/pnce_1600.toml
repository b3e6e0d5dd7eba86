include = [
    "signoff/pnce_1600.limits.toml",
    "signoff/pnce.sources.toml",
    "signoff/pnce.common.toml",
    "signoff/pnce.faults.toml",
]
design = "design.json"

[vars]
build = "build/pnce"

[files]
synth = "$build/synth/pnce.v"
def = "$build/layout/results/asap7/pnce/eco/6_final.def"
gds = "$build/layout/results/asap7/pnce/eco/6_final.gds"

# hand-off views that the chip reads, committed by make views
[[rebuilt]]
committed = "views/pnce.lef"
built = "$build/handoff/pnce.lef"

[[rebuilt]]
committed = "views/pnce.sdc"
built = "$build/handoff/pnce.sdc"

[[rebuilt]]
committed = "views/pnce*.lib"
built = "$build/handoff/pnce*.lib"

# the chip planned 87.6 mW for each instance at release 1.1, so the faster
# grade may draw no more at sign-off's activity
[[goal]]
figure = "power_mw"
max = 87.6
