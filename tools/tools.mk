# Synthesis and layout tools, included by the top Makefile

SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
TRACK_BANKS ?=

DESIGN_JSON_FIELD = $(shell python3 -c 'import json, sys; v = json.load(open("design.json")).get("$(1)") or []; print(v if isinstance(v, str) else " ".join(v))' 2>/dev/null)
DESIGN_TOP := $(call DESIGN_JSON_FIELD,top)
DESIGN_FILES := $(call DESIGN_JSON_FIELD,files)
DESIGN_INCLUDES := $(call DESIGN_JSON_FIELD,inc)

# Layout runs: one session a stage, on 8 threads
PNR = laypnr -no_init -no_splash -threads 8 -exit

# A layout log fails on any constraint that names nothing or is dropped.
PNR_SDC_WARNINGS = \[WARNING STA-[0-9]+\] .*(not found|does nothing|left out|is empty)

define check_pnr_log
	@if grep -E '$(PNR_SDC_WARNINGS)' $(1); then echo "$(1): a constraint matches nothing"; rm -f $(2); exit 1; fi
endef

.PHONY: synth
synth: $(SYNTH_DIR)/prq.v

$(SYNTH_DIR)/prq.v: design.json $(DESIGN_FILES) tools/synth.tcl constraints/prq_func.sdc
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP="$(DESIGN_TOP)" DESIGN_FILES="$(DESIGN_FILES)" \
	DESIGN_INCLUDES="$(DESIGN_INCLUDES)" TRACK_BANKS="$(TRACK_BANKS)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt
