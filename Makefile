# Bareilly-DSPC block: RTL to GDS, checks and sign-off.
# build/ may be a link to a cache folder; every result is rebuilt from the committed files.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8
PYTHON ?= /usr/bin/python3

include tools/tools.mk
include tools/equiv.mk
include model/model.mk
include tb/bench.mk
include scripts/handoff.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# The bench's file list is locked, so the checker of the power clock gates
# joins the bench build here.
$(BENCH_DIR)/dspc_tb: tb/dspc_power_gate_check.sv
$(BENCH_DIR)/dspc_tb: SIM_BUILD += tb/dspc_power_gate_check.sv

.PHONY: all ci signoff signoff-function clean
all: gds

# CI: function, the flow through global placement, equivalence and the early checks, and
# the patched copy of eco/ with its cases and the bench.
# Every step runs, and the last line counts them.
CI_STEPS = model-check cases-check bench signoff-function place equiv-place early check-floorplan \
           eco-source eco-cases-check eco-bench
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

# The whole sign-off and the project's own checks, from a clean build to GDS, with the
# routed netlist proved equal to the RTL. The hand-off is completed after the run, because
# its reports are sign-off's. The ECO of eco/ on that layout, with its own sign-off and
# checks (eco-signoff), runs beside them from the same base and logs to eco-signoff.log;
# with --record it runs after them, so that the two runs never write the record at once.
# Every check runs; the target fails if any of them failed, and the last line counts them.
SIGNOFF_CHECKS = check-cells check-vt check-spares check-power-ratio check-scan check-reset check-timing equiv-final \
                 handoff check-handoff-sdc
SIGNOFF_FLAGS ?=                       # --record after a change that moves the figures
ECO_SIDE = $(if $(findstring --record,$(SIGNOFF_FLAGS)),after,beside)
signoff: gds handoff-files
	@if [ $(ECO_SIDE) = beside ]; then $(MAKE) eco-signoff > $(BUILD)/eco-signoff.log 2>&1 & eco=$$!; fi; \
	passed=0; failed=0; \
	if signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); then passed=1; else failed=1; echo "signoff: sign-off run failed"; fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$check failed"; fi; \
	done; \
	if [ $(ECO_SIDE) = after ]; then $(MAKE) eco-signoff > $(BUILD)/eco-signoff.log 2>&1 & eco=$$!; fi; \
	if wait $$eco; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: eco-signoff failed"; fi; \
	grep -E '^(PASS|FAIL|SIGNOFF|eco-signoff)' $(BUILD)/eco-signoff.log; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
