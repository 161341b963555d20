# OWN CHECKS
# The targets that sign-off does not measure. Each reads its inputs from the variables below,
# so that it can be pointed at another layout, and fails when an input is missing.

BUILD      ?= build
TOP        ?= dspc
THREADS    ?= 8
PYTHON     ?= /usr/bin/python3
CHECK_DIR  ?= $(BUILD)/checks
CHECK_KIT   = $(FLOW_HOME)/platforms/asap7

include tools/checks_sim.mk

.PHONY: checks check-cells check-vt check-spares check-power-ratio check-scan check-reset check-timing
checks: check-cells check-vt check-spares check-power-ratio check-scan check-reset check-timing

# CELL LISTS AND THRESHOLDS
CHECK_LAYOUT        ?= $(BUILD)/finish/$(TOP).def
CHECK_APPROVED      ?= $(BUILD)/cells/approved.txt
CHECK_CLOCK_CELLS   ?= $(BUILD)/cells/clock_cells.txt
CHECK_SLVT_PERCENT  ?= 25

check-cells: $(CHECK_LAYOUT) $(CHECK_APPROVED) $(CHECK_CLOCK_CELLS)
	$(PYTHON) scripts/check_cells.py $(CHECK_LAYOUT) --approved $(CHECK_APPROVED) --clock-cells $(CHECK_CLOCK_CELLS)

check-vt: $(CHECK_LAYOUT)
	$(PYTHON) scripts/check_vt.py $(CHECK_LAYOUT) --limit $(CHECK_SLVT_PERCENT)

# SPARE CELLS
# Share of the instances and reach from any point of the cell area to a complete group, both
# held on the base layout. After a metal-only change the figures and the spares used are
# only reported, with CHECK_SPARE_FLAGS = --report-only.
CHECK_SPARE_FLAGS ?=

check-spares: $(CHECK_LAYOUT) flow/settings.tcl
	$(PYTHON) scripts/check_spares.py $(CHECK_LAYOUT) --settings flow/settings.tcl $(CHECK_SPARE_FLAGS)

# IDLE AGAINST SUSTAINED POWER
# Sign-off measures the power of the final layout over a window of the workload, which its
# configuration takes from [vars] power_from and power_to. It runs twice, once over the
# sustained transforms and once over the idle tail that the testbench marks, and the
# standard-cell power of the two runs is compared.
CHECK_POWER_CONFIG  ?= $(SIGNOFF_CONFIG)
CHECK_POWER_DIR     ?= $(CHECK_DIR)/power
CHECK_POWER_PERCENT ?= 15
# Release targets, tighter than the specification: the 12% share at every level; idle power from
# release 1.1 and sustained power at 22.0 pJ a core cycle for the 1228.8 MHz grade alone.
CHECK_POWER_TARGETS ?= --target-share 12 $(if $(filter fast,$(LEVEL)),--target-idle 3.15 --target-sustained 27.0)
CHECK_POWER_JOBS     = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

# The two windows run side by side, each on half the threads.
check-power-ratio: $(CHECK_POWER_CONFIG)
	@mkdir -p $(CHECK_POWER_DIR)
	@signoff run $(CHECK_POWER_CONFIG) --only power --out $(CHECK_POWER_DIR)/sustained -j $(CHECK_POWER_JOBS) \
	    -D power_from=sustained_start_ns -D power_to=sustained_end_ns > $(CHECK_POWER_DIR)/sustained.log 2>&1 & \
	sustained=$$!; \
	signoff run $(CHECK_POWER_CONFIG) --only power --out $(CHECK_POWER_DIR)/idle -j $(CHECK_POWER_JOBS) \
	    -D power_from=idle_start_ns -D power_to=idle_end_ns > $(CHECK_POWER_DIR)/idle.log 2>&1; \
	idle=$$?; wait $$sustained; sustained=$$?; \
	if [ $$sustained -ne 0 ]; then tail -20 $(CHECK_POWER_DIR)/sustained.log; fi; \
	if [ $$idle -ne 0 ]; then tail -20 $(CHECK_POWER_DIR)/idle.log; fi; \
	test $$sustained -eq 0 -a $$idle -eq 0
	$(PYTHON) scripts/check_power_ratio.py $(CHECK_POWER_DIR)/sustained/report.json $(CHECK_POWER_DIR)/idle/report.json \
	    --limit $(CHECK_POWER_PERCENT) $(CHECK_POWER_TARGETS)

# POWER BREAKDOWN
# The standard-cell power of the two runs above by unit and by cell class, with the clock of
# every register traced in the routed netlist. It reads the runs and never starts them.
CHECK_BREAKDOWN_NETLIST ?= $(BUILD)/finish/$(TOP).v

.PHONY: power-breakdown
power-breakdown: $(CHECK_BREAKDOWN_NETLIST)
	@rm -f $(CHECK_POWER_DIR)/breakdown.txt
	$(PYTHON) scripts/power_breakdown.py $(CHECK_POWER_DIR)/sustained $(CHECK_POWER_DIR)/idle $(CHECK_BREAKDOWN_NETLIST) \
	    --out $(CHECK_POWER_DIR)/breakdown.txt

# SCAN SHIFT
# The netlist is simulated with the kit's gate models and registers of its own, in shift
# mode, with every chain traced from the netlist. Tap, fill and decap cells are dropped
# first. The simulation runs for a second, so its C++ is built without optimization, which
# halves the build.
CHECK_SCAN_NETLIST  ?= $(BUILD)/finish/$(TOP).v
CHECK_SCAN_DIR      ?= $(CHECK_DIR)/scan
CHECK_SCAN_SEED     ?= 1

check-scan: $(CHECK_SCAN_NETLIST)
	@rm -rf $(CHECK_SCAN_DIR) && mkdir -p $(CHECK_SCAN_DIR)
	@start=$$(date +%s); \
	$(PYTHON) scripts/strip_netlist.py $(CHECK_SCAN_NETLIST) $(CHECK_SCAN_DIR)/netlist.v --top $(TOP) || exit 1; \
	$(PYTHON) tests/scan/trace_chains.py $(CHECK_SCAN_DIR)/netlist.v --plusargs $(CHECK_SCAN_DIR)/chains.txt || exit 1; \
	$(PYTHON) tests/scan/cell_models.py $(CHECK_SCAN_DIR)/netlist.v $(CHECK_SCAN_DIR)/cells.v || exit 1; \
	verilator --binary --timing -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module scan_tb tests/scan/scan_tb.sv \
	    $(CHECK_SCAN_DIR)/cells.v $(CHECK_SCAN_DIR)/netlist.v tb/fakeram_256x64.sv -Mdir $(CHECK_SCAN_DIR)/obj -o scan_tb \
	    > $(CHECK_SCAN_DIR)/build.log 2>&1 || { tail -20 $(CHECK_SCAN_DIR)/build.log; exit 1; }; \
	$(CHECK_SCAN_DIR)/obj/scan_tb $$(cat $(CHECK_SCAN_DIR)/chains.txt) +verilator+rand+reset+2 \
	    +verilator+seed+$(CHECK_SCAN_SEED) > $(CHECK_SCAN_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(CHECK_SCAN_DIR)/run.log | tail -12; \
	echo "check-scan: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test "$$(grep -v '^- ' $(CHECK_SCAN_DIR)/run.log | tail -1)" = "SCAN PASS"

# FOUR-STATE RESET
# The RTL runs in four states through both resets, with the kit's clock gate model and the
# testbench's SRAM model.
DESIGN_JSON         ?= design.json
CHECK_RESET_RTL     ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CHECK_RESET_MODELS  ?= $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/fakeram_256x64.sv
CHECK_RESET_DIR     ?= $(CHECK_DIR)/reset
CHECK_RESET_SEED    ?= 1

check-reset: $(CHECK_RESET_RTL) tests/reset/reset_tb.sv
	@rm -rf $(CHECK_RESET_DIR) && mkdir -p $(CHECK_RESET_DIR)
	@for file in $(CHECK_RESET_MODELS); do test -f $$file || { echo "check-reset: no $$file"; exit 1; }; done
	@printf '%s\n' $(CHECK_RESET_RTL) $(CHECK_RESET_MODELS) tests/reset/reset_tb.sv > $(CHECK_RESET_DIR)/files.f
	$(call check_sim,$(CHECK_RESET_DIR)/files.f,reset_tb,$(CHECK_RESET_SEED)) > $(CHECK_RESET_DIR)/run.log 2>&1; \
	status=$$?; tail -12 $(CHECK_RESET_DIR)/run.log; \
	test $$status -eq 0 && grep -q '^RESET PASS' $(CHECK_RESET_DIR)/run.log

# FLAT TIMING
# Sign-off's final netlist and its SPEF of each corner, in every mode. CHECK_TIMING_DEF times
# a placed layout instead, with wires estimated from placement.
CHECK_TIMING_NETLIST  ?= $(BUILD)/signoff/$(SIGNOFF_LEVEL)/layout/final.v
CHECK_TIMING_SPEF_DIR ?= $(BUILD)/signoff/$(SIGNOFF_LEVEL)/parasitics
CHECK_TIMING_DEF      ?=
CHECK_TIMING_MODES    ?= func shift
CHECK_TIMING_DIR      ?= $(CHECK_DIR)/timing
# release bar of every level, hold at FF in every mode
CHECK_HOLD_FLOOR_PS   ?= 6

check-timing:
	@mkdir -p $(CHECK_TIMING_DIR)
	@status=0; \
	for mode in $(CHECK_TIMING_MODES); do \
	  TIMING_MODE=$$mode TIMING_SDC=constraints/$$mode.sdc TIMING_TOP=$(TOP) THREADS=$(THREADS) \
	  TIMING_HOLD_FLOOR=$(CHECK_HOLD_FLOOR_PS) TIMING_HOLD_CORNER=FF \
	  $(if $(CHECK_TIMING_DEF),TIMING_DEF=$(CHECK_TIMING_DEF),TIMING_NETLIST=$(CHECK_TIMING_NETLIST) TIMING_SPEF_DIR=$(CHECK_TIMING_SPEF_DIR)) \
	  $(PNR_RUN) scripts/check_timing.tcl > $(CHECK_TIMING_DIR)/$$mode.log 2>&1 || status=1; \
	  grep -h '^check_timing\|^mode \|^'$$mode' ' $(CHECK_TIMING_DIR)/$$mode.log; \
	done; \
	exit $$status

# CLOCK TREE
# The routed tree by clock: buffers by level and cell, gates, leaf nets and sinks. A report,
# not a check.
.PHONY: clock-tree-report
clock-tree-report: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/clock_tree_report.py $(CHECK_LAYOUT) | tee $(CHECK_DIR)/clock_tree.txt
