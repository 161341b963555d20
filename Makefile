# Bareilly-DSPC block: RTL to GDS, checks and sign-off.
# build/ may be a link to a cache folder; every result is rebuilt from the committed files.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8
PYTHON ?= /usr/bin/python3

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk

.PHONY: all ci signoff clean
all: gds

# CI: function, the flow through global placement, equivalence and the early checks
ci:
	$(MAKE) model-check
	$(MAKE) bench
	$(MAKE) signoff-function
	$(MAKE) place
	$(MAKE) equiv-place
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)/*
