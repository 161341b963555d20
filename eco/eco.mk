ECO_DIR ?= $(BUILD)/eco-function
ECO_SRC = $(ECO_DIR)/src
ECO_CASES = $(ECO_SRC)/tests/cases
ECO_BENCH = $(ECO_DIR)/bench
ECO_PATCH = eco/fir_symmetric.patch

.PHONY: eco-source eco-cases-check eco-bench eco-bench-base-fails

# PATCHED COPY
# The copy is made again only when the sums of its inputs change, so an unchanged copy
# keeps its dates and the bench behind it is not rebuilt.
ECO_INPUTS = $(wildcard rtl/* model/*.py model/*.mk tests/cases/*) design.json \
             $(ECO_PATCH) eco/copy_design.py eco/eco.mk

$(ECO_DIR)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(ECO_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Fuzz 0 fails a hunk whose context changed in the release instead of placing it nearby.
$(ECO_SRC)/design.json: $(ECO_DIR)/inputs.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -R rtl model $(ECO_SRC)/
	cp -R tests/cases $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) \
	  || { echo "eco-source: $(ECO_PATCH) does not apply cleanly to the release"; exit 1; }
	$(MODEL_RUN) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)
	$(PYTHON) eco/copy_design.py design.json $(ECO_SRC) --out $@

eco-source: $(ECO_SRC)/design.json

# MODEL CHECKS ON THE COPY
eco-cases-check: $(ECO_SRC)/design.json
	$(MAKE) -k -f $(ECO_SRC)/model/model.mk model-check cases-check

# PATCHED BENCH
# The locked bench and the power gate checker, built against the copy's RTL.
ECO_BENCH_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BENCH_FILES))

$(ECO_BENCH)/dspc_tb: $(ECO_SRC)/design.json tb/bench.f $(filter-out rtl/%,$(BENCH_FILES)) tb/dspc_power_gate_check.sv
	@test -f "$(BENCH_CELLS)" || { echo "eco-bench: cell models not found at $(BENCH_CELLS)"; exit 1; }
	mkdir -p $(@D)
	$(SIM_BUILD) tb/dspc_power_gate_check.sv --top-module dspc_tb $(ECO_BENCH_FILES) $(BENCH_CELLS) \
	  -Mdir $(@D) -o dspc_tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

eco-bench: $(ECO_BENCH)/dspc_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH)/dspc_tb +test=$$run +cases=$(ECO_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH)/$$run.log 2>&1; \
	  code=$$?; \
	  stop=$$(date +%s%N); \
	  last=$$(grep -v '^- ' $(ECO_BENCH)/$$run.log | tail -n 1); \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", ($$stop - $$start) / 1e9 }"); \
	  if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH)/$$run.log; then \
	    printf '%-14s pass  %6s s\n' "$$run" "$$seconds"; \
	  else \
	    printf '%-14s FAIL  %6s s  %s\n' "$$run" "$$seconds" "$$last"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# BASE RTL ON THE NEW CASES
# The release's bench must fail the copy's fullscale run on result data, which shows
# that the new case reaches the changed saturation. The run stops at its tenth error.
eco-bench-base-fails: $(BENCH_DIR)/dspc_tb $(ECO_SRC)/design.json
	@mkdir -p $(ECO_BENCH)
	@log=$(ECO_BENCH)/base_fullscale.log; \
	$(BENCH_DIR)/dspc_tb +test=fullscale +cases=$(ECO_CASES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	differ=$$(grep -c 'ERROR result beat' $$log); \
	if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ]; then \
	  echo "eco-bench-base-fails: the release RTL passes the patched fullscale case"; exit 1; \
	fi; \
	if [ $$differ -eq 0 ]; then \
	  echo "eco-bench-base-fails: the release RTL fails for another reason: $$last"; exit 1; \
	fi; \
	grep -m 3 'ERROR result beat' $$log; \
	grep -m 1 '^BENCH FAIL' $$log; \
	printf '%-14s FAIL on the release RTL as required, %s result beats differ\n' fullscale "$$differ"

# BASE LAYOUT
# The ECO starts from release 1.2's routed layout, rebuilt by the unchanged flow at eight
# threads, and stops unless the DEF has the checksum that release 1.2's record gives.
ECO_BASE        = $(BUILD)/finish/$(TOP)
ECO_BASE_RECORD = runs/release-1.2.rst
ECO_THREADS     = 8

.PHONY: eco-base eco-synth eco-layout eco-function eco-masks eco-spares

eco-base:
	$(MAKE) THREADS=$(ECO_THREADS) gds
	@want=$$(sed -n 's/^.*DEF sha256 \([0-9a-f]\{64\}\).*$$/\1/p' $(ECO_BASE_RECORD) | head -1); \
	have=$$(sha256sum $(ECO_BASE).def | cut -d' ' -f1); \
	test -n "$$want" || { echo "eco-base: $(ECO_BASE_RECORD) gives no DEF checksum"; exit 1; }; \
	if [ "$$want" != "$$have" ]; then echo "eco-base: the rebuilt DEF $$have is not release 1.2's $$want"; exit 1; fi; \
	mkdir -p $(ECO_DIR); echo "$$have" > $(ECO_DIR)/base.sha256; \
	echo "eco-base: the rebuilt DEF is release 1.2's (sha256 $$have)"

# SYNTHESIS OF THE COPY
# The same script and cells as the release, in a folder of its own. Its netlist is the
# reference of sign-off's equivalence check for the ECO.
ECO_SYNTH = $(ECO_DIR)/synth

$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/design.json $(SYNTH_SCRIPT) $(wildcard constraints/*.sdc) $(CELL_LISTS)
	@mkdir -p $(@D)
	$(SYNTH_RUN) -sources $(ECO_SRC)/design.json -sdc $(SYNTH_SDC) -cells $(BUILD)/cells -out $(@D) \
	    > $(@D)/log.txt 2>&1 || { tail -5 $(@D)/log.txt; exit 1; }

eco-synth: $(ECO_SYNTH)/$(TOP).v

# PATCH ON SPARE CELLS
# The new logic is mapped onto spare groups by a script and connected in an edit session on
# the base database. The changed nets are then routed in a session of their own, with every
# other net held, and their routes are put back into the edited DEF.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_ENV    = $(FLOW_ENV) THREADS=$(ECO_THREADS)

$(ECO_LAYOUT)/edits.txt: $(ECO_DIR)/base.sha256 eco/patch_cells.py scripts/layout_reader.py
	@mkdir -p $(@D)
	$(PYTHON) eco/patch_cells.py $(ECO_BASE).def --edits $@ --report $(ECO_LAYOUT)/patch.txt

$(ECO_LAYOUT)/edit/$(TOP).def: $(ECO_LAYOUT)/edits.txt eco/edit.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(ECO_ENV) ECO_BASE=$(ECO_BASE).odb ECO_EDITS=$< ECO_OUT=$(@D) $(PNR_RUN) eco/edit.tcl \
	    > $(@D)/log.txt 2>&1 || { tail -5 $(@D)/log.txt; exit 1; }
	@grep '^edit:' $(@D)/log.txt

$(ECO_LAYOUT)/route/routed.def: $(ECO_LAYOUT)/edit/$(TOP).def eco/route.tcl eco/settings.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) ECO_DEF=$< ECO_CHANGED=$(ECO_LAYOUT)/edit/changed_nets.txt ECO_OUT=$(@D) $(PNR_RUN) eco/route.tcl \
	    > $(@D)/log.txt 2>&1 || { tail -5 $(@D)/log.txt; exit 1; }
	@grep '^route:' $(@D)/log.txt

$(ECO_LAYOUT)/route/spliced.def: $(ECO_LAYOUT)/route/routed.def eco/splice.py
	$(PYTHON) eco/splice.py $(ECO_LAYOUT)/edit/$(TOP).def $< $(ECO_LAYOUT)/edit/changed_nets.txt --out $@

$(ECO_LAYOUT)/finish/$(TOP).def: $(ECO_LAYOUT)/route/spliced.def eco/finish.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(ECO_ENV) ECO_DEF=$< ECO_OUT=$(@D) $(PNR_RUN) eco/finish.tcl > $(@D)/log.txt 2>&1 || { tail -5 $(@D)/log.txt; exit 1; }
	@cat $(@D)/report.txt

$(ECO_LAYOUT)/finish/$(TOP).odb $(ECO_LAYOUT)/finish/$(TOP).v: $(ECO_LAYOUT)/finish/$(TOP).def

$(ECO_LAYOUT)/finish/$(TOP).gds: $(ECO_LAYOUT)/finish/$(TOP).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@

eco-layout: $(ECO_LAYOUT)/finish/$(TOP).gds

# MASKS AND SPARES
# Every layer whose shapes differ from the base's, and the spares that the patch took.
eco-masks: $(ECO_LAYOUT)/finish/$(TOP).def eco/mask_count.py
	set -o pipefail; $(PYTHON) eco/mask_count.py $(ECO_BASE).def $< --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    | tee $(ECO_LAYOUT)/masks.txt

eco-spares: $(ECO_LAYOUT)/finish/$(TOP).def
	set -o pipefail; $(PYTHON) scripts/check_spares.py $< --settings flow/settings.tcl --report-only \
	    --map $(ECO_LAYOUT)/spare_map.rst | tee $(ECO_LAYOUT)/spares.txt

# The whole ECO from a clean build folder.
eco-function: eco-base
	$(MAKE) eco-source eco-synth
	$(MAKE) eco-layout eco-masks eco-spares

# SIGN-OFF OF THE ECO
# Sign-off's own configuration for the ECO, and the project's checks pointed at the ECO's
# layout, netlist and copy. Equivalence is a chain: the copy's synthesis is proved against
# the changed RTL here, and sign-off's equiv proves the ECO's netlist against that synthesis.
ECO_CONFIG   = signoff/dspc_eco.toml
ECO_SIGNOFF  = $(BUILD)/signoff/dspc_eco
ECO_CHECKS   = $(ECO_DIR)/checks
ECO_HANDOFF  = $(ECO_DIR)/handoff
ECO_RTL      = $(shell test -f $(ECO_SRC)/design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_FINISH=$(ECO_LAYOUT)/finish \
                   HANDOFF_LAYOUT=$(ECO_LAYOUT)/finish/$(TOP).def HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
                   HANDOFF_POWER=$(ECO_CHECKS)/power
ECO_SIGNOFF_CHECKS = eco-check-cells eco-check-vt eco-spares eco-masks eco-check-power-ratio eco-check-scan \
                     eco-check-reset eco-check-timing eco-equiv eco-handoff eco-check-handoff-sdc

.PHONY: eco-signoff eco-check-cells eco-check-vt eco-check-power-ratio eco-check-scan eco-check-reset \
        eco-check-timing eco-equiv eco-handoff eco-handoff-files eco-check-handoff-sdc eco-views

eco-check-cells:
	$(MAKE) check-cells CHECK_LAYOUT=$(ECO_LAYOUT)/finish/$(TOP).def

eco-check-vt:
	$(MAKE) check-vt CHECK_LAYOUT=$(ECO_LAYOUT)/finish/$(TOP).def

eco-check-power-ratio:
	$(MAKE) check-power-ratio CHECK_POWER_CONFIG=$(ECO_CONFIG) CHECK_POWER_DIR=$(ECO_CHECKS)/power

eco-check-scan:
	$(MAKE) check-scan CHECK_SCAN_NETLIST=$(ECO_LAYOUT)/finish/$(TOP).v CHECK_SCAN_DIR=$(ECO_CHECKS)/scan

eco-check-reset:
	$(MAKE) check-reset CHECK_RESET_RTL="$(ECO_RTL)" CHECK_RESET_DIR=$(ECO_CHECKS)/reset

eco-check-timing:
	$(MAKE) check-timing CHECK_TIMING_NETLIST=$(ECO_SIGNOFF)/layout/final.v CHECK_TIMING_SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
	    CHECK_TIMING_DIR=$(ECO_CHECKS)/timing

eco-equiv:
	$(MAKE) equiv-synth EQUIV_SYNTH_NETLIST=$(ECO_SYNTH)/$(TOP).v EQUIV_SYNTH_STAGES=$(ECO_SYNTH)/stages \
	    EQUIV_SYNTH_DIR=$(ECO_DIR)/equiv/synth EQUIV_RTL="$(ECO_RTL)"

eco-handoff-files:
	$(MAKE) handoff-files $(ECO_HANDOFF_VARS)

eco-handoff:
	$(MAKE) handoff $(ECO_HANDOFF_VARS)

eco-check-handoff-sdc:
	$(MAKE) check-handoff-sdc $(ECO_HANDOFF_VARS) CHECK_HANDOFF_OUT=$(ECO_CHECKS)/handoff_sdc

eco-views: eco-handoff-files
	mkdir -p views/eco
	cp $(ECO_HANDOFF)/$(TOP)_slow.lib $(ECO_HANDOFF)/$(TOP)_fast.lib $(ECO_HANDOFF)/$(TOP).lef views/eco/

# The ECO's layout from the rebuilt base, sign-off, and every check; the last line counts them.
eco-signoff: eco-function eco-handoff-files
	@passed=0; failed=0; \
	if signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); then passed=1; else failed=1; echo "eco-signoff: sign-off run failed"; fi; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "eco-signoff: $$check failed"; fi; \
	done; \
	echo "eco-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
