include = [
    "signoff/pnce.limits.toml",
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

# release 1.2 recovers area: at most 98% of release 1.1's 16,165.8 um2
[[goal]]
figure = "cell_area_um2"
max = 15842.5

# release 1.2 draws no more than release 1.1's 87.6 mW at sign-off's activity
[[goal]]
figure = "power_mw"
max = 87.6
