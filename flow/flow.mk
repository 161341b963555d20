# Needs the variables of tools/tools.mk, included ahead of this file.

THREADS  ?= 8
BUILD    ?= build
TOP      ?= dspc
RTL_LIST ?= design.json
FLOW_SDC ?= constraints/func.sdc
SYNTH_SDC ?= constraints/synthesis.sdc
PYTHON_EXE ?= python3

ifneq ($(filter %.json,$(RTL_LIST)),)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_LIST))
else
RTL_FILES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
endif

CELL_LISTS = $(addprefix $(BUILD)/cells/,approved.txt dont_use.txt clock_cells.txt slvt_excluded.txt)
FLOW_COMMON = flow/settings.tcl flow/session.tcl $(wildcard constraints/*.sdc) $(PNR_HOOKS) $(CELL_LISTS)
FLOW_ENV = BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth/$(TOP).v SDC_FILE=$(FLOW_SDC) CELL_DIR=$(BUILD)/cells \
           THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS)
STAGES = floorplan pdn place cts route eco finish

# STAGE INPUTS
INPUTS_cells     = scripts/cell_list.tcl
INPUTS_synth     = $(SYNTH_SCRIPT) $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(CELL_LISTS)
INPUTS_floorplan = flow/floorplan.tcl $(BUILD)/synth/$(TOP).v $(FLOW_COMMON)
INPUTS_pdn       = flow/pdn.tcl $(BUILD)/floorplan/$(TOP).odb $(FLOW_COMMON)
INPUTS_place     = flow/place.tcl $(BUILD)/pdn/$(TOP).odb $(FLOW_COMMON)
INPUTS_cts       = flow/cts.tcl $(BUILD)/place/$(TOP).odb $(FLOW_COMMON)
INPUTS_route     = flow/route.tcl $(BUILD)/cts/$(TOP).odb $(FLOW_COMMON)
INPUTS_eco       = flow/eco.tcl $(BUILD)/route/$(TOP).odb $(FLOW_COMMON)
INPUTS_finish    = flow/finish.tcl $(BUILD)/eco/$(TOP).odb $(FLOW_COMMON)
INPUTS_gds       = flow/gds.py $(BUILD)/finish/$(TOP).def
INPUTS_picture   = flow/picture.py $(BUILD)/finish/$(TOP).def
INPUTS_units     = flow/placement_picture.py $(BUILD)/finish/$(TOP).def

# CONTENT STAMPS
# A stage's sum file is written again only when the sums of its inputs change, so a stage
# runs again on new content and never on a new date alone.
.SECONDEXPANSION:
$(BUILD)/sums/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# CELL LIST AND SYNTHESIS
$(CELL_LISTS) &: $(BUILD)/sums/cells.sum
	tclsh scripts/cell_list.tcl -out $(BUILD)/cells

$(BUILD)/synth/$(TOP).v: $(BUILD)/sums/synth.sum
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH_RUN) -sources $(RTL_LIST) -sdc $(SYNTH_SDC) -cells $(BUILD)/cells -out $(@D) > $(@D)/log.txt 2>&1; \
	status=$$?; echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/time.txt; \
	tail -3 $(@D)/log.txt; exit $$status

# LAYOUT STAGES
define stage_rule
$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/sums/$(1).sum
	@mkdir -p $(BUILD)/$(1)
	@start=$$$$(date +%s); \
	$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(BUILD)/$(1)/log.txt 2>&1; \
	status=$$$$?; echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/time.txt; \
	cat $(BUILD)/$(1)/report.txt 2>/dev/null; exit $$$$status
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

$(BUILD)/finish/$(TOP).def: $(BUILD)/finish/$(TOP).odb

$(BUILD)/finish/$(TOP).gds: $(BUILD)/sums/gds.sum
	$(PYTHON_EXE) flow/gds.py $(BUILD)/finish/$(TOP).def $@

$(BUILD)/finish/$(TOP).png: $(BUILD)/sums/picture.sum
	$(PYTHON_EXE) flow/picture.py $(BUILD)/finish/$(TOP).def $@

$(BUILD)/finish/$(TOP)_units.png: $(BUILD)/sums/units.sum
	$(PYTHON_EXE) flow/placement_picture.py $(BUILD)/finish/$(TOP).def $@

# TARGETS
.PHONY: cells synth $(STAGES) gds picture placement-picture check-floorplan early
cells: $(CELL_LISTS)
synth: $(BUILD)/synth/$(TOP).v
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(stage)/$(TOP).odb))
gds: $(BUILD)/finish/$(TOP).gds
picture: $(BUILD)/finish/$(TOP).png
placement-picture: $(BUILD)/finish/$(TOP)_units.png

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place/$(TOP).def

check-floorplan: $(BUILD)/floorplan/$(TOP).odb $(BUILD)/place/$(TOP).odb
	$(FLOW_ENV) CHECK_STAGE=floorplan CHECK_INPUT=$(BUILD)/floorplan/$(TOP).odb $(PNR_RUN) scripts/check_floorplan.tcl
	$(FLOW_ENV) CHECK_STAGE=place CHECK_INPUT=$(BUILD)/place/$(TOP).odb $(PNR_RUN) scripts/check_floorplan.tcl

# HAND-OFF VIEWS
# Each timing view comes from a session with its corner alone.
HANDOFF = $(BUILD)/handoff
$(HANDOFF)/dspc_slow.lib $(HANDOFF)/dspc_fast.lib $(HANDOFF)/dspc.lef &: $(BUILD)/finish/$(TOP).odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(FLOW_ENV) ONLY_CORNER=slow $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/slow.log 2>&1
	$(FLOW_ENV) ONLY_CORNER=fast $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/fast.log 2>&1

.PHONY: handoff
handoff: $(HANDOFF)/dspc_slow.lib $(BUILD)/finish/$(TOP).gds
	cp $(BUILD)/finish/$(TOP).gds $(HANDOFF)/$(TOP).gds
	cp constraints/func.sdc constraints/shift.sdc constraints/ports.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
