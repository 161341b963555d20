# Needs the variables of tools/tools.mk, included ahead of this file.

THREADS  ?= 8
BUILD    ?= build
TOP      ?= dspc
RTL_LIST ?= design.json
PINS_DEF ?= flow/pins.def
FLOW_SDC ?= constraints/func.sdc
SYNTH_SDC ?= constraints/synthesis.sdc
PYTHON_EXE ?= python3

ifneq ($(filter %.json,$(RTL_LIST)),)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_LIST))
else
RTL_FILES = $(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST))
endif

CELL_LISTS = $(addprefix $(BUILD)/cells/,approved.txt dont_use.txt clock_cells.txt slvt_excluded.txt)
FLOW_COMMON = flow/settings.tcl $(LEVEL_SETTINGS) flow/session.tcl $(wildcard constraints/*.sdc) $(PNR_HOOKS) $(CELL_LISTS)
FLOW_ENV = BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth/$(TOP).v SDC_FILE=$(FLOW_SDC) CELL_DIR=$(BUILD)/cells \
           THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS)
STAGES = floorplan pdn place cts route eco finish

# STAGE INPUTS
INPUTS_cells     = scripts/cell_list.tcl
INPUTS_synth     = $(SYNTH_SCRIPT) $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(CELL_LISTS)
INPUTS_floorplan = flow/floorplan.tcl $(PINS_DEF) $(BUILD)/synth/$(TOP).v $(FLOW_COMMON)
INPUTS_pdn       = flow/pdn.tcl $(BUILD)/floorplan/$(TOP).odb $(FLOW_COMMON)
INPUTS_place     = flow/place.tcl $(BUILD)/pdn/$(TOP).odb $(FLOW_COMMON)
INPUTS_cts       = flow/cts.tcl $(BUILD)/place/$(TOP).odb $(FLOW_COMMON)
INPUTS_route     = flow/route.tcl $(BUILD)/cts/$(TOP).odb $(FLOW_COMMON)
INPUTS_eco       = flow/eco.tcl $(BUILD)/route/$(TOP).odb $(FLOW_COMMON)
INPUTS_finish    = flow/finish.tcl $(BUILD)/eco/$(TOP).odb $(FLOW_COMMON)
INPUTS_gds       = flow/gds.py $(BUILD)/finish/$(TOP).def
INPUTS_picture   = flow/picture.py $(BUILD)/finish/$(TOP).def
INPUTS_units     = flow/placement_picture.py flow/units.py $(BUILD)/finish/$(TOP).def

# CONTENT STAMPS
# A stage's sum file is written again only when the sums of its inputs change, so a stage
# runs again on new content and never on a new date alone. Each make writes its own
# temporary file, since the ECO's make runs beside the base's.
.SECONDEXPANSION:
$(BUILD)/sums/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(sort $(INPUTS_$*)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# CELL LIST AND SYNTHESIS
$(CELL_LISTS) &: $(BUILD)/sums/cells.sum
	tclsh scripts/cell_list.tcl -out $(BUILD)/cells

# The netlist's cells by unit, with its lane instances named; a lane count other than the
# level's fails the step.
SYNTH_LANES = $(or $(patsubst DSPC_LANES=%,%,$(filter DSPC_LANES=%,$(RTL_DEFINES))),4)

$(BUILD)/synth/$(TOP).v: $(BUILD)/sums/synth.sum
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(SYNTH_RUN) -sources $(RTL_LIST) -sdc $(SYNTH_SDC) -cells $(BUILD)/cells -out $(@D) > $(@D)/log.txt 2>&1; \
	status=$$?; echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/time.txt; \
	tail -3 $(@D)/log.txt; test $$status -eq 0 || exit $$status; \
	$(PYTHON) scripts/unit_cells.py $@ --lanes $(SYNTH_LANES) --out $(@D)/units.txt > /dev/null; \
	status=$$?; tail -2 $(@D)/units.txt; exit $$status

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

# The speed grade that make signs off: its configuration and sign-off's folder bear its name.
SIGNOFF_LEVEL ?= $(TOP)_fast
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_LEVEL).toml
early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/$(SIGNOFF_LEVEL).early

# CHECK_PINS names another pins file for the floorplan check to hold the pins against.
CHECK_PINS ?= $(PINS_DEF)
check-floorplan: $(BUILD)/floorplan/$(TOP).odb $(BUILD)/place/$(TOP).odb
	$(FLOW_ENV) CHECK_PINS=$(CHECK_PINS) CHECK_STAGE=floorplan CHECK_INPUT=$(BUILD)/floorplan/$(TOP).odb $(PNR_RUN) scripts/check_floorplan.tcl
	$(FLOW_ENV) CHECK_PINS=$(CHECK_PINS) CHECK_STAGE=place CHECK_INPUT=$(BUILD)/place/$(TOP).odb $(PNR_RUN) scripts/check_floorplan.tcl

# HAND-OFF
# Everything the chip takes of the routed layout in HANDOFF_FINISH, under HANDOFF. The
# parasitics, SDC and views need only the layout. The reports are sign-off's and need its whole
# run of this layout and the power runs of check-power-ratio.
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_FINISH ?= $(BUILD)/finish
HANDOFF_WORK   = $(HANDOFF)/work
HANDOFF_MODES  = func shift
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_LEVEL)
HANDOFF_POWER  ?= $(BUILD)/checks/power
OPENROAD       ?= openroad
STA            ?= sta

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,$(TOP)_slow.lib $(TOP)_fast.lib $(TOP).lef)
HANDOFF_SPEF  = $(addprefix $(HANDOFF)/,$(TOP)_slow.spef $(TOP)_fast.spef)
HANDOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
# The pin order, the cell list and the cell-usage report come from scripts/handoff.mk, which
# the Makefile includes ahead of this file. NOTES.txt lists whatever the folder holds.
HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(TOP).def $(TOP).gds $(TOP).v) $(HANDOFF_SPEF) $(HANDOFF_VIEWS) $(HANDOFF_SDC) \
                $(HANDOFF_LISTS)

$(HANDOFF)/$(TOP).def $(HANDOFF)/$(TOP).gds: $(HANDOFF)/%: $(HANDOFF_FINISH)/%
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# One extraction serves the slow corner (maximum RC) and the fast one (minimum RC), because the
# kit has a single set of rules.
$(HANDOFF_SPEF) &: $(HANDOFF_FINISH)/$(TOP).def scripts/handoff_spef.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DEF=$(HANDOFF_FINISH)/$(TOP).def HANDOFF_SPEF=$(HANDOFF)/$(TOP)_slow.spef \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_spef.tcl \
	    > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spef.log; exit 1; }
	cp $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef

# TIMING VIEWS, ABSTRACT AND NETLIST
# Each timing view comes from a session with its corner alone. The SDC of the views has no input
# drivers, which write_timing_model would count into every arc.
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/views/func.sdc
$(HANDOFF_VIEWS) $(HANDOFF)/$(TOP).v &: $(HANDOFF_FINISH)/$(TOP).odb $(HANDOFF_SPEF) flow/handoff.tcl $(FLOW_COMMON) \
                                      scripts/check_views.py $(RTL_LIST)
	@mkdir -p $(HANDOFF_WORK)/views
	cp constraints/func.sdc $(HANDOFF_VIEW_SDC)
	sed '/set_driving_cell/d' constraints/ports.sdc > $(HANDOFF_WORK)/views/ports.sdc
	@for corner in slow fast; do \
	  echo "hand-off views: $$corner"; \
	  $(FLOW_ENV) SDC_FILE=$(HANDOFF_VIEW_SDC) ONLY_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_FINISH)/$(TOP).odb \
	      HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) flow/handoff.tcl \
	      > $(HANDOFF_WORK)/views/$$corner.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views/$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_fast.lib \
	    --design $(RTL_LIST) --sdc constraints/func.sdc

# SDC
# Each mode's SDC is read at SS and at FF as sign-off reads it, and each corner's session gives
# that corner's file, whose port budgets hold numbers and pins only and count from the register
# that sign-off takes at the corner.
HANDOFF_LIBERTY = $(HANDOFF_WORK)/liberty
HANDOFF_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,LVT RVT SLVT,\
                       $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib*)))))
$(HANDOFF_LIBERTY)/copied: scripts/icg_liberty.py
	$(PYTHON) scripts/icg_liberty.py --out $(@D) $(HANDOFF_SEQ_LIBS)
	touch $@

define handoff_sdc_rule
$(HANDOFF_WORK)/sdc/$(1)_$(2).tsv: constraints/$(1).sdc constraints/ports.sdc $(HANDOFF_FINISH)/$(TOP).def $(3) \
                                   scripts/handoff_sdc.tcl scripts/handoff_libs.tcl $(HANDOFF_LIBERTY)/copied
	@mkdir -p $$(@D)
	HANDOFF_CORNER=$(2) HANDOFF_SDC=constraints/$(1).sdc HANDOFF_DEF=$(HANDOFF_FINISH)/$(TOP).def HANDOFF_SPEF=$(3) \
	    ICG_LIBERTY=$(HANDOFF_LIBERTY) HANDOFF_OUT=$(HANDOFF_WORK)/sdc/$(1)_$(2) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 || { tail -5 $(HANDOFF_WORK)/sdc/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode),SS,$(HANDOFF)/$(TOP)_slow.spef)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(mode),FF,$(HANDOFF)/$(TOP)_fast.spef)))

$(HANDOFF)/$(TOP)_%_slow.sdc $(HANDOFF)/$(TOP)_%_fast.sdc &: $(HANDOFF_WORK)/sdc/%_SS.tsv $(HANDOFF_WORK)/sdc/%_FF.tsv \
                                                   scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_WORK)/sdc/$*_SS $(HANDOFF_WORK)/sdc/$*_FF --mode $* \
	    --out-slow $(HANDOFF)/$(TOP)_$*_slow.sdc --out-fast $(HANDOFF)/$(TOP)_$*_fast.sdc

# REPORTS AND NOTES
# handoff-files is all that needs the layout alone, which a whole sign-off run reads first.
.PHONY: handoff handoff-files handoff-reports views check-handoff-sdc
handoff-files: $(HANDOFF_FILES)

handoff-reports:
	$(PYTHON) scripts/handoff_reports.py --signoff $(HANDOFF_SIGNOFF) --power $(HANDOFF_POWER) \
	    --layout $(HANDOFF_FINISH)/$(TOP).def --modes $(HANDOFF_MODES) --out $(HANDOFF)/reports

handoff: $(HANDOFF_FILES) handoff-reports
	$(PYTHON) scripts/handoff_notes.py $(HANDOFF) --top $(TOP)
	ls -l $(HANDOFF)

# COMMITTED VIEWS
VIEWS_DIR ?= views
views: $(HANDOFF_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/

# HAND-OFF SDC AGAINST SIGN-OFF
# OpenSTA reads each mode's hand-off SDC of a corner with the hand-off netlist and that corner's
# parasitics, and the slack of the paths from inputs and to outputs must equal sign-off's on the
# same layout. CHECK_HANDOFF_SDC_DIR points it at other copies of the SDCs.
CHECK_HANDOFF_SDC_DIR ?= $(HANDOFF)
CHECK_HANDOFF_MODES   ?= $(HANDOFF_MODES)
CHECK_HANDOFF_CORNERS ?= SS FF
CHECK_HANDOFF_OUT     ?= $(HANDOFF)/../checks/handoff_sdc

check-handoff-sdc: $(HANDOFF_LIBERTY)/copied $(HANDOFF)/$(TOP).v $(HANDOFF_SPEF)
	@rm -rf $(CHECK_HANDOFF_OUT) && mkdir -p $(CHECK_HANDOFF_OUT)
	@for mode in $(CHECK_HANDOFF_MODES); do \
	  for corner in $(CHECK_HANDOFF_CORNERS); do \
	    name=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	    CHECK_CORNER=$$corner CHECK_SDC=$(CHECK_HANDOFF_SDC_DIR)/$(TOP)_$${mode}_$$name.sdc CHECK_NETLIST=$(HANDOFF)/$(TOP).v \
	    CHECK_SPEF=$(HANDOFF)/$(TOP)_$$name.spef CHECK_OUT=$(CHECK_HANDOFF_OUT)/$${mode}_$$corner.tsv ICG_LIBERTY=$(HANDOFF_LIBERTY) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl \
	        > $(CHECK_HANDOFF_OUT)/$${mode}_$$corner.log 2>&1; \
	    grep -h '^check_handoff_sdc' $(CHECK_HANDOFF_OUT)/$${mode}_$$corner.log || true; \
	  done; \
	done
	$(PYTHON) scripts/check_handoff_sdc.py --signoff $(HANDOFF_SIGNOFF) --runs $(CHECK_HANDOFF_OUT) \
	    --modes $(CHECK_HANDOFF_MODES) --corners $(CHECK_HANDOFF_CORNERS)
