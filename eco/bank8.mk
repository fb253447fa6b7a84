# The eight-bank derivative: the base with EVT_MASK at TRACK_BANKS = 8, laid out in an outline of its
# own (Jablonec-PRQ floorplan, The eight-bank derivative), built in build/bank8. Included by the top
# Makefile.

BANK8_DIR = build/bank8
BANK8_DESIGN = $(BANK8_DIR)/design.json
BANK8_BANKS = 8
BANK8_CASES = tests/cases_8bank
# Outline, in um, the utilization bounds derived with it, the pins of each edge (edge:pins:closest
# pins on one layer in um:layers) and the spare share (Jablonec-PRQ floorplan, The eight-bank derivative).
# The spare clusters follow the free rows at the 20 um reach, not the logic, so their share is bounded
# by what the routed utilization can hold.
BANK8_WIDTH = 183.924
BANK8_HEIGHT = 147.15
BANK8_UTILIZATION = --low 47 --high 51
BANK8_PINS = west:196:0.57:M4,M6 east:420:0.128:M4,M6 north:219:1.6:M5,M7
BANK8_SPARE_AREA = --area-low 1.5 --area-high 3.0
# Its tree is aimed below the slew limit as every layout built anew, and its spare flops are scan flops
# (Jablonec-PRQ floorplan, Spare cells).
BANK8_SPARE_FLOP = SDFHx1_ASAP7_75t_R
# What ships: the routed derivative after the slew stage (eco/slew.mk)
BANK8_SLEW_FLOW = build/bank8_slew/flow
BANK8_SLEW_VIEWS = build/bank8_slew/views
BANK8_VARS = DESIGN_JSON=$(BANK8_DESIGN) SYNTH_DIR=$(BANK8_DIR)/synth FLOW_DIR=$(BANK8_DIR)/flow \
	CORE_WIDTH=$(BANK8_WIDTH) CORE_HEIGHT=$(BANK8_HEIGHT) FLOORPLAN_EXTRA=eco/bank8.mk CLOCK_SLEW_AIM=$(NEW_LAYOUT_SLEW_AIM) \
	SPARE_FLOP=$(BANK8_SPARE_FLOP) OWN_SPARE_KINDS=$(subst DFFHQNx1,SDFHx1,$(OWN_SPARE_KINDS))

.PHONY: bank8-sources bank8-function bank8-synth bank8-place bank8-check-floorplan bank8-layout bank8-views \
	bank8-signoff bank8-own bank8-hold-breakdown bank8-paths bank8-image bank8-final-synth

# Sources: copies of the base with EVT_MASK at eight banks, with the bench on the eight-bank cases
bank8-sources: $(BANK8_DESIGN)

$(BANK8_DESIGN): $(EVT_DESIGN) eco/bank8_design.py $(wildcard $(BANK8_CASES)/*)
	mkdir -p $(BANK8_DIR)
	python3 eco/bank8_design.py $(EVT_DESIGN) $(EVT_DIR) $(BANK8_DIR) $(BANK8_BANKS) $(BANK8_CASES) > $@.new && mv $@.new $@

bank8-function: $(BANK8_DESIGN)
	signoff run signoff/prq_8bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/bank8_function

bank8-synth: $(BANK8_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_VARS) synth

bank8-place: $(BANK8_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_VARS) place

# The floorplan's rules on the placed layout, or on the shipped one with BANK8_STAGE=6_final
BANK8_STAGE ?= 3_place
BANK8_STAGE_DEF = $(if $(filter 6_final,$(BANK8_STAGE)),$(BANK8_SLEW_FLOW),$(BANK8_DIR)/flow)/$(BANK8_STAGE).def
bank8-check-floorplan:
	CORE_WIDTH=$(BANK8_WIDTH) CORE_HEIGHT=$(BANK8_HEIGHT) python3 flow/check_floorplan.py $(BANK8_STAGE_DEF) \
		--banks $(BANK8_BANKS) --synthesis $(BANK8_DIR)/synth/summary.txt --utilization 0.47 0.51 --pins $(BANK8_PINS)

bank8-layout: $(BANK8_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_VARS) final
	$(MAKE) --no-print-directory $(BANK8_SLEW_FLOW)/6_final.gds

# The views of the shipped layout are written afresh every time, as those of the changed base.
bank8-views: $(BANK8_DESIGN)
	rm -rf $(BANK8_SLEW_VIEWS) $(BANK8_SLEW_FLOW)/reports/7_readback_*
	$(MAKE) --no-print-directory $(BANK8_VARS) FLOW_DIR=$(BANK8_SLEW_FLOW) -o $(BANK8_SLEW_FLOW)/6_final.gds \
		-o $(BANK8_SLEW_FLOW)/6_final.def VIEWS_DIR=$(BANK8_SLEW_VIEWS) views

# Worst path of each class after placement and after the clock tree (scripts/path_classes.py)
bank8-paths: $(BANK8_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_VARS) PATHS_DIR=$(BANK8_DIR)/paths path-classes

# Sign-off of the derivative, held to the first stepping's ports and pin order, then our own checks
# The layout's hold buffers are broken down on its own stages, before the slew stage.
bank8-signoff: $(FLOW_DIR)/6_final.def bank8-layout
	status=0; signoff run signoff/prq_8bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bank8 || status=1; \
	$(MAKE) --no-print-directory BANK8_STAGE=6_final bank8-check-floorplan || status=1; \
	$(MAKE) --no-print-directory bank8-own || status=1; \
	$(MAKE) --no-print-directory bank8-hold-breakdown || status=1; exit $$status

bank8-own: $(BANK8_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_VARS) OWN_DEF=$(BANK8_SLEW_FLOW)/6_final.def OWN_NETLIST=$(BANK8_SLEW_FLOW)/6_final.v \
		OWN_DIR=build/own_bank8 OWN_SIGNOFF_DIR=build/signoff/bank8 \
		OWN_FLOORPLAN_UTILIZATION="$(BANK8_UTILIZATION)" OWN_SPARE_AREA="$(BANK8_SPARE_AREA)" \
		OWN_CASES=$(BANK8_CASES)/ own-checks

bank8-hold-breakdown: $(BANK8_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_VARS) OWN_DIR=build/own_bank8 OWN_SIGNOFF_DIR=build/signoff/bank8 hold-breakdown

bank8-image:
	$(MAKE) --no-print-directory base-image LAYOUT_DEF=$(BANK8_SLEW_FLOW)/6_final.def LAYOUT_IMAGE=runs/prq_8bank.png \
		LAYOUT_TITLE="Eight-bank derivative, routed"

# The derivative's final drop: the final drop's sources at eight banks on the derivative's outline and
# pins, its bench on the cases written for it (Jablonec-PRQ floorplan, The eight-bank final drop). Its
# synthesized cells are held to 51% to 55% of the rows less macros, 8% more logic than the derivative's
# window as for the base's final drop.
BANK8_FINAL_DIR = build/bank8_final
BANK8_FINAL_DESIGN = $(BANK8_FINAL_DIR)/design.json
BANK8_FINAL_CASES = tests/cases_8bank_final
BANK8_FINAL_UTILIZATION = --low 51 --high 55
BANK8_FINAL_VARS = $(subst $(BANK8_DIR)/,$(BANK8_FINAL_DIR)/,$(BANK8_VARS))
# What ships: the routed layout with the late changes made in place (eco/late.mk)
BANK8_FINAL_LATE_DIR = build/bank8_final_late
BANK8_FINAL_LATE_VARS = $(subst $(BANK8_DIR)/,$(BANK8_FINAL_LATE_DIR)/,$(BANK8_VARS)) \
	SYNTH_UNGATED=$(BANK8_FINAL_LATE_DIR)/ungated.txt

.PHONY: bank8-final-sources bank8-final-function bank8-final-synth bank8-final-place bank8-final-check-floorplan \
	bank8-final-layout bank8-final-views bank8-final-paths bank8-final-signoff bank8-final-own \
	bank8-final-hold-breakdown bank8-final-image

bank8-final-sources: $(BANK8_FINAL_DESIGN)

$(BANK8_FINAL_DESIGN): $(FINAL_DESIGN) eco/bank8_design.py $(wildcard $(BANK8_FINAL_CASES)/*)
	mkdir -p $(BANK8_FINAL_DIR)
	python3 eco/bank8_design.py $(FINAL_DESIGN) $(FINAL_DIR) $(BANK8_FINAL_DIR) $(BANK8_BANKS) $(BANK8_FINAL_CASES) \
		> $@.new && mv $@.new $@

bank8-final-function: $(BANK8_FINAL_LATE_DIR)/design.json
	signoff run signoff/prq_8bank_final.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/bank8_final_function

bank8-final-synth: $(BANK8_FINAL_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_FINAL_VARS) synth

bank8-final-place: $(BANK8_FINAL_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_FINAL_VARS) place

# The routed check reads the changed layout and the changed RTL's synthesis.
BANK8_FINAL_STAGE ?= 3_place
BANK8_FINAL_CHECK_DIR = $(if $(filter 6_final,$(BANK8_FINAL_STAGE)),$(BANK8_FINAL_LATE_DIR),$(BANK8_FINAL_DIR))
bank8-final-check-floorplan:
	CORE_WIDTH=$(BANK8_WIDTH) CORE_HEIGHT=$(BANK8_HEIGHT) python3 flow/check_floorplan.py \
		$(BANK8_FINAL_CHECK_DIR)/flow/$(BANK8_FINAL_STAGE).def --banks $(BANK8_BANKS) \
		--synthesis $(BANK8_FINAL_CHECK_DIR)/synth/summary.txt --utilization 0.51 0.55 --pins $(BANK8_PINS)

bank8-final-layout: $(BANK8_FINAL_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_FINAL_VARS) final

bank8-final-views: bank8-final-late
	rm -rf $(BANK8_FINAL_LATE_DIR)/views $(BANK8_FINAL_LATE_DIR)/flow/reports/7_readback_*
	$(MAKE) --no-print-directory $(BANK8_FINAL_LATE_VARS) -o $(BANK8_FINAL_LATE_DIR)/flow/6_final.gds \
		-o $(BANK8_FINAL_LATE_DIR)/flow/6_final.def VIEWS_DIR=$(BANK8_FINAL_LATE_DIR)/views views

bank8-final-paths: $(BANK8_FINAL_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_FINAL_VARS) PATHS_DIR=$(BANK8_FINAL_DIR)/paths path-classes

# Sign-off of the derivative's drop, held to the derivative's outline and pins, then our own checks
bank8-final-signoff: $(BANK8_DIR)/flow/6_final.def bank8-final-late
	status=0; signoff run signoff/prq_8bank_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bank8_final \
		|| status=1; \
	$(MAKE) --no-print-directory BANK8_FINAL_STAGE=6_final bank8-final-check-floorplan || status=1; \
	$(MAKE) --no-print-directory bank8-final-own || status=1; \
	$(MAKE) --no-print-directory bank8-final-hold-breakdown || status=1; exit $$status

bank8-final-own: bank8-final-late
	$(MAKE) --no-print-directory $(BANK8_FINAL_LATE_VARS) OWN_DIR=build/own_bank8_final OWN_SIGNOFF_DIR=build/signoff/bank8_final \
		OWN_FLOORPLAN_UTILIZATION="$(BANK8_FINAL_UTILIZATION)" OWN_SPARE_AREA="$(BANK8_SPARE_AREA)" \
		OWN_CASES=$(BANK8_FINAL_CASES)/ own-checks

bank8-final-hold-breakdown: $(BANK8_FINAL_DESIGN)
	$(MAKE) --no-print-directory $(BANK8_FINAL_VARS) OWN_DIR=build/own_bank8_final OWN_SPEF= hold-breakdown

bank8-final-image:
	$(MAKE) --no-print-directory base-image LAYOUT_DEF=$(BANK8_FINAL_LATE_DIR)/flow/6_final.def LAYOUT_IMAGE=runs/prq_8bank_final.png \
		LAYOUT_TITLE="Eight-bank final drop with its late changes, routed" \
		LAYOUT_CHANGED=$(BANK8_FINAL_LATE_DIR)/flow/reports/7_eco_added.txt
