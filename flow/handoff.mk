# Hand-off views and their checks

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SOURCE ?= $(ECO)
HANDOFF_DB ?= $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_SOURCE)/6_final.v
HANDOFF_SPEF ?= $(HANDOFF_SOURCE)/6_final.spef
HANDOFF_GDS ?= $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_CORNERS ?= SS TT FF
SHIFT_CORNERS ?= SS TT FF
ABUTMENT_CORNERS ?= SS FF
VIEW_DIR ?= $(HANDOFF)
VIEWS_SDC := $(HANDOFF_WORK)/views.sdc
HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) FINAL_DB=$(HANDOFF_DB) FINAL_NETLIST=$(HANDOFF_NETLIST) \
    FINAL_SPEF=$(HANDOFF_SPEF) VIEWS_SDC=$(VIEWS_SDC) SIGNOFF_MODE=func

.PHONY: handoff check-views abutment-sta

# Write the views: Liberty at each corner in a session of its own, then the
# abstract and the constraints, and copy the layout's netlist, SPEF and GDS
handoff:
	mkdir -p $(HANDOFF_WORK)
	for file in $(HANDOFF_DB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS); do \
	    test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(SDC_FILE) > $(VIEWS_SDC)
	! grep -q 'set_driving_cell' $(VIEWS_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner LIBERTY=$(HANDOFF)/pnce_$$corner.lib $(HANDOFF_ENV) \
	        $(LAYOUT_TOOL) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/liberty_$$corner.log; exit 1; }; \
	    grep '^handoff:' $(HANDOFF_WORK)/liberty_$$corner.log; \
	done
	for corner in $(SHIFT_CORNERS); do \
	    CORNER=$$corner LIBERTY=$(HANDOFF)/pnce_shift_$$corner.lib $(HANDOFF_ENV) SIGNOFF_MODE=shift \
	        $(LAYOUT_TOOL) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_shift_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/liberty_shift_$$corner.log; exit 1; }; \
	    grep '^handoff:' $(HANDOFF_WORK)/liberty_shift_$$corner.log; \
	done
	CORNER=SS LEF=$(HANDOFF)/pnce.lef SDC=$(HANDOFF)/pnce.sdc BLOCK_SDC=$(SDC_FILE) $(HANDOFF_ENV) \
	    $(LAYOUT_TOOL) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/abstract.log
	cp $(HANDOFF_NETLIST) $(HANDOFF)/pnce.v
	cp $(HANDOFF_SPEF) $(HANDOFF)/pnce.spef
	cp $(HANDOFF_GDS) $(HANDOFF)/pnce.gds
	ls -l $(HANDOFF)

# Compare each Liberty view with the routed netlist and its SPEF at every
# port, in one session for the netlist and one for the view. The functional
# views are compared at the port budget and at a heavy point, the shift views
# at the budget.
VIEW_CASES ?= $(foreach corner,$(HANDOFF_CORNERS),func:$(corner):budget func:$(corner):heavy) \
    $(foreach corner,$(SHIFT_CORNERS),shift:$(corner):budget)
check-views:
	mkdir -p $(HANDOFF_WORK)
	test -f $(VIEWS_SDC) || { echo "check-views: run make handoff first"; exit 1; }
	@passed=0; failed=0; \
	for case in $(VIEW_CASES); do \
	    mode=$${case%%:*}; point=$${case##*:}; corner=$${case#*:}; corner=$${corner%:*}; \
	    view=$(VIEW_DIR)/pnce_$$corner.lib; \
	    test $$mode = func || view=$(VIEW_DIR)/pnce_$${mode}_$$corner.lib; \
	    log=$(HANDOFF_WORK)/views_$${mode}_$${corner}_$$point; \
	    if CORNER=$$corner POINT=$$point VIEW=block WORK=$(HANDOFF_WORK) $(HANDOFF_ENV) SIGNOFF_MODE=$$mode \
	            $(LAYOUT_TOOL) scripts/check_views.tcl > $${log}_block.log 2>&1 \
	        && CORNER=$$corner POINT=$$point VIEW=model WORK=$(HANDOFF_WORK) MODEL_LIB=$$view \
	            $(HANDOFF_ENV) SIGNOFF_MODE=$$mode $(LAYOUT_TOOL) scripts/check_views.tcl > $${log}_model.log 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	    grep -h -e '^check_views:' -e '^Corner' -e '^Group' -e '^s_axis_' -e '^m_axis_' -e '^casc_' -e '^apb_' \
	        -e '^others' -e '^Error' $${log}_block.log $${log}_model.log || true; \
	done; \
	echo "check-views: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Time two instances of the view abutted west to east, each corner in its own session
abutment-sta:
	mkdir -p $(HANDOFF_WORK)
	@passed=0; failed=0; \
	for corner in $(ABUTMENT_CORNERS); do \
	    if CORNER=$$corner WORK=$(HANDOFF_WORK) MODEL_LIB=$(VIEW_DIR)/pnce_$$corner.lib $(HANDOFF_ENV) \
	            $(LAYOUT_TOOL) scripts/abutment_sta.tcl > $(HANDOFF_WORK)/abutment_$$corner.log 2>&1; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	    grep -h -e '^abutment_sta:' -e "^$$corner, " -e '^Error' $(HANDOFF_WORK)/abutment_$$corner.log || true; \
	done; \
	echo "abutment-sta: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
