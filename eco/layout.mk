# Release 1.1 layout: the functional ECO on the release 1.0 database

# Synthesis of the patched RTL, with the release's script and settings
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/pnce.v
ECO_SYNTH_ENV := $(subst $(SYNTH)/,$(ECO_SYNTH)/,$(subst "$(abspath $(RTL_FILES))","$(ECO_RTL_FILES)",$(SYNTH_ENV)))

.PHONY: eco-synth eco-logic eco-layout eco-flow-ci

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json $(SDC_FILE) tools/synth.tcl
	$(if $(findstring $(ECO_SRC)/rtl/,$(ECO_SYNTH_ENV)),,$(error eco-synth: the settings do not name the patched RTL))
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)/reports
	$(ECO_SYNTH_ENV) $(SYNTHESIZE) 2>&1 | tee $(ECO_SYNTH)/synth.log

# Logic to implement: the changed registers' cones in the patched netlist. The
# simulation's list of changed points must equal the equivalence check's.
# The release netlist and database are not prerequisites, so that a newer
# source never rebuilds them here.
ECO_LOGIC := $(ECO_BUILD)/logic
ECO_CONES := $(ECO_LOGIC)/cones.txt

eco-logic: $(ECO_CONES)

$(ECO_CONES): $(ECO_SYNTH_NETLIST) eco/logic_diff.py
	test -f $(SYNTH_NETLIST) || { echo "eco-logic: no release netlist $(SYNTH_NETLIST), run make synth"; exit 1; }
	mkdir -p $(ECO_LOGIC)
	$(call netlist_points,$(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST),$(ECO_LOGIC)/points,$(ECO_LOGIC)/points.txt)
	python3 eco/logic_diff.py --lib $(SLOW_LIBS) --before $(SYNTH_NETLIST) --after $(ECO_SYNTH_NETLIST) \
	    --check $(ECO_LOGIC)/points.txt --out $@.tmp 2>&1 | tee $(ECO_LOGIC)/logic_diff.log
	mv $@.tmp $@

# The ECO on the release database, as a flow variant of its own
ECO_START := $(ECO)/6_final.odb
ECO_LAYOUT := $(LAYOUT)/results/asap7/$(DESIGN)/$(ECO_NAME)
ECO_LAYOUT_REPORTS := $(LAYOUT)/reports/asap7/$(DESIGN)/$(ECO_NAME)
ORFS_FUNCTION = $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(ECO_NAME),$(ORFS))

$(ECO_LAYOUT)/6_1_fill.odb: $(ECO_CONES) eco/eco_function.tcl
	test -f $(ECO_START) || { echo "eco-layout: no release database $(ECO_START), run make eco"; exit 1; }
	rm -rf $(ECO_LAYOUT) $(ECO_LAYOUT_REPORTS)
	$(ORFS_FUNCTION) run RUN_SCRIPT=$(CURDIR)/eco/eco_function.tcl RUN_LOG_NAME_STEM=5_4_eco_function \
	    ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES) ECO_NAME=$(ECO_NAME)
	test -f $@

# Detailed routing without a router violation, for CI
eco-flow-ci: $(ECO_LAYOUT)/6_1_fill.odb
	test -f $(ECO_LAYOUT_REPORTS)/eco_function_drc.rpt
	@if [ -s $(ECO_LAYOUT_REPORTS)/eco_function_drc.rpt ]; then \
	    echo "eco-flow-ci: router violations left, see $(ECO_LAYOUT_REPORTS)/eco_function_drc.rpt"; exit 1; fi
	@echo "eco-flow-ci: routed without a router violation"

# Final database, DEF, netlist, SPEF and GDS
eco-layout: $(ECO_LAYOUT)/6_final.gds

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_1_fill.odb
	$(ORFS_FUNCTION) do-6_report do-gds
