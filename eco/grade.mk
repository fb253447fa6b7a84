# The 1.0 GHz speed grade: the base with EVT_MASK laid out anew at core_clk 1.000 ns in the first
# stepping's outline and pins, built in build/grade. Included by the top Makefile.

GRADE_DIR = build/grade
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_PERIOD_NS = 1.0
GRADE_CONSTRAINTS = constraints/prq_1ghz
# Its spare flops are scan flops (Jablonec-PRQ floorplan, Spare cells), and its tree is aimed below
# the slew limit as every layout built anew.
GRADE_SPARE_FLOP = SDFHx1_ASAP7_75t_R
GRADE_VARS = DESIGN_JSON=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth FLOW_DIR=$(GRADE_DIR)/flow \
	CONSTRAINTS=$(GRADE_CONSTRAINTS) OWN_PERIOD_NS=$(GRADE_PERIOD_NS) CLOCK_SLEW_AIM=$(NEW_LAYOUT_SLEW_AIM) \
	SPARE_FLOP=$(GRADE_SPARE_FLOP) OWN_SPARE_KINDS=$(subst DFFHQNx1,SDFHx1,$(OWN_SPARE_KINDS))

# What ships: the routed grade after the slew stage (eco/slew.mk)
GRADE_SLEW_FLOW = build/grade_slew/flow
GRADE_SLEW_VIEWS = build/grade_slew/views

.PHONY: grade-sources grade-function grade-synth grade-layout grade-views grade-route-image grade-signoff \
	grade-hold-breakdown grade-paths grade-image grade-own

# Sources: the base with EVT_MASK, with the grade's clock in its design file
grade-sources: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(EVT_DESIGN) eco/grade_design.py
	mkdir -p $(GRADE_DIR)
	python3 eco/grade_design.py $(EVT_DESIGN) $(GRADE_PERIOD_NS) $(GRADE_CONSTRAINTS) > $@.new && mv $@.new $@

grade-function: $(GRADE_DESIGN)
	signoff run signoff/prq_1ghz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
		--out build/signoff/grade_function

grade-synth: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) synth

grade-layout: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) final
	$(MAKE) --no-print-directory $(GRADE_SLEW_FLOW)/6_final.gds

# The views of the shipped layout are written afresh every time, as those of the changed base.
grade-views: $(GRADE_DESIGN)
	rm -rf $(GRADE_SLEW_VIEWS) $(GRADE_SLEW_FLOW)/reports/7_readback_*
	$(MAKE) --no-print-directory $(GRADE_VARS) FLOW_DIR=$(GRADE_SLEW_FLOW) -o $(GRADE_SLEW_FLOW)/6_final.gds \
		-o $(GRADE_SLEW_FLOW)/6_final.def VIEWS_DIR=$(GRADE_SLEW_VIEWS) views

grade-route-image: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) ROUTE_IMAGE=runs/prq_1ghz_route.png route-image

# Worst path of each class after placement and after the clock tree (scripts/path_classes.py)
grade-paths: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) PATHS_DIR=$(GRADE_DIR)/paths path-classes

# Sign-off of the grade, held to the first stepping's outline and pins, then our own checks
# The layout's hold buffers are broken down on its own stages, before the clock slew stage.
grade-signoff: $(FLOW_DIR)/6_final.def grade-layout
	status=0; signoff run signoff/prq_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/grade || status=1; \
	$(MAKE) --no-print-directory grade-own || status=1; \
	$(MAKE) --no-print-directory grade-hold-breakdown || status=1; exit $$status

grade-own: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) OWN_DEF=$(GRADE_SLEW_FLOW)/6_final.def OWN_NETLIST=$(GRADE_SLEW_FLOW)/6_final.v \
		OWN_DIR=build/own_grade OWN_SIGNOFF_DIR=build/signoff/grade own-checks

grade-hold-breakdown: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) OWN_DIR=build/own_grade OWN_SIGNOFF_DIR=build/signoff/grade hold-breakdown

grade-image:
	$(MAKE) --no-print-directory base-image LAYOUT_DEF=$(GRADE_SLEW_FLOW)/6_final.def LAYOUT_IMAGE=runs/prq_1ghz.png \
		LAYOUT_TITLE="1.0 GHz grade, routed"
