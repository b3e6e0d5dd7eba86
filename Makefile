# pnce build

DESIGN := pnce
BUILD ?= $(CURDIR)/build/$(DESIGN)
# The layout repeats exactly only at a fixed thread count, so it is pinned
THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE := $(CURDIR)/constraints/pnce.sdc

# Synthesis at the slow corner, in every threshold voltage
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/pnce.v
OUTLINE_MK := $(SYNTH)/outline.mk
VT := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,$(VT), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeram_256x128.lib
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

SYNTH_ENV := DESIGN_NAME=$(DESIGN) VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(SDC_FILE) \
    SYNTH_LIB_FILES="$(SLOW_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    SC_LEF_FILES="$(CELL_LEFS)" SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl DONT_USE_CELLS="$(DONT_USE)" \
    TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_R H" TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_R L" \
    MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_R A Y" PLACE_SITE=asap7sc7p5t \
    SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES=$(SYNTH)/stages \
    SYNTH_REPORTS=$(SYNTH)/reports OUTLINE_MK=$(OUTLINE_MK) UNIT_REPORT=$(SYNTH)/reports/units.txt

synth: $(OUTLINE_MK)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)/reports
	$(SYNTH_ENV) $(SYNTHESIZE) 2>&1 | tee $(SYNTH)/synth.log
	$(call check_synth_log,$(SYNTH)/synth.log)

# Derive the outline from the synthesized area
$(OUTLINE_MK): $(SYNTH_NETLIST) flow/outline.tcl
	$(SYNTH_ENV) openroad -exit -no_init -threads $(THREADS) flow/outline.tcl 2>&1 | grep -v WARNING | tee $(SYNTH)/outline.log
	cat $(SYNTH)/reports/units.txt

# Layout in OpenROAD-flow-scripts, from the synthesized netlist
LAYOUT := $(BUILD)/layout
RESULTS := $(LAYOUT)/results/asap7/$(DESIGN)/base
REPORTS := $(LAYOUT)/reports/asap7/$(DESIGN)/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT) \
    FLOW_VARIANT=base NUM_CORES=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE_MK=$(OUTLINE_MK) \
    DONT_USE_CELLS="$(DONT_USE)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
LAYOUT_TOOL = $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)
VIEWER = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS)

# Scripts of each stage: a change reruns the flow from that stage on
FLOORPLAN_FILES := flow/config.mk flow/geometry.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
    flow/clock_gates.tcl flow/pdn.tcl flow/scan.tcl flow/scan_swap.tcl flow/floorplan_post.tcl $(SDC_FILE)
PLACE_FILES := flow/global_place_post.tcl flow/scan_stitch.tcl flow/cascade_buffers.tcl flow/cascade_buffers_fix.tcl
CTS_FILES := flow/cts_setup.tcl flow/cts_repair.tcl flow/sram_clock_gates.tcl
GRT_FILES := flow/global_route.tcl flow/hold_repair.tcl
ROUTE_FILES := flow/fill.tcl

# Write a stage's database as DEF, and time it at both corners
define stage_reports
	LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(RESULTS)/$(1).def $(LAYOUT_TOOL) flow/write_def.tcl
	LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_SDC=$(RESULTS)/$(1).sdc BLOCK_SDC=$(SDC_FILE) PARASITICS=$(2) CLOCKS=$(3) \
	    FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) flow/report_timing.tcl 2>&1 | tee $(REPORTS)/$(1)_timing.log
endef

.PHONY: synth floorplan place cts grt route gds eco flow-ci layout-picture check_floorplan clock_report clean_layout

floorplan: $(RESULTS)/2_floorplan.odb

# The floorplan's setup repair, on a netlist without wires, swaps no
# threshold voltage: at 625 ps it moved 22,880 cells to SLVT there, whose
# leakage the idle window pays, and the repairs after placement and the tree
# choose SLVT where the wires need it
FLOORPLAN_REPAIR ?= SKIP_VT_SWAP=1

$(RESULTS)/2_floorplan.odb: $(OUTLINE_MK) $(FLOORPLAN_FILES)
	rm -rf $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan $(FLOORPLAN_REPAIR)
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(LAYOUT_TOOL) flow/write_def.tcl

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	$(ORFS) do-place
	$(call stage_reports,3_place,placement,ideal)

# Clock tree and the timing repair after it
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def $(CTS_FILES)
	$(ORFS) do-cts
	$(call stage_reports,4_cts,placement,propagated)
	-LAYOUT_DEF=$@ PARASITICS=placement FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) scripts/clock_report.tcl 2>&1 \
	    | tee $(REPORTS)/4_cts_clock.log

# Global routing, judged before detailed routing starts
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.def $(GRT_FILES)
	$(ORFS) do-5_1_grt
	$(call stage_reports,5_1_grt,global_routing,propagated)

# Fill and detailed routing
route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(RESULTS)/5_1_grt.odb $(ROUTE_FILES)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_reports,5_route,extraction,propagated)

# Final database, its DEF for sign-off, and the merged GDS
gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.def
	$(ORFS) do-finish
	$(ORFS) do-gds
	-LAYOUT_DEF=$(RESULTS)/6_final.def PARASITICS=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/6_final_clock.log

# Repair of the last violations on the routed database
ECO := $(LAYOUT)/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(LAYOUT)/reports/asap7/$(DESIGN)/eco
ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))

# Hold the ECO's own route to the open items, on every call. The antenna log
# is not judged, because the kit's LEFs carry no antenna rules.
eco: $(ECO)/6_final.gds
	LAYOUT_DB=$(ECO)/6_final.odb ROUTE_DRC=$(ECO_REPORTS)/eco_route_drc.rpt PENDING=signoff/pending \
	    $(LAYOUT_TOOL) scripts/check_eco_route.tcl 2>&1 | tee $(ECO_REPORTS)/eco_route_check.log

$(ECO)/6_final.gds: $(RESULTS)/6_final.gds flow/eco.tcl flow/hold_repair.tcl flow/vt_recovery.tcl flow/clock_trim.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco BASE_RESULTS=$(RESULTS)
	$(ORFS_ECO) do-6_report do-gds
	LAYOUT_DB=$(ECO)/6_final.odb LAYOUT_SDC=$(ECO)/6_final.sdc BLOCK_SDC=$(SDC_FILE) PARASITICS=extraction \
	    CLOCKS=propagated FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) flow/report_timing.tcl 2>&1 \
	    | tee $(ECO_REPORTS)/6_final_timing.log
	-LAYOUT_DEF=$(ECO)/6_final.def PARASITICS=$(ECO)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) scripts/clock_report.tcl 2>&1 | tee $(ECO_REPORTS)/6_final_clock.log

# Clock insertion, skew and the cascade path of the latest layout
clock_report:
	LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) scripts/clock_report.tcl

# The flow as far as CI takes it: the placement held to the floorplan, and
# detailed routing left without a router violation
flow-ci: check_floorplan $(RESULTS)/5_route.def
	test -f $(REPORTS)/5_route_drc.rpt
	@if [ -s $(REPORTS)/5_route_drc.rpt ]; then echo "router violations left, see $(REPORTS)/5_route_drc.rpt"; exit 1; fi
	@echo "flow-ci: routed without a router violation"

# Small pictures of the placed and the routed layout
layout-picture: $(RESULTS)/3_place.def $(RESULTS)/6_final.gds
	DEF=$(RESULTS)/3_place.def IMAGE=$(CURDIR)/runs/pnce_placed.png $(VIEWER) flow/picture.tcl
	DEF=$(RESULTS)/6_final.def IMAGE=$(CURDIR)/runs/pnce_routed.png $(VIEWER) flow/picture.tcl

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(RESULTS)/3_place.def
	LAYOUT_DEF=$< FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(REPORTS)/check_floorplan.log

clean_layout:
	rm -rf $(LAYOUT)

# Own checks of the targets that sign-off does not measure, on the final layout
CHECKS := $(BUILD)/checks
FINAL_NETLIST ?= $(ECO)/6_final.v
FINAL_DEF ?= $(ECO)/6_final.def
STITCH_LOG ?= $(LAYOUT)/logs/asap7/$(DESIGN)/base/3_3_place_gp.log
XCHECK_RTL ?= $(RTL_FILES)
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CLOCK_GATE_MODEL := $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS))
PASS_LINE := '^[1-9][0-9]* passed, 0 failed$$'
IDLE_CHECK ?= idle-power
OWN_CHECKS := scan-sim xcheck slvt-share outline clock_report $(IDLE_CHECK) cascade-pins check-pins check-views abutment-sta

.PHONY: own-checks scan-sim xcheck slvt-share outline idle-power idle-activity idle-ratio cascade-pins check-pins pin-faults

# Run every check, even after a failure, and count the results
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "own-checks: $$check FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Shift a pattern through every scan chain of the final netlist. The LVT and
# SLVT cells are mapped onto the RVT models, the only ones that the kit has.
scan-sim:
	mkdir -p $(CHECKS)/scan
	tclsh scripts/scan_chains.tcl $(STITCH_LOG) $(CHECKS)/scan/chains.txt
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(FINAL_NETLIST) > $(CHECKS)/scan/netlist.v
	$(call simulate_gates,scan_tb,$(CHECKS)/scan/netlist.v tb/fakeram_256x128.v $(CELL_MODELS) tests/scan_tb.sv) \
	    +chains=$(CHECKS)/scan/chains.txt 2>&1 | tee $(CHECKS)/scan/scan_sim.log
	grep -q $(PASS_LINE) $(CHECKS)/scan/scan_sim.log

# Check that the RTL's control outputs are known after reset
xcheck:
	mkdir -p $(CHECKS)/xcheck
	$(call simulate,xcheck_tb,$(XCHECK_RTL) tb/fakeram_256x128.v $(CLOCK_GATE_MODEL) tests/xcheck_tb.sv) 2>&1 \
	    | tee $(CHECKS)/xcheck/xcheck.log
	grep -q $(PASS_LINE) $(CHECKS)/xcheck/xcheck.log

# SLVT cells in the final netlist
slvt-share:
	tclsh scripts/vt_share.tcl $(FINAL_NETLIST)

# Utilization at RTL freeze, with the scan flops, taps and SRAMs of the
# floorplan over its core, and the outline of the final layout
FREEZE_DEF ?= $(RESULTS)/2_floorplan.def
outline:
	FREEZE_DEF=$(FREEZE_DEF) LAYOUT_DEF=$(FINAL_DEF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS) scripts/check_outline.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING'

# Each west cascade pin against its east twin on the final layout
cascade-pins:
	LAYOUT_DEF=$(FINAL_DEF) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS) \
	    scripts/check_cascade_pins.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING'

# Outline and pins against release 1.1's abstract, which the chip places
PIN_REFERENCE := views/1.1/pnce.lef
PINS_DEF ?= $(FINAL_DEF)
check-pins:
	python3 scripts/check_pins.py $(PIN_REFERENCE) $(PINS_DEF)

# Show the pin check failing on a layout with one pin moved
pin-faults:
	bash tests/pins/run_pin_faults.sh $(PIN_REFERENCE) $(PINS_DEF) $(CHECKS)/pins

# Standard-cell power of the workload's idle window against its loaded window.
# The final netlist runs the bench's workload once for the windows' times,
# then once for each window, writing its toggle counts. The bench and the
# constraints run at IDLE_PERIOD_PS, and each period keeps its own folder.
IDLE_PERIOD_PS ?= 625
IDLE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(IDLE_PERIOD_PS) / 1000 }')
IDLE := $(CHECKS)/idle/$(IDLE_PERIOD_PS)
IDLE_CORNERS ?= SS TT FF
FINAL_SPEF ?= $(patsubst %.def,%.spef,$(FINAL_DEF))
POWER_SIM := $(IDLE)/netlist.v tb/fakeram_256x128.v $(CELL_MODELS) tb/pnce_agent.sv tb/pnce_tb.sv tests/power_tb.sv
figure = $$(sed -n 's/^FIGURE $(1) \([0-9][0-9]*\)$$/\1/p' $(IDLE)/workload.log | grep .)

idle-power:
	$(MAKE) --no-print-directory idle-activity
	$(MAKE) --no-print-directory idle-ratio

idle-activity:
	rm -rf $(IDLE)
	mkdir -p $(IDLE)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(FINAL_NETLIST) > $(IDLE)/netlist.v
	$(call simulate_gates,power_tb,$(POWER_SIM)) +test=workload +period_ns=$(IDLE_PERIOD_NS) > $(IDLE)/workload.log 2>&1
	grep -q '^BENCH PASS$$' $(IDLE)/workload.log
	grep -q ', clk $(IDLE_PERIOD_NS) ns,' $(IDLE)/workload.log
	load_start=$(call figure,load_start_ns); load_end=$(call figure,load_end_ns); \
	idle_start=$(call figure,idle_start_ns); idle_end=$(call figure,idle_end_ns); \
	echo "clk $(IDLE_PERIOD_NS) ns: load $$load_start to $$load_end ns, idle $$idle_start to $$idle_end ns"; \
	$(call simulate_activity,power_tb,$(POWER_SIM),$(IDLE)/load.saif,power_tb.bench.dut,$${load_start}000) \
	    +test=workload +period_ns=$(IDLE_PERIOD_NS) +stop_ns=$$load_end > $(IDLE)/load.log 2>&1; \
	$(call simulate_activity,power_tb,$(POWER_SIM),$(IDLE)/idle.saif,power_tb.bench.dut,$${idle_start}000) \
	    +test=workload +period_ns=$(IDLE_PERIOD_NS) +stop_ns=$$idle_end > $(IDLE)/idle.log 2>&1
	grep -q '^power_tb: stopped at' $(IDLE)/load.log
	grep -q -e '^power_tb: stopped at' -e '^BENCH PASS$$' $(IDLE)/idle.log
	python3 scripts/saif_activity.py power_tb/bench/dut $(IDLE)/load.saif $(IDLE)/load.txt
	python3 scripts/saif_activity.py power_tb/bench/dut $(IDLE)/idle.saif $(IDLE)/idle.txt

# Power of the two windows from the toggle counts that idle-activity wrote,
# one session a corner side by side, so that no corner's libraries meet
# another's. The ratio is judged at SS.
idle-ratio:
	test -s $(IDLE)/load.txt && test -s $(IDLE)/idle.txt
	rm -f $(IDLE)/idle_power*.log
	sessions=""; \
	for corner in $(IDLE_CORNERS); do \
	    echo "idle-ratio: $$corner at $(IDLE_PERIOD_PS) ps, log $(IDLE)/idle_power_$$corner.log"; \
	    CORNER=$$corner PNCE_CLK_PERIOD=$(IDLE_PERIOD_PS) LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF) \
	        BLOCK_SDC=$(SDC_FILE) FLOW_HOME=$(FLOW_HOME) LOAD_ACTIVITY=$(IDLE)/load.txt IDLE_ACTIVITY=$(IDLE)/idle.txt \
	        openroad -exit -no_init -threads 1 scripts/idle_power.tcl > $(IDLE)/idle_power_$$corner.log 2>&1 & \
	    sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do \
	    wait $$session || true; \
	done; \
	for corner in $(IDLE_CORNERS); do \
	    grep -e "^idle_power: $$corner idle [0-9]" $(IDLE)/idle_power_$$corner.log >> $(IDLE)/idle_power.log \
	        || { grep -v -e '^\[INFO' -e '^\[WARNING' $(IDLE)/idle_power_$$corner.log | tail -5; \
	             echo "idle_power: $$corner FAIL, no result" >> $(IDLE)/idle_power.log; }; \
	done; \
	grep -h -e '^idle_power: judged' -e '^idle power:' -e ' passed, ' $(IDLE)/idle_power_*.log >> $(IDLE)/idle_power.log || true; \
	cat $(IDLE)/idle_power.log
	! grep -q 'FAIL, no result' $(IDLE)/idle_power.log
	grep -q $(PASS_LINE) $(IDLE)/idle_power.log

# Continuous integration and sign-off
SIGNOFF_CONFIG := signoff/pnce_1600.toml

.PHONY: model-test unit-tests mutant-proofs bench slack-gate ci signoff check-programs

# Name every program that the build needs and this machine lacks
PROGRAMS := bash python3 tclsh patch verilator yosys sby yices-smt2 openroad signoff $(TOOL_PROGRAMS)
check-programs:
	@missing=""; \
	for program in $(PROGRAMS); do \
	    command -v $$program > /dev/null || missing="$$missing $$program"; \
	done; \
	test -d $(PLATFORM_DIR) || missing="$$missing $(PLATFORM_DIR)"; \
	if [ -n "$$missing" ]; then \
	    echo "check-programs: missing:$$missing"; \
	    echo "check-programs: install them, see tools/README.rst and README.md"; \
	    exit 1; \
	fi; \
	echo "check-programs: all $(words $(PROGRAMS)) programs and the ASAP7 platform found"

model-test:
	python3 model/test_model.py

unit-tests:
	bash tests/unit/run_unit.sh
	bash tests/unit/run_lane_unit.sh

# Prove the surviving mutants that are equivalent at their own module
mutant-proofs:
	PROVE_BUILD=$(BUILD)/mutant-proofs bash scripts/prove_mutants.sh

bench:
	bash tests/run_bench.sh

# Hold the final layout's slack at both corners, after the repair on the
# routed layout, to the open items
slack-gate: $(ECO)/6_final.gds
	python3 scripts/check_slack.py $(ECO_REPORTS)/6_final_timing.log signoff/pending

# The mutant proofs, function and mutants, the flow through detailed routing
# and the repair on the routed layout, the constraints on the placed layout,
# equivalence of the final netlist, and the slack gate. The checks of function and the layout run side by side,
# after the proofs, whose time limit leaves no room for a loaded machine.
ci: check-programs model-test unit-tests mutant-proofs
	$(MAKE) -j 2 --output-sync=line ci-function ci-layout

.PHONY: ci-function ci-layout
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function
	bash tests/run_bench.sh chain local_sum late_write one_beat enable_pause reset_ports

ci-layout:
	$(MAKE) -j1 flow-ci
	$(MAKE) -j1 check-pins pin-faults PINS_DEF=$(RESULTS)/5_route.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def
	$(MAKE) -j1 eco
	$(MAKE) -j1 equiv EQUIV_DB=$(ECO)/6_final.odb
	$(MAKE) -j1 slack-gate

# Every level from a clean build to GDS and the views, the whole sign-off,
# then the own checks. The views and the idle check's toggle counts come
# first, since sign-off's faults plant errors in them.
SIGNOFF_FLAGS ?= -j 4
signoff:
	$(MAKE) flow-ci gds eco
	$(MAKE) handoff idle-activity
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks IDLE_CHECK=idle-ratio

# Hand-off views for the chip
include flow/handoff.mk

# Figures of the integration notes, on the final layout and its views
INTEGRATION := $(BUILD)/integration
INTEGRATION_FIGURES ?= clock-corners abutment-skew view-figures scan-summary power-feeds corner-power stall-profile
POWER_CORNERS ?= SS TT FF

.PHONY: integration-figures clock-corners abutment-skew view-figures scan-summary power-feeds corner-power stall-profile

# Run every figure's target, even after a failure, and count the results
integration-figures:
	@passed=0; failed=0; \
	for target in $(INTEGRATION_FIGURES); do \
	    echo "integration-figures: $$target"; \
	    if $(MAKE) --no-print-directory $$target; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "integration-figures: $$target FAILED"; \
	    fi; \
	done; \
	echo "integration-figures: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Insertion delay of clk at SS, TT and FF on the final layout
clock-corners:
	mkdir -p $(INTEGRATION)
	LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) scripts/clock_corners.tcl > $(INTEGRATION)/clock_corners.log 2>&1 \
	    || { tail -20 $(INTEGRATION)/clock_corners.log; exit 1; }
	grep '^clock_corners:' $(INTEGRATION)/clock_corners.log

# Clock skew that two abutted instances of the SS and FF views tolerate
abutment-skew:
	mkdir -p $(INTEGRATION)
	VIEW_DIR=$(VIEW_DIR) WORK=$(INTEGRATION) FINAL_NETLIST=$(HANDOFF_NETLIST) \
	    $(LAYOUT_TOOL) scripts/abutment_skew.tcl > $(INTEGRATION)/abutment_skew.log 2>&1 \
	    || { grep -e '^abutment_skew:' -e '^Error' $(INTEGRATION)/abutment_skew.log; exit 1; }
	grep '^abutment_skew:' $(INTEGRATION)/abutment_skew.log

# Pins, blockages, power pins and clock arcs of the views
view-figures:
	python3 scripts/view_figures.py $(VIEW_DIR)

# Length and clock of each scan chain, and the shift clocks
scan-summary:
	mkdir -p $(INTEGRATION)
	LAYOUT_DEF=$(FINAL_DEF) STITCH_LOG=$(STITCH_LOG) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) scripts/scan_summary.tcl > $(INTEGRATION)/scan_summary.log 2>&1 \
	    || { tail -20 $(INTEGRATION)/scan_summary.log; exit 1; }
	grep '^scan_summary:' $(INTEGRATION)/scan_summary.log

# Feed points of the chip's M8 straps that the drop analysis assumes
power-feeds:
	mkdir -p $(INTEGRATION)
	python3 scripts/power_sources.py $(FINAL_DEF) $(INTEGRATION)/power_sources.toml

# Power of the workload's windows at each corner, one session a corner, from
# the toggle counts that idle-activity wrote
corner-power:
	test -s $(IDLE)/load.txt && test -s $(IDLE)/idle.txt
	mkdir -p $(INTEGRATION)
	for corner in $(POWER_CORNERS); do \
	    CORNER=$$corner LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF) BLOCK_SDC=$(SDC_FILE) \
	        FLOW_HOME=$(FLOW_HOME) LOAD_ACTIVITY=$(IDLE)/load.txt IDLE_ACTIVITY=$(IDLE)/idle.txt \
	        $(LAYOUT_TOOL) scripts/corner_power.tcl > $(INTEGRATION)/power_$$corner.log 2>&1 \
	        || { tail -20 $(INTEGRATION)/power_$$corner.log; exit 1; }; \
	    grep '^corner_power: ..' $(INTEGRATION)/power_$$corner.log | grep -v 'nets annotated'; \
	done

# Stall profile of s_axis_tready in the testbench's workload
stall-profile:
	STALL_BUILD=$(INTEGRATION)/stalls scripts/stall_profile.sh

# Pictures of the final layout by unit, its clock tree and the global-route congestion
PICTURES ?= $(BUILD)/pictures

.PHONY: layout-pictures unit-regions

layout-pictures: $(ECO)/6_final.gds $(RESULTS)/5_1_grt.odb
	mkdir -p $(PICTURES)
	LAYOUT_DEF=$(FINAL_DEF) PICTURE_DIR=$(PICTURES) $(VIEWER) -gui flow/picture_units.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(PICTURES)/units.log
	python3 flow/paint_units.py $(PICTURES) runs/pnce_units.png runs/pnce_units_small.png 480
	LAYOUT_DEF=$(FINAL_DEF) IMAGE=$(CURDIR)/runs/pnce_clock.png $(VIEWER) -gui flow/picture_clock.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(PICTURES)/clock.log
	LAYOUT_DEF=$(RESULTS)/5_1_grt.def LAYOUT_SDC=$(RESULTS)/5_1_grt.sdc PICTURE_DIR=$(PICTURES) FLOW_DIR=$(CURDIR)/flow DONT_USE_CELLS="$(DONT_USE)" \
	    FLOW_CONGESTION=$(REPORTS)/congestion_post_recover_power.rpt IMAGE=$(CURDIR)/runs/pnce_congestion.png \
	    $(VIEWER) -gui flow/picture_congestion.tcl 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(PICTURES)/congestion.log

# Each unit's placed region against the floorplan
unit-regions: $(ECO)/6_final.gds
	mkdir -p $(PICTURES)
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_NETLIST=$(FINAL_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(THREADS) scripts/unit_regions.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(PICTURES)/unit_regions.log

# Cells added after synthesis and hold buffers by path class, on the final layout
.PHONY: hold-classes path-report sram-slack power-split
hold-classes:
	mkdir -p $(CHECKS)/hold
	FINAL_DEF=$(FINAL_DEF) BASE_DEF=$(RESULTS)/6_final.def SYNTH_NETLIST=$(SYNTH_NETLIST) \
	    PARASITICS=$(FINAL_SPEF) WORK_DIR=$(CHECKS)/hold FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(THREADS) scripts/hold_classes.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(CHECKS)/hold/hold_classes.log

# Standard-cell power at the workload's load window, by kind of cell and by
# threshold voltage, from the idle check's toggle counts
power-split:
	test -s $(IDLE)/load.txt || { echo "power-split: run make idle-activity first"; exit 1; }
	mkdir -p $(CHECKS)/power
	LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF) BLOCK_SDC=$(SDC_FILE) FLOW_HOME=$(FLOW_HOME) \
	    LOAD_ACTIVITY=$(IDLE)/load.txt openroad -exit -no_init -threads $(THREADS) scripts/power_split.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(CHECKS)/power/power_split.log
	grep -q '^category sum .*: pass$$' $(CHECKS)/power/power_split.log

# Slack of the SRAM write and read paths, and the SRAM clocks' lead on
# their writers, on the final layout
sram-slack:
	mkdir -p $(CHECKS)/sram
	LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(FINAL_SPEF) BLOCK_SDC=$(SDC_FILE) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_TOOL) scripts/sram_slack.tcl 2>&1 | tee $(CHECKS)/sram/sram_slack.log
	grep -q '^sram_slack: done' $(CHECKS)/sram/sram_slack.log

# Worst setup paths at SS and hold paths at FF, on sign-off's extraction
SIGNOFF_SPEF_DIR ?= $(CURDIR)/build/signoff/pnce_1600/parasitics
path-report:
	mkdir -p $(CHECKS)/paths
	for corner in SS FF; do \
	    LAYOUT_DEF=$(FINAL_DEF) PARASITICS=$(SIGNOFF_SPEF_DIR)/$$corner.spef CORNER=$$corner MODE=func \
	        FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS) scripts/path_report.tcl 2>&1 \
	        | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(CHECKS)/paths/path_report_$$corner.log || exit 1; \
	done
