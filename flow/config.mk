# pnce layout settings

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = pnce
export DESIGN_NICKNAME = pnce
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/pnce.sdc

# The flow unsets SDC_FILE after the first steps, and the hooks read the
# constraints again once the clock tree stands
export BLOCK_SDC = $(SDC_FILE)

# Libraries: the first threshold voltage gives the taps, ties, fill and
# clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the outline comes from the synthesized area
include $(OUTLINE_MK)
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/clock_gates.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/cascade_buffers_fix.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# Clock tree: SLVT buffers of drive 12 in the trunk and branches, LVT
# buffers at each tree's root (also the root behind every clock gate) and at
# the sink clusters, skew bounded so that the tree builder does not trade it
# for slack. Registers behind the clock gates that synthesis infers hang two
# gates deep, and with LVT buffers throughout the tree reached 383 ps
# against the 380 ps bound. The SLVT levels keep it under 340 ps, and the
# LVT roots and leaves, most of the tree's cells, keep its leakage low. The SRAM clock pins stay on their
# gates: the tree builder takes each gate into the register tree and balances
# the SRAM behind it, whereas taken off and hung back the SRAMs came 100 ps late.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_buffer BUFx12f_ASAP7_75t_L -max_skew 30
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Hold margins from the correlation of the flow's estimates with sign-off.
# Against the extracted wires of the routed layout, the global-route
# estimate of hold slack read up to 4.1 ps high at the 99th percentile of
# the endpoints within 20 ps, and the flow's extraction agrees with
# sign-off's to 0.3 ps between registers. Input ports differ more, since
# their budgets hang on a register near the clock's mean arrival, which the
# flow and sign-off each pick on their own wires: one input port met hold
# by 1 ps in the flow and missed by 0.5 ps in sign-off. SRAM inputs differ
# too: on layout r22 one met hold by 3.8 ps in the flow and missed by
# 0.2 ps in sign-off, which read its clock 1.1 ps later and its
# reconvergence credit 2 ps smaller. Global-route repair keeps 5 ps in
# hand, and the repair on the routed layout 6 ps.
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_SLACK_MARGIN = 6

# Skew over the registers and SRAMs that the routed layout is trimmed to
# before its repair, 4 ps inside the 60 ps bound. Layout r22 gave 61.0 ps.
export CLOCK_SKEW_TARGET = 56

# The same reference register sets the port budgets for setup. On layout
# r21d a cascade input met setup by 4 ps in the flow and missed by 2.1 ps in
# sign-off, so the repair on the routed layout keeps 10 ps in hand.
export ECO_SETUP_SLACK_MARGIN = 10

# SLVT logic cells go back to LVT in rounds of falling setup slack (ps),
# and each path that falls below the margin gets its cells back. On the
# first release 2.0 layout this kept the worst slack at 4.6 ps and took the
# idle leakage at SS from 2.24 to 1.46 mW, where a single round from 80 ps
# had moved only 2,680 cells.
export VT_RECOVERY_ROUNDS = 80 40 20 10
export VT_RECOVERY_MARGIN = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/fill.tcl
