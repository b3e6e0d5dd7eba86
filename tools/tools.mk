# Tools of the pnce flow

# Programs of these tools, which no Debian package provides
TOOL_PROGRAMS := gatesyn laypnr poppy eqcheck

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Placement and routing: the flow's OpenROAD steps run in laypnr
export OPENROAD_EXE := $(shell command -v laypnr)
export PNR_TOOL := laypnr

# Equivalence of the last layout netlist to the RTL
include tools/equiv.mk

# Simulation in four states: $(call simulate,TOP,FILES) compiles and runs at once
simulate = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --top $(1) $(2)

# Gate-level netlists run without the cells' delays and timing checks
simulate_gates = $(call simulate,$(1),$(2)) -nospecify

# The same, writing the toggle counts of scope $(4) from tick $(5) on into the SAIF file $(3)
simulate_activity = $(call simulate_gates,$(1),$(2)) --activity $(3) --activity-scope $(4) --activity-from $(5)

# Take the writer's own first line off a hand-off view, so that the committed
# views name no tool
drop_tool_header = sed -i '1{/generated-by: /d}' $(1)

# Points that differ between two synthesized netlists, with registers paired
# by name: $(call netlist_points,BEFORE,AFTER,RUN_DIR,LIST) writes their names
netlist_points = python3 tools/netlist_points.py --before $(1) --after $(2) --top $(DESIGN) --run-dir $(3) --out $(4) \
    $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) --threads $(THREADS) --wall 900

# Hold repair pads nothing beyond the margin, at ends that miss it or not
export HOLD_REPAIR_ARGS := -hold_beyond 0 -hold_missed_only

# A synthesis exception that names no register (SEQ-012) leaves its registers
# to the defaults without an error, so it fails the build
check_synth_log = ! grep -e 'SEQ-012' $(1)
