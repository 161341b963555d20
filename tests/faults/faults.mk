# CLOCK-GATE CHECKER FAULTS
# Every patch here holds a gate open where a checker asserts it shut. Each of its Expect lines
# names a bench run and the checker line that must appear in it. The patch is applied to a
# copy of rtl/, and the bench with both checkers is built on the copy at each lane count. An
# expectation is met only when its run fails and prints that line.
FAULT_DIR     ?= $(BUILD)/faults
FAULT_LANES   ?= 4 2 6
FAULT_PATCHES := $(sort $(wildcard tests/faults/*.patch))

.PHONY: gate-check-faults gate-check-faults-lanes

# The lane count reaches the bench build through RTL_DEFINES, so each count runs in a make
# of its own.
gate-check-faults:
	@status=0; \
	for lanes in $(FAULT_LANES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-check-faults-lanes \
	    FAULT_LANE_COUNT=$$lanes RTL_DEFINES=DSPC_LANES=$$lanes || status=1; \
	done; \
	exit $$status

# The simulator stops a run at its first failed assertion, so the expected line must be the
# first that the checkers print.
gate-check-faults-lanes:
	@test -n "$(FAULT_LANE_COUNT)" || { echo "gate-check-faults-lanes: FAULT_LANE_COUNT is not set"; exit 1; }
	@test -n "$(FAULT_PATCHES)" || { echo "gate-check-faults: no patch in tests/faults"; exit 1; }
	@test -f "$(BENCH_CELLS)" || { echo "gate-check-faults: cell models not found at $(BENCH_CELLS)"; exit 1; }
	@status=0; \
	for patch in $(FAULT_PATCHES); do \
	  fault=$$(basename $$patch .patch); \
	  copy=$(FAULT_DIR)/$$fault/lanes$(FAULT_LANE_COUNT); \
	  expectations=$$(sed -n 's/^Expect: //p' $$patch); \
	  if [ -z "$$expectations" ]; then \
	    echo "$$fault: $$patch has no Expect line"; status=1; continue; \
	  fi; \
	  rm -rf $$copy && mkdir -p $$copy && cp -R rtl $$copy/; \
	  if ! patch -d $$copy -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$copy/patch.log 2>&1; then \
	    echo "$$fault: $$patch does not apply to rtl/ (see $$copy/patch.log)"; status=1; continue; \
	  fi; \
	  if ! $(SIM_BUILD) tb/dspc_power_gate_check.sv $(SIM_DEFINES) --top-module dspc_tb \
	         $(patsubst rtl/%,$$copy/rtl/%,$(BENCH_FILES)) $(BENCH_CELLS) -Mdir $$copy/bench -o dspc_tb \
	         > $$copy/build.log 2>&1; then \
	    echo "$$fault: bench build failed at $(FAULT_LANE_COUNT) lanes (see $$copy/build.log)"; status=1; continue; \
	  fi; \
	  while IFS= read -r expectation; do \
	    run=$${expectation%%: *}; \
	    text=$${expectation#*: }; \
	    log=$$copy/$$run.log; \
	    $$copy/bench/dspc_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    line=$$(grep -m 1 -F "$$text" $$log); \
	    if [ -n "$$line" ] && { [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; }; then \
	      printf '%-18s %s lanes  %-9s caught  %s\n' $$fault $(FAULT_LANE_COUNT) $$run "$$line"; \
	    else \
	      printf '%-18s %s lanes  %-9s MISSED  (see %s)\n' $$fault $(FAULT_LANE_COUNT) $$run $$log; \
	      status=1; \
	    fi; \
	  done <<< "$$expectations"; \
	done; \
	exit $$status
