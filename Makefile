# pnce build

DESIGN := pnce
BUILD := $(CURDIR)/build/$(DESIGN)
THREADS := 4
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

.PHONY: synth floorplan place check_floorplan clean_layout

synth: $(OUTLINE_MK)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	rm -rf $(SYNTH)
	mkdir -p $(SYNTH)/reports
	$(SYNTH_ENV) $(SYNTHESIZE) 2>&1 | tee $(SYNTH)/synth.log

# Derive the outline from the synthesized area
$(OUTLINE_MK): $(SYNTH_NETLIST) flow/outline.tcl
	$(SYNTH_ENV) openroad -exit -no_init -threads $(THREADS) flow/outline.tcl 2>&1 | grep -v WARNING | tee $(SYNTH)/outline.log
	cat $(SYNTH)/reports/units.txt

# Layout in OpenROAD-flow-scripts, from the synthesized netlist
LAYOUT := $(BUILD)/layout
RESULTS := $(LAYOUT)/results/asap7/$(DESIGN)/base
REPORTS := $(LAYOUT)/reports/asap7/$(DESIGN)/base
LAYOUT_FILES := flow/config.mk $(wildcard flow/*.tcl) $(SDC_FILE)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT) \
    FLOW_VARIANT=base NUM_CORES=$(THREADS) SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE_MK=$(OUTLINE_MK) \
    DONT_USE_CELLS="$(DONT_USE)" -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(OUTLINE_MK) $(LAYOUT_FILES)
	rm -rf $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.odb
	$(ORFS) place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/report_place.tcl 2>&1 | tee $(REPORTS)/place_timing.log
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$@ IMAGE=$(REPORTS)/3_place.png \
	    openroad -exit -no_init -threads $(THREADS) flow/picture.tcl

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(RESULTS)/3_place.def
	LAYOUT_DEF=$< FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl 2>&1 \
	    | grep -v -e '^\[INFO' -e '^\[WARNING' | tee $(REPORTS)/check_floorplan.log

clean_layout:
	rm -rf $(LAYOUT)
