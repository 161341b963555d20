# EQUIVALENCE
# eqcheck proves a netlist equal to the RTL, with the reference written by gatesyn. The
# checker refuses a path through a link and inputs in its own folder, so each run works in
# the real folder of its job with every input one folder below. Only exit 0 passes: a real
# fault can also end undecided (exit 2) when the budget of EQUIV_WALL seconds runs out.

BUILD          ?= build
TOP            ?= dspc
THREADS        ?= 8
PYTHON         ?= /usr/bin/python3
EQUIV_THREADS  ?= $(THREADS)
EQUIV_WALL     ?= 1800
EQUIV_JOB      = tools/equiv_job.yaml.in
DESIGN_JSON    ?= design.json
EQUIV_RTL      ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
EQUIV_DEFINES  ?= $(RTL_DEFINES)
EQUIV_KIT      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                   $(firstword $(sort $(wildcard $(EQUIV_KIT)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
                 $(EQUIV_KIT)/fakeram_256x64.lib

# PLACED NETLIST
# The netlist is written from the placed database, so the chains are stitched. scan_en and
# test_mode are held low, and scan_out, which only the netlist drives, comes off both sides.
# EQUIV_PLACE_NETLIST names a netlist to take in place of the database's. The stages of the
# synthesis run that made the netlist are required as hints, because without them the
# placed netlist was still undecided after ten minutes.
EQUIV_PLACE_DB      ?= $(BUILD)/place/$(TOP).odb
EQUIV_PLACE_NETLIST ?=
EQUIV_PLACE_STAGES  ?= $(BUILD)/synth/stages
EQUIV_PLACE_DIR     ?= $(BUILD)/equiv/place

# FINAL NETLIST
# The routed netlist after the ECO stage, as it is handed off, compared in the same way.
EQUIV_FINAL_DB     ?= $(BUILD)/finish/$(TOP).odb
EQUIV_FINAL_STAGES ?= $(BUILD)/synth/stages
EQUIV_FINAL_DIR    ?= $(BUILD)/equiv/final

# SYNTHESIZED NETLIST
# Synthesis adds no scan, so every input stays free and scan_out is compared as the RTL ties it.
EQUIV_SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
EQUIV_SYNTH_STAGES  ?= $(BUILD)/synth/stages
EQUIV_SYNTH_DIR     ?= $(BUILD)/equiv/synth

equiv_quote = $(subst $(equiv_space),$(equiv_comma) ,$(foreach item,$(strip $(1)),'$(realpath $(item))'))
equiv_comma := ,
equiv_space := $(subst ,, )

# $(1) folder, $(2) netlist, $(3) stages, $(4) removed port, $(5) constants
define equiv_run
	@test -f $(2) || { echo "equiv: no netlist $(2)"; exit 1; }
	@test -f $(EQUIV_JOB) || { echo "equiv: no job template $(EQUIV_JOB)"; exit 1; }
	@test -n "$(EQUIV_RTL)" || { echo "equiv: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@for lib in $(EQUIV_LIBS); do test -f $$lib || { echo "equiv: no Liberty file $$lib"; exit 1; }; done
	@test -d $(3) || { echo "equiv: no synthesis stages in $(3), which the search needs as hints"; exit 1; }
	@start=$$(date +%s); \
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(4)) $(addprefix -D ,$(EQUIV_DEFINES)) \
	    --threads $(EQUIV_THREADS) --findings $(1)/findings.txt -o $(1)/input/reference.v $(EQUIV_RTL) \
	    > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }; \
	$(PYTHON) scripts/strip_netlist.py $(2) $(1)/input/netlist.v --top $(TOP) $(addprefix --remove-port ,$(4)) || exit 1; \
	cp -r $(3) $(1)/input/stages || exit 1; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call equiv_quote,$(EQUIV_LIBS))|" -e "s|@CONSTANTS@|$(5)|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(EQUIV_JOB) > $(1)/job.yaml; \
	prepared=$$(date +%s); \
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; \
	finished=$$(date +%s); \
	grep -h "Verdict" run.log | tail -1 | sed 's/^.*\[eqcheck\] //'; \
	test $$status -eq 0 || tail -20 run.log; \
	echo "equiv: exit $$status, inputs $$(( prepared - start )) s, proof $$(( finished - prepared )) s" | tee time.txt; \
	exit $$status
endef

.PHONY: equiv-place equiv-final equiv-synth

equiv-place: $(if $(EQUIV_PLACE_NETLIST),$(EQUIV_PLACE_NETLIST),$(EQUIV_PLACE_DB))
	@rm -rf $(EQUIV_PLACE_DIR) && mkdir -p $(EQUIV_PLACE_DIR)/input
ifeq ($(EQUIV_PLACE_NETLIST),)
	@NETLIST_DB=$(EQUIV_PLACE_DB) NETLIST_OUT=$(EQUIV_PLACE_DIR)/placed.v \
	    laypnr -threads $(EQUIV_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(EQUIV_PLACE_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_PLACE_DIR)/netlist.log; exit 1; }
else
	@cp $(EQUIV_PLACE_NETLIST) $(EQUIV_PLACE_DIR)/placed.v
endif
	$(call equiv_run,$(EQUIV_PLACE_DIR),$(EQUIV_PLACE_DIR)/placed.v,$(EQUIV_PLACE_STAGES),scan_out,scan_en: 0$(equiv_comma) test_mode: 0)

equiv-final: $(EQUIV_FINAL_DB)
	@rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/input
	@NETLIST_DB=$(EQUIV_FINAL_DB) NETLIST_OUT=$(EQUIV_FINAL_DIR)/final.v \
	    laypnr -threads $(EQUIV_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(EQUIV_FINAL_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_FINAL_DIR)/netlist.log; exit 1; }
	$(call equiv_run,$(EQUIV_FINAL_DIR),$(EQUIV_FINAL_DIR)/final.v,$(EQUIV_FINAL_STAGES),scan_out,scan_en: 0$(equiv_comma) test_mode: 0)

equiv-synth: $(EQUIV_SYNTH_NETLIST)
	@rm -rf $(EQUIV_SYNTH_DIR) && mkdir -p $(EQUIV_SYNTH_DIR)/input
	$(call equiv_run,$(EQUIV_SYNTH_DIR),$(EQUIV_SYNTH_NETLIST),$(EQUIV_SYNTH_STAGES),,)

# RELEASE 2.2
# The level's netlist at head against release 2.2's RTL of the same level, with the files and
# macros of the release's own design description, taken from the repository's history.
# equiv-synth proves the same netlist equal to the head's RTL first. The release already builds
# the lane root gates in their generate loop, so the netlist is compared as synthesis wrote it.
EQUIV_RELEASE_COMMIT ?= b07bc1f
EQUIV_RELEASE_DIR    ?= $(BUILD)/equiv/release
EQUIV_RELEASE_DESIGN  = git show $(EQUIV_RELEASE_COMMIT):$(DESIGN_JSON) 2>/dev/null
EQUIV_RELEASE_FILES   = $(shell $(EQUIV_RELEASE_DESIGN) | \
                          $(PYTHON) -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null)
EQUIV_RELEASE_DEFINES = $(shell $(EQUIV_RELEASE_DESIGN) | $(PYTHON) -c 'import json, sys; \
                          print(" ".join(f"{name}={value}" for name, value in (json.load(sys.stdin).get("defines") or {}).items()))' 2>/dev/null)

.PHONY: equiv-release
equiv-release: private EQUIV_RTL = $(addprefix $(EQUIV_RELEASE_DIR)/,$(EQUIV_RELEASE_FILES))
equiv-release: private EQUIV_DEFINES = $(EQUIV_RELEASE_DEFINES)
equiv-release: equiv-synth
	@git cat-file -e $(EQUIV_RELEASE_COMMIT):$(DESIGN_JSON) 2>/dev/null \
	    || { echo "equiv: release 2.2 ($(EQUIV_RELEASE_COMMIT)) has no $(DESIGN_JSON), so LEVEL=$(LEVEL) has no release RTL"; exit 1; }
	@test -n "$(EQUIV_RELEASE_FILES)" || { echo "equiv: no RTL files in $(EQUIV_RELEASE_COMMIT):$(DESIGN_JSON)"; exit 1; }
	@rm -rf $(EQUIV_RELEASE_DIR) && mkdir -p $(EQUIV_RELEASE_DIR)/input
	@git archive $(EQUIV_RELEASE_COMMIT) $(EQUIV_RELEASE_FILES) | tar -x -C $(EQUIV_RELEASE_DIR) \
	    || { echo "equiv: release 2.2's RTL ($(EQUIV_RELEASE_COMMIT)) is not in this clone's history"; exit 1; }
	@echo "equiv: $(LEVEL) at head against release 2.2's RTL ($(EQUIV_RELEASE_COMMIT):$(DESIGN_JSON), macros: $(or $(EQUIV_DEFINES),none))"
	$(call equiv_run,$(EQUIV_RELEASE_DIR),$(EQUIV_SYNTH_NETLIST),$(EQUIV_SYNTH_STAGES),,)
