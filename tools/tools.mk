# Tools of the pnce flow

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Placement and routing: the flow's OpenROAD steps run in laypnr
export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_TOOL := laypnr
