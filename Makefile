# Bareilly-DSPC block: RTL to GDS, checks and sign-off.
# build/ may be a link to a cache folder; every result is rebuilt from the committed files.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8
PYTHON ?= /usr/bin/python3

# LEVELS
# One source tree builds two levels, chosen by LEVEL. fast is release 2.0, four lanes, in the
# build root itself. lanes2 is the two-lane derivative (DSPC_LANES=2) in a folder of its own
# below it, so BUILD names the root on the command line and the level's folder from here on.
LEVEL ?= fast
BUILD_ROOT := $(BUILD)
ifeq ($(LEVEL),fast)
DESIGN_JSON = design.json
SIGNOFF_LEVEL = dspc_fast
else ifeq ($(LEVEL),lanes2)
override BUILD := $(BUILD_ROOT)/lanes2
DESIGN_JSON = designs/dspc_lanes2.json
SIGNOFF_LEVEL = dspc_lanes2
LEVEL_SETTINGS = flow/settings_lanes2.tcl
PINS_DEF = flow/pins_lanes2.def
else
$(error LEVEL is fast or lanes2, not $(LEVEL))
endif
RTL_LIST = $(DESIGN_JSON)
RTL_DEFINES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON))
export FLOW_LEVEL = $(LEVEL)

include tools/tools.mk
include tools/equiv.mk
include model/model.mk
include tb/bench.mk
include scripts/handoff.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing_report.mk
include tests/faults/faults.mk

# The bench's file list is locked, so the checker of the power clock gates and the level's
# macros join the bench build here.
$(BENCH_DIR)/dspc_tb: tb/dspc_power_gate_check.sv $(DESIGN_JSON)
$(BENCH_DIR)/dspc_tb: SIM_BUILD += tb/dspc_power_gate_check.sv $(SIM_DEFINES)

.PHONY: all ci signoff signoff-function clean
all: gds

# CI: function, the flow through global placement, equivalence and the early checks.
# Every step runs, and the last line counts them.
CI_STEPS = model-check cases-check bench signoff-function place equiv-place early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# The whole sign-off of the grade in SIGNOFF_CONFIG and the project's own checks, from a clean
# build to GDS, with the routed netlist proved equal to the RTL. The hand-off is completed
# after the run, because its reports are sign-off's. Every check runs; the target fails if
# any of them failed, and the last line counts them.
SIGNOFF_CHECKS = check-cells check-vt check-spares check-power-ratio check-scan check-reset check-timing \
                 equiv-final handoff check-handoff-sdc
SIGNOFF_FLAGS ?=                       # --record after a change that moves the figures
signoff: gds handoff-files
	@passed=0; failed=0; \
	if signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); then passed=1; else failed=1; echo "signoff: sign-off run failed"; fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$check failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
