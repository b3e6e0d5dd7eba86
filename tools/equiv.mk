# Equivalence of the layout netlist to the RTL

EQUIV := $(BUILD)/equiv
EQUIV_THREADS := 8
EQUIV_WALL_S := 1200
EQUIV_CLOCKS := clk pclk
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

# The routed database when it is current, else the placed one. EQUIV_DB
# names another database, EQUIV_NETLIST a netlist to check as it is.
EQUIV_DB ?=
EQUIV_NETLIST ?=

.PHONY: equiv

equiv:
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in

# Write the netlist of the last layout stage
	@if [ -n "$(EQUIV_NETLIST)" ]; then \
	    cp $(EQUIV_NETLIST) $(EQUIV)/layout.v; \
	    echo "equiv: checking $(EQUIV_NETLIST)"; \
	else \
	    database="$(EQUIV_DB)"; \
	    if [ -z "$$database" ]; then \
	        database=$(RESULTS)/3_place.odb; \
	        if [ -f $(RESULTS)/5_route.odb ] && [ ! $(RESULTS)/5_route.odb -ot $$database ]; then \
	            database=$(RESULTS)/5_route.odb; \
	        fi; \
	    fi; \
	    if [ ! -f "$$database" ]; then echo "equiv: no layout database, run the flow first"; exit 1; fi; \
	    echo "equiv: checking $$database"; \
	    LAYOUT_DB=$$database LAYOUT_NETLIST=$(EQUIV)/layout.v $(LAYOUT_TOOL) scripts/write_netlist.tcl; \
	fi

# Write the reference from the RTL, with the SRAM as a box
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(EQUIV_THREADS) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV)/in/ref.findings \
	    -o $(EQUIV)/in/ref.v $(abspath $(RTL_FILES))

	python3 tools/equiv_job.py --top $(DESIGN) --netlist $(EQUIV)/layout.v --run-dir $(EQUIV) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) $(addprefix --lib ,$(SLOW_LIBS)) \
	    --hints $(SYNTH)/stages --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS)

# Run in the real folder: eqcheck refuses paths through a symbolic link
# and inputs in its working folder. Exit 2 is no answer and fails too.
	@cd "$$(realpath $(EQUIV))"; \
	status=0; \
	SECONDS=0; \
	eqcheck --config job.yaml 2>&1 | tee eqcheck.out || status=$$?; \
	echo "equiv: eqcheck exit $$status after $$SECONDS s"; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, only exit 0 passes"; exit 1; fi; \
	echo "equiv: PASS"

# Keep the first target of the Makefile as its default goal
.DEFAULT_GOAL :=
