# HAND-OFF LISTS
# The pin order and the cell lists for the integrator, written from the routed DEF beside the
# hand-off views.

BUILD   ?= build
TOP     ?= dspc
PYTHON  ?= /usr/bin/python3

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(BUILD)/finish/$(TOP).def
HANDOFF_PIN_SDC     ?= constraints/func.sdc
HANDOFF_CELLS   ?= $(BUILD)/cells

HANDOFF_PINS       = $(HANDOFF_DIR)/$(TOP)_pins.txt
HANDOFF_CELL_LIST  = $(HANDOFF_DIR)/$(TOP)_cells.txt
HANDOFF_CELL_USAGE = $(HANDOFF_DIR)/$(TOP)_cell_usage.txt
HANDOFF_LISTS      = $(HANDOFF_PINS) $(HANDOFF_CELL_LIST) $(HANDOFF_CELL_USAGE)

.PHONY: handoff-lists handoff-pins handoff-cells
handoff-lists: $(HANDOFF_LISTS)
handoff-pins: $(HANDOFF_PINS)
handoff-cells: $(HANDOFF_CELL_LIST) $(HANDOFF_CELL_USAGE)

$(HANDOFF_PINS): $(HANDOFF_LAYOUT) $(HANDOFF_PIN_SDC) constraints/ports.sdc scripts/pin_order.py scripts/layout_reader.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $(HANDOFF_LAYOUT) --sdc $(HANDOFF_PIN_SDC) --out $@

$(HANDOFF_CELL_LIST) $(HANDOFF_CELL_USAGE) &: $(HANDOFF_LAYOUT) $(HANDOFF_CELLS)/approved.txt $(HANDOFF_CELLS)/clock_cells.txt \
                                              scripts/cell_report.py scripts/layout_reader.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_report.py $(HANDOFF_LAYOUT) --approved $(HANDOFF_CELLS)/approved.txt \
	    --clock-cells $(HANDOFF_CELLS)/clock_cells.txt --cells-out $(HANDOFF_CELL_LIST) --usage-out $(HANDOFF_CELL_USAGE)
