# Needs the variables of tools/tools.mk and flow/flow.mk, included ahead of this file.

# SETUP TIMING REPORT
# Setup slack at SS by unit and path class, the worst paths of each class with their clocks,
# the tree's insertion delay and the hold buffers on critical paths. TIMING_REPORT_INPUT is a
# database of the tree stage or later, or a netlist such as sign-off's final.v with its SS
# parasitics in TIMING_REPORT_SPEF. The cell lists are read from the database's build folder,
# or from BUILD for a netlist. The target builds nothing, so a missing input fails here and
# never starts a stage.
TIMING_REPORT_INPUT ?= $(BUILD)/cts/$(TOP).odb
TIMING_REPORT_SPEF  ?=
TIMING_REPORT_OUT   ?= $(BUILD)/reports/timing_report.txt
TIMING_REPORT_WORK  ?= $(basename $(TIMING_REPORT_OUT))_data
TIMING_REPORT_BUILD ?= $(if $(filter %.odb,$(TIMING_REPORT_INPUT)),$(abspath $(dir $(abspath $(TIMING_REPORT_INPUT)))/..),$(BUILD))
TIMING_REPORT_PATHS ?= 10
TIMING_REPORT_SLACK ?= 50
TIMING_REPORT_HOLD_PATHS ?= 10

.PHONY: timing-report
timing-report:
	@test -r $(TIMING_REPORT_INPUT) || { echo "timing-report: FAIL cannot read $(TIMING_REPORT_INPUT)"; exit 1; }
	@test -d $(TIMING_REPORT_BUILD)/cells || { echo "timing-report: FAIL no cell lists in $(TIMING_REPORT_BUILD)/cells"; exit 1; }
	@rm -rf $(TIMING_REPORT_WORK) && mkdir -p $(TIMING_REPORT_WORK)
	@start=$$(date +%s); \
	$(FLOW_ENV) BUILD_DIR=$(TIMING_REPORT_BUILD) CELL_DIR=$(TIMING_REPORT_BUILD)/cells \
	    TIMING_REPORT_INPUT=$(TIMING_REPORT_INPUT) TIMING_REPORT_SPEF=$(TIMING_REPORT_SPEF) \
	    TIMING_REPORT_WORK=$(TIMING_REPORT_WORK) TIMING_REPORT_HOLD_PATHS=$(TIMING_REPORT_HOLD_PATHS) \
	    $(PNR_RUN) scripts/timing_report.tcl > $(TIMING_REPORT_WORK)/log.txt 2>&1 \
	    || { tail -5 $(TIMING_REPORT_WORK)/log.txt; echo "timing-report: FAIL the timing session stopped"; exit 1; }; \
	echo "timing-report: timing session $$(( $$(date +%s) - start )) s"
	$(PYTHON) scripts/timing_report.py $(TIMING_REPORT_WORK) --out $(TIMING_REPORT_OUT) \
	    --paths $(TIMING_REPORT_PATHS) --slack $(TIMING_REPORT_SLACK)
