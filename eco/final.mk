# Final drop: the frozen base with the quota patches, built in build/final beside the base.
# Included by the top Makefile.

FINAL_DIR = build/final
FINAL_PATCHES = $(sort $(wildcard eco/*.patch))
FINAL_DESIGN = $(FINAL_DIR)/design.json
FINAL_VARS = DESIGN_JSON=$(FINAL_DESIGN) SYNTH_DIR=$(FINAL_DIR)/synth FLOW_DIR=$(FINAL_DIR)/flow CLOCK_SLEW_AIM=$(NEW_LAYOUT_SLEW_AIM)
# What ships: the routed layout with the late changes made in place (eco/late.mk)
FINAL_LATE_DIR = build/final_late
FINAL_LATE_VARS = DESIGN_JSON=$(FINAL_LATE_DIR)/design.json SYNTH_DIR=$(FINAL_LATE_DIR)/synth FLOW_DIR=$(FINAL_LATE_DIR)/flow \
	CLOCK_SLEW_AIM=$(NEW_LAYOUT_SLEW_AIM) SYNTH_UNGATED=$(FINAL_LATE_DIR)/ungated.txt

.PHONY: final-sources final-function final-unit final-synth final-layout final-image final-route-image final-views final-signoff \
	final-hold-breakdown

# Sources
# rtl/ and tb/ are copied and patched, so that the base stays as it was frozen.
final-sources: $(FINAL_DESIGN)

$(FINAL_DESIGN): design.json eco/final_design.py $(FINAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/* tests/cases_final/*)
	rm -rf $(FINAL_DIR)/rtl $(FINAL_DIR)/tb
	mkdir -p $(FINAL_DIR)
	cp -r rtl tb $(FINAL_DIR)/
	for patch in $(FINAL_PATCHES); do patch -p1 -s -d $(FINAL_DIR) < $$patch || exit 1; done
	python3 eco/final_design.py design.json $(FINAL_DIR) > $@.new && mv $@.new $@

# Landing checks of the final drop's sources, with the late changes
final-function: $(FINAL_LATE_DIR)/design.json
	signoff run signoff/prq_final.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/final_function

# Unit benches of the final drop's sources
# The patched run.sh goes to the copy's folder, so it is given the models and a build folder here.
final-unit: $(FINAL_DESIGN)
	UNIT_MODELS=$(CURDIR)/models UNIT_BUILD=$(CURDIR)/$(FINAL_DIR)/unit bash $(FINAL_DIR)/tb/unit/run.sh

final-synth: $(FINAL_DESIGN)
	$(MAKE) --no-print-directory $(FINAL_VARS) synth

final-layout: $(FINAL_DESIGN)
	$(MAKE) --no-print-directory $(FINAL_VARS) final

# The views of the changed layout are written afresh every time, as those of the changed base.
final-views: final-late
	rm -rf $(FINAL_LATE_DIR)/views $(FINAL_LATE_DIR)/flow/reports/7_readback_*
	$(MAKE) --no-print-directory $(FINAL_LATE_VARS) -o $(FINAL_LATE_DIR)/flow/6_final.gds -o $(FINAL_LATE_DIR)/flow/6_final.def \
		VIEWS_DIR=$(FINAL_LATE_DIR)/views views

final-image:
	$(MAKE) --no-print-directory base-image LAYOUT_DEF=$(FINAL_LATE_DIR)/flow/6_final.def LAYOUT_IMAGE=runs/prq_final.png \
		LAYOUT_TITLE="Final drop with its late changes, routed" LAYOUT_CHANGED=$(FINAL_LATE_DIR)/flow/reports/7_eco_added.txt

final-route-image: final-late
	$(MAKE) --no-print-directory $(FINAL_LATE_VARS) -o $(FINAL_LATE_DIR)/flow/6_final.def ROUTE_IMAGE=runs/prq_final_route.png \
		route-image

# Sign-off of the final drop, held to the base's outline and pins, then our own checks
# The final drop's logic is about 8% larger on the same outline, so its synthesized cells
# are held to 54% of the core less macros (Jablonec-PRQ floorplan, Outline).
# The layout's hold buffers are broken down on its own stages, before the late changes.
final-signoff: $(FLOW_DIR)/6_final.def final-late
	status=0; signoff run signoff/prq_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/final || status=1; \
	$(MAKE) --no-print-directory $(FINAL_LATE_VARS) OWN_DIR=build/own_final OWN_SIGNOFF_DIR=build/signoff/final \
		OWN_FLOORPLAN_UTILIZATION="--low 52 --high 56" OWN_CASES=tests/cases_final/ own-checks || status=1; \
	$(MAKE) --no-print-directory final-hold-breakdown || status=1; exit $$status

final-hold-breakdown: $(FINAL_DESIGN)
	$(MAKE) --no-print-directory $(FINAL_VARS) OWN_DIR=build/own_final OWN_SPEF= hold-breakdown
