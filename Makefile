# Bareilly-DSPC block: RTL to GDS, checks and sign-off.
# build/ may be a link to a cache folder; every result is rebuilt from the committed files.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8
PYTHON ?= /usr/bin/python3

# LEVELS
# One source tree builds three levels, chosen by LEVEL. fast is the 1228.8 MHz grade, four lanes,
# in the build root itself. lanes2 and lanes6 are the two- and six-lane derivatives (DSPC_LANES=2
# or 6), each in a folder of its own below it, so BUILD names the root on the command line and
# the level's folder from here on.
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
VIEWS_DIR = views/lanes2
else ifeq ($(LEVEL),lanes6)
override BUILD := $(BUILD_ROOT)/lanes6
DESIGN_JSON = designs/dspc_lanes6.json
SIGNOFF_LEVEL = dspc_lanes6
LEVEL_SETTINGS = flow/settings_lanes6.tcl
PINS_DEF = flow/pins_lanes6.def
VIEWS_DIR = views/lanes6
else
$(error LEVEL is fast, lanes2 or lanes6, not $(LEVEL))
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

# The included files come first and bring targets of their own, so the default is named.
.DEFAULT_GOAL := all
.PHONY: all ci signoff signoff-level signoff-function clean
all: gds

# LISTED MISSES OF THE PROJECT'S OWN CHECKS
# A miss of an own check or CI step stands in signoff/pending as a row LEVEL-CHECK (a key without a
# colon, so sign-off leaves it to the project), with its figure and cause. Such a step still runs
# and prints its failure; it counts as a listed miss, not a failure. A listed step that passes fails
# until its row is removed.
PENDING = signoff/pending
own_listed = grep -qE "^$(1)-$(2)[[:space:]]" $(PENDING) 2>/dev/null

# CI
# Every level runs sign-off's function checks, the bench with the clock-gate checkers, the flow
# through global placement with the early checks and the floorplan check, and the placed netlist
# proved equal to the RTL. The levels run side by side, each at CI_LEVEL_THREADS whatever THREADS
# is, so that a level's steps repeat alike, and each writes its output to ci/LEVEL.log in the
# build root. The model checks run once before them, and the netlist identity with release 2.2
# once after them, on the levels' own synthesis. Every step runs, each level's time and the
# total are printed, and the last line counts the steps.
CI_ONCE = model-check cases-check
CI_AFTER = check-release-netlists
CI_LEVELS = fast lanes2 lanes6
CI_LEVEL_THREADS ?= 5
CI_STEPS = bench signoff-function place equiv-place early check-floorplan
CI_DIR = $(BUILD_ROOT)/ci
minutes = $$(( $(1) / 60 )) min $$(( $(1) % 60 )) s

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CI_ONCE); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	for level in $(CI_LEVELS); do \
	  ( start=$$(date +%s); ok=0; bad=0; \
	    for step in $(CI_STEPS); do \
	      if $(MAKE) LEVEL=$$level THREADS=$(CI_LEVEL_THREADS) $$step; then \
	        if $(call own_listed,$$level,$$step); then bad=$$((bad + 1)); echo "ci: $$level $$step passed but is listed in $(PENDING): remove the row"; \
	        else ok=$$((ok + 1)); fi; \
	      elif $(call own_listed,$$level,$$step); then ok=$$((ok + 1)); echo "ci: $$level $$step failed, a listed miss in $(PENDING)"; \
	      else bad=$$((bad + 1)); echo "ci: $$level $$step failed"; fi; \
	    done; \
	    echo "$$ok $$bad $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$level.count \
	  ) > $(CI_DIR)/$$level.log 2>&1 & \
	done; \
	wait; \
	for level in $(CI_LEVELS); do \
	  if read ok bad seconds < $(CI_DIR)/$$level.count; then \
	    passed=$$((passed + ok)); failed=$$((failed + bad)); \
	    grep -h '^ci: ' $(CI_DIR)/$$level.log; \
	    echo "ci: $$level took $(call minutes,seconds), $$ok passed, $$bad failed, log in $(CI_DIR)/$$level.log"; \
	  else \
	    failed=$$((failed + $(words $(CI_STEPS)))); echo "ci: $$level stopped without a count, log in $(CI_DIR)/$$level.log"; \
	  fi; \
	done; \
	for step in $(CI_AFTER); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	total=$$(( $$(date +%s) - begin )); \
	echo "ci: total $(call minutes,total)"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout, each level is built to GDS and signed off with its configuration and
# the project's own checks (signoff-level). The four-lane grade (THREADS, the thread count of its
# record) and the two-lane derivative (SIGNOFF_LANES2_THREADS) run side by side, which fits the
# machine's 15 cores at about 33 GB together. The six-lane level starts once both are done,
# because the sign-off of its 80,000 or so cells can take about 30 GB alone. SIGNOFF_FLAGS
# (--record) applies to all three. The target fails unless every level passes: the verdict
# SIGNOFF PASS, or SIGNOFF OPEN on rows of signoff/pending alone, and every own check. Each
# level's time and peak memory go to signoff-usage.txt in its build folder and are printed last.
SIGNOFF_LANES2_THREADS ?= 6
SIGNOFF_LANES6_THREADS ?= 8
signoff_level_folder = $(BUILD_ROOT)$(if $(filter-out fast,$(1)),/$(1))
signoff_measured = $(PYTHON) scripts/run_measured.py --label $(1) --out $(call signoff_level_folder,$(1))/signoff-usage.txt -- \
                   $(MAKE) LEVEL=$(1) THREADS=$(2) signoff-level

signoff:
	@mkdir -p $(BUILD_ROOT)/lanes2 $(BUILD_ROOT)/lanes6
	@rm -f $(foreach level,fast lanes2 lanes6,$(call signoff_level_folder,$(level))/signoff-usage.txt)
	@$(call signoff_measured,lanes2,$(SIGNOFF_LANES2_THREADS)) > $(BUILD_ROOT)/lanes2/signoff.log 2>&1 & \
	lanes2=$$!; \
	$(call signoff_measured,fast,$(THREADS)); \
	fast=$$?; \
	wait $$lanes2; \
	lanes2=$$?; \
	echo "signoff: fast and lanes2 done, lanes6 starts"; \
	$(call signoff_measured,lanes6,$(SIGNOFF_LANES6_THREADS)) 2>&1 | tee $(BUILD_ROOT)/lanes6/signoff.log; \
	lanes6=$${PIPESTATUS[0]}; \
	failed=0; \
	for level in fast lanes2 lanes6; do \
	  case $$level in fast) folder=$(BUILD_ROOT); status=$$fast;; lanes2) folder=$(BUILD_ROOT)/lanes2; status=$$lanes2;; \
	                  *) folder=$(BUILD_ROOT)/lanes6; status=$$lanes6;; esac; \
	  echo "signoff: $$level"; \
	  cat $$folder/signoff-summary.txt 2>/dev/null || { echo "$$level: no verdict"; tail -5 $$folder/signoff.log 2>/dev/null; }; \
	  grep -qE '^[a-z0-9]+: SIGNOFF (PASS|OPEN)' $$folder/signoff-summary.txt 2>/dev/null || status=1; \
	  test $$status -eq 0 || failed=$$((failed + 1)); \
	done; \
	cat $(foreach level,fast lanes2 lanes6,$(call signoff_level_folder,$(level))/signoff-usage.txt) 2>/dev/null; \
	echo "signoff: $$((3 - failed)) of 3 levels passed"; \
	test $$failed -eq 0

# The whole sign-off of one level and the project's own checks, from a clean build to GDS,
# with the routed netlist proved equal to the RTL. The hand-off is completed after the run,
# because its reports are sign-off's. Every check runs; the target fails if any of them
# failed, and the last line counts them. signoff-summary.txt keeps the verdict and the count.
# The levels of release 2.2 are also proved equal to its RTL; the six-lane level has no release.
SIGNOFF_CHECKS = check-cells check-vt check-spares check-power-ratio check-scan check-reset check-timing \
                 equiv-final handoff check-handoff-sdc $(if $(filter fast lanes2,$(LEVEL)),equiv-release)
SIGNOFF_FLAGS ?=                       # --record after a change that moves a level's figures
signoff-level: gds handoff-files
	@rm -f $(BUILD)/signoff-summary.txt
	@passed=0; failed=0; listed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(SIGNOFF_LEVEL) $(SIGNOFF_FLAGS) \
	    2>&1 | tee $(BUILD)/signoff-run.log; \
	if [ $${PIPESTATUS[0]} -eq 0 ]; then passed=1; else failed=1; echo "signoff: sign-off run failed"; fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check; then \
	    if $(call own_listed,$(LEVEL),$$check); then failed=$$((failed + 1)); echo "signoff: $$check passed but is listed in $(PENDING): remove the row"; \
	    else passed=$$((passed + 1)); fi; \
	  elif $(call own_listed,$(LEVEL),$$check); then listed=$$((listed + 1)); echo "signoff: $$check failed, a listed miss in $(PENDING)"; \
	  else failed=$$((failed + 1)); echo "signoff: $$check failed"; fi; \
	done; \
	verdict=$$(grep '^SIGNOFF ' $(BUILD)/signoff-run.log | tail -1); \
	{ echo "$(LEVEL): $${verdict:-no sign-off verdict}"; \
	  echo "$(LEVEL): $$passed passed, $$failed failed, $$listed listed misses"; } > $(BUILD)/signoff-summary.txt; \
	echo "signoff: $$passed passed, $$failed failed, $$listed listed misses"; \
	test $$failed -eq 0

# NETLISTS OF RELEASE 2.2
# The head's RTL must synthesize to release 2.2's netlists at both of its levels, bit for bit.
# Release 2.2's RTL is that of b07bc1f, which its release commit lays out and signs off.
# release-netlist-record synthesizes the RTL commit's own tree, taken with git archive, in a
# scratch folder with the flow of that commit, and writes the sums to RELEASE_NETLISTS.
# check-release-netlists synthesizes each level at head (or takes the level's synthesis if it is
# up to date) and fails on any sum that differs from the record's, or on a level that it lacks.
RELEASE_COMMIT         = b07bc1f
RELEASE_NETLIST_LEVELS = fast lanes2
RELEASE_NETLISTS       = tests/cases/release-2.2-netlists.sha256
RELEASE_SCRATCH        = $(abspath $(BUILD_ROOT))/release-2.2
level_folder = case $$level in fast) folder=$(1);; *) folder=$(1)/$$level;; esac

.PHONY: release-netlist-record check-release-netlists
release-netlist-record:
	@rm -rf $(RELEASE_SCRATCH) && mkdir -p $(RELEASE_SCRATCH)/source
	@git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SCRATCH)/source \
	    || { echo "release-netlist-record: $(RELEASE_COMMIT) is not in this clone's history"; exit 1; }
	@{ echo "# sha256 of release 2.2's synthesized netlists by level. Written by make release-netlist-record,"; \
	   echo "# which synthesizes the tree of $(RELEASE_COMMIT) with its own flow in a scratch folder; do not edit."; \
	 } > $(RELEASE_SCRATCH)/record; \
	for level in $(RELEASE_NETLIST_LEVELS); do \
	  $(MAKE) --no-print-directory -C $(RELEASE_SCRATCH)/source BUILD=$(RELEASE_SCRATCH)/build LEVEL=$$level \
	      THREADS=$(THREADS) synth > $(RELEASE_SCRATCH)/$$level.log 2>&1 \
	      || { tail -5 $(RELEASE_SCRATCH)/$$level.log; echo "release-netlist-record: $$level did not synthesize"; exit 1; }; \
	  $(call level_folder,$(RELEASE_SCRATCH)/build); \
	  sum=$$(sha256sum < $$folder/synth/$(TOP).v | cut -d ' ' -f 1); \
	  echo "release-netlist-record: $$level $$sum"; \
	  echo "$$sum  $$level" >> $(RELEASE_SCRATCH)/record; \
	done
	cp $(RELEASE_SCRATCH)/record $(RELEASE_NETLISTS)

check-release-netlists:
	@test -f $(RELEASE_NETLISTS) || { echo "check-release-netlists: no record $(RELEASE_NETLISTS)"; exit 1; }
	@status=0; \
	for level in $(RELEASE_NETLIST_LEVELS); do \
	  recorded=$$(awk -v level=$$level '$$2 == level { print $$1 }' $(RELEASE_NETLISTS)); \
	  if [ $$(echo "$$recorded" | wc -w) -ne 1 ]; then \
	    echo "check-release-netlists: $$level: no single sum in $(RELEASE_NETLISTS)"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory BUILD=$(BUILD_ROOT) LEVEL=$$level synth \
	      || { echo "check-release-netlists: $$level did not synthesize"; status=1; continue; }; \
	  $(call level_folder,$(BUILD_ROOT)); \
	  sum=$$(sha256sum < $$folder/synth/$(TOP).v | cut -d ' ' -f 1); \
	  if [ "$$sum" = "$$recorded" ]; then \
	    echo "check-release-netlists: $$level $$sum, equal to release 2.2's"; \
	  else \
	    echo "check-release-netlists: $$level $$sum differs from release 2.2's $$recorded"; status=1; \
	  fi; \
	done; \
	exit $$status

# every level: the derivatives' folders lie in the build root
clean:
	rm -rf $(BUILD_ROOT)/*
