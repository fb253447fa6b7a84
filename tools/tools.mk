# Synthesis and layout tools, included by the top Makefile

SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
TRACK_BANKS ?=
# Registers that a late change's synthesis leaves without an inferred gate, as in its layout
SYNTH_UNGATED ?=
DESIGN_JSON ?= design.json
# Constraints of the speed grade: NAME_func.sdc and NAME_shift.sdc
CONSTRAINTS ?= constraints/prq
export CONSTRAINTS

DESIGN_JSON_FIELD = $(shell python3 -c 'import json, sys; v = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; print(v if isinstance(v, str) else " ".join(v))' 2>/dev/null)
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

$(SYNTH_DIR)/prq.v: $(DESIGN_JSON) $(DESIGN_FILES) tools/synth.tcl $(CONSTRAINTS)_func.sdc $(SYNTH_UNGATED)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP="$(DESIGN_TOP)" DESIGN_FILES="$(DESIGN_FILES)" \
	DESIGN_INCLUDES="$(DESIGN_INCLUDES)" TRACK_BANKS="$(TRACK_BANKS)" SYNTH_UNGATED="$(SYNTH_UNGATED)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# Equivalence of the placed netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs one level below. The scan outputs are taken off both sides,
# scan_en is held at 0, and only exit 0 counts as a proof (2 is no answer).
EQ_DIR ?= build/eqcheck
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(EQ_LIB_DIR)/$(macro).lib)

.PHONY: equivalence eqcheck
equivalence: eqcheck

eqcheck: $(FLOW_DIR)/3_place.def tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(DESIGN_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	sed -z -e 's/,\n *scan_out);/);/' -e 's/\n output \[31:0\] scan_out;/\n wire [31:0] scan_out;/' \
		$(FLOW_DIR)/3_place.v > $(EQ_DIR)/in/net.v
	@if grep -q 'output.*scan_out' $(EQ_DIR)/in/net.v; then echo "eqcheck: scan_out is still a port of the netlist"; exit 1; fi
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	libs=$$(printf "'%s', " $(EQ_LIBS)); sed "s|@LIBS@|$${libs%, }|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	status=0; (cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $(EQ_DIR)/run.log || tail -20 $(EQ_DIR)/run.log; \
	if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, no proof"; exit 1; fi
