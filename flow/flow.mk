# Layout flow through global placement, included by the top Makefile after tools/tools.mk

FLOW_DIR ?= build/flow
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
export NETLIST = $(SYNTH_DIR)/prq.v
export NUM_CORES = 8

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl flow/macros.tcl $(FLOORPLAN_EXTRA) \
	flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(CONSTRAINTS)_func.sdc

.PHONY: floorplan place check-floorplan place-image

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_DIR)/prq.v $(FLOORPLAN_SCRIPTS)
	mkdir -p $(REPORTS_DIR) $(FLOW_DIR)/logs
	$(PNR) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/2_floorplan.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/2_floorplan.log,$@)

place: $(FLOW_DIR)/3_place.def

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/settings.tcl
	$(PNR) flow/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/3_place.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/3_place.log,$@)
	@cat $(REPORTS_DIR)/3_place_timing.txt

check-floorplan: $(FLOW_DIR)/3_place.def
	python3 flow/check_floorplan.py $(FLOW_DIR)/3_place.def

# Picture of the placement, drawn by OpenROAD and reduced to eight colours (Debian's pngquant)
place-image: $(FLOW_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1
	mkdir -p runs
	command -v pngquant >/dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant --force --speed 1 --output runs/prq_place.png 8 -- $(FLOW_DIR)/3_place.png

# Clock tree, routing and the final layout, one session a stage on 8 pinned cores
PYTHON_EXE ?= python3
PINNED = taskset -c 0-7

# Clock-path slew that the tree of a layout built anew aims at, below the constraints' 60 ps
# (Jablonec-PRQ floorplan, Clock tree aim)
NEW_LAYOUT_SLEW_AIM = 54

.PHONY: cts route eco final route-image

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.def flow/cts.tcl flow/scan_restitch.tcl flow/corners.tcl flow/settings.tcl \
	tools/clock_tree.tcl $(CONSTRAINTS)_func.sdc
	$(PINNED) $(PNR) flow/cts.tcl > $(FLOW_DIR)/logs/4_cts.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/4_cts.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/4_cts.log,$@)
	@cat $(REPORTS_DIR)/4_cts_timing.txt

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl
	$(PINNED) $(PNR) flow/route.tcl > $(FLOW_DIR)/logs/5_route.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/5_route.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/5_route.log,$@)

# ECO stage: the last repairs on the routed database, on its extracted wires
eco: $(FLOW_DIR)/5_eco.odb

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb flow/eco.tcl
	$(PINNED) $(PNR) flow/eco.tcl > $(FLOW_DIR)/logs/5_eco.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/5_eco.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/5_eco.log,$@)
	@cat $(REPORTS_DIR)/5_eco_summary.txt

final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_eco.odb flow/final.tcl
	$(PINNED) $(PNR) flow/final.tcl > $(FLOW_DIR)/logs/6_final.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/6_final.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/6_final.log,$@)
	@cat $(REPORTS_DIR)/6_final_timing.txt

# GDS merged by KLayout, with the kit's cells
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ prq > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@cat $(FLOW_DIR)/logs/6_gds.log

# Metal-only change on the base's routed layout: EVT_MASK wired from spare cells, with only the
# nets whose pins change routed again
METAL_DIR ?= build/evt/flow
METAL_VIEWS_DIR ?= build/evt/views

.PHONY: metal-eco metal-views metal-route-image

metal-eco: $(METAL_DIR)/6_final.gds

# The changed layout's views and picture come from the same rules, run on its folder with its
# files taken as they are. Those rules then cannot tell that older views are out of date, so
# the views and read-back reports are written afresh every time.
metal-views: $(METAL_DIR)/6_final.gds
	rm -rf $(METAL_VIEWS_DIR) $(METAL_DIR)/reports/7_readback_*
	$(MAKE) --no-print-directory -o $(METAL_DIR)/6_final.gds -o $(METAL_DIR)/6_final.def FLOW_DIR=$(METAL_DIR) \
		VIEWS_DIR=$(METAL_VIEWS_DIR) views

metal-route-image: $(METAL_DIR)/6_final.gds
	$(MAKE) --no-print-directory -o $(METAL_DIR)/6_final.gds -o $(METAL_DIR)/6_final.def FLOW_DIR=$(METAL_DIR) \
		ROUTE_IMAGE=runs/prq_route.png route-image

ifneq ($(abspath $(METAL_DIR)),$(abspath $(FLOW_DIR)))

$(METAL_DIR)/6_final.def: $(FLOW_DIR)/6_final.def flow/metal_eco.tcl $(CONSTRAINTS)_func.sdc
	mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/logs
	RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_DIR)/reports ECO_START=$(FLOW_DIR)/6_final.odb $(PINNED) $(PNR) \
		flow/metal_eco.tcl > $(METAL_DIR)/logs/7_metal_eco.log 2>&1 \
		|| { tail -40 $(METAL_DIR)/logs/7_metal_eco.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(METAL_DIR)/logs/7_metal_eco.log,$@)
	@cat $(METAL_DIR)/reports/7_eco_timing.txt

$(METAL_DIR)/6_final.gds: $(METAL_DIR)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ prq > $(METAL_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(METAL_DIR)/logs/6_gds.log; rm -f $@; exit 1; }
	@cat $(METAL_DIR)/logs/6_gds.log
endif

# Picture of the routed layout, drawn and reduced as the placement picture
ROUTE_IMAGE ?= runs/prq_route.png

route-image: $(FLOW_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_image.tcl > $(FLOW_DIR)/logs/route_image.log 2>&1
	mkdir -p runs
	command -v pngquant >/dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant --force --speed 1 --output $(ROUTE_IMAGE) 8 -- $(FLOW_DIR)/6_final.png

# Hand-off views: GDS, abstract, timing models at SS, TT and FF, netlist, parasitics and the
# constraints of both modes, with the timing models read back at a top level
VIEWS_DIR ?= build/views

.PHONY: views

views: $(VIEWS_DIR)/prq_SS.lib $(VIEWS_DIR)/prq_TT.lib $(VIEWS_DIR)/prq_FF.lib $(VIEWS_DIR)/prq_func.sdc \
	$(VIEWS_DIR)/prq_shift.sdc $(VIEWS_DIR)/prq_readback.txt
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/prq.gds
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/prq_%.sdc: $(FLOW_DIR)/6_final.gds flow/view_constraints.tcl $(CONSTRAINTS)_%.sdc
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* $(PINNED) $(PNR) flow/view_constraints.tcl > $(FLOW_DIR)/logs/7_views_$*_sdc.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/7_views_$*_sdc.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/7_views_$*_sdc.log,$@)

$(VIEWS_DIR)/prq_SS.lib: $(FLOW_DIR)/6_final.gds flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow $(PINNED) $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/7_views_slow.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/7_views_slow.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/7_views_slow.log,$@)

$(VIEWS_DIR)/prq_TT.lib: $(FLOW_DIR)/6_final.gds flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=typical $(PINNED) $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/7_views_typical.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/7_views_typical.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/7_views_typical.log,$@)

$(VIEWS_DIR)/prq_FF.lib: $(FLOW_DIR)/6_final.gds flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=fast $(PINNED) $(PNR) flow/views.tcl > $(FLOW_DIR)/logs/7_views_fast.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/7_views_fast.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/7_views_fast.log,$@)

# Read-back of the timing models: port slack of the flat block and of a top that holds the SS, TT
# or FF model as its one instance, compared by port group (setup at SS, both at TT, hold at FF)
readback_corner = $(subst SS,slow,$(subst TT,typical,$(subst FF,fast,$(1))))

$(REPORTS_DIR)/7_readback_block_%.txt: $(FLOW_DIR)/6_final.gds flow/readback.tcl $(CONSTRAINTS)_func.sdc
	mkdir -p $(REPORTS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(call readback_corner,$*) READBACK_SIDE=block $(PINNED) $(PNR) flow/readback.tcl \
		> $(FLOW_DIR)/logs/7_readback_block_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_readback_block_$*.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/7_readback_block_$*.log,$@)

$(REPORTS_DIR)/7_readback_model_%.txt: $(REPORTS_DIR)/7_readback_block_%.txt $(VIEWS_DIR)/prq_%.lib $(VIEWS_DIR)/prq_SS.lib
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(call readback_corner,$*) READBACK_SIDE=model $(PINNED) $(PNR) flow/readback.tcl \
		> $(FLOW_DIR)/logs/7_readback_model_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/7_readback_model_$*.log; rm -f $@; exit 1; }
	$(call check_pnr_log,$(FLOW_DIR)/logs/7_readback_model_$*.log,$@)

READBACK_SLACK = $(foreach corner,SS TT FF,$(REPORTS_DIR)/7_readback_block_$(corner).txt $(REPORTS_DIR)/7_readback_model_$(corner).txt)

$(VIEWS_DIR)/prq_readback.txt: $(READBACK_SLACK) scripts/readback.py
	python3 scripts/readback.py --title "Read-back of $(VIEWS_DIR) against the layout in $(FLOW_DIR)" \
		--slow $(REPORTS_DIR)/7_readback_block_SS.txt $(REPORTS_DIR)/7_readback_model_SS.txt \
		--typical $(REPORTS_DIR)/7_readback_block_TT.txt $(REPORTS_DIR)/7_readback_model_TT.txt \
		--fast $(REPORTS_DIR)/7_readback_block_FF.txt $(REPORTS_DIR)/7_readback_model_FF.txt --out $@ \
		|| { rm -f $@; exit 1; }

# Picture of the floorplan for the README: macros by unit, standard-cell rows and pin edges, drawn
# by KLayout from the DEF. It keeps 32 colours, because with 8 or 16 the thin pin bars take
# their neighbours' colours.
.PHONY: floorplan-image

floorplan-image: $(FLOW_DIR)/2_floorplan.def flow/floorplan_image.py
	mkdir -p runs
	$(PYTHON_EXE) flow/floorplan_image.py $< $(FLOW_DIR)/2_floorplan.png
	command -v pngquant >/dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant --force --speed 1 --output runs/prq_floorplan.png 32 -- $(FLOW_DIR)/2_floorplan.png

# Picture of a routed layout for the README: macros by unit, cell density, free and used spares
# and pin edges, drawn by KLayout from the DEF. The DEF is no prerequisite, so that a picture
# never starts a layout run, and a missing DEF stops the rule instead.
LAYOUT_DEF ?= $(METAL_DIR)/6_final.def
LAYOUT_IMAGE ?= runs/prq_base.png
LAYOUT_TITLE ?= Base with EVT_MASK, routed
LAYOUT_IMAGE_DIR ?= $(patsubst %/,%,$(dir $(LAYOUT_DEF)))

.PHONY: base-image

base-image: flow/layout_image.py
	test -f $(LAYOUT_DEF) || { echo "base-image: no layout $(LAYOUT_DEF)"; exit 1; }
	mkdir -p $(dir $(LAYOUT_IMAGE)) $(LAYOUT_IMAGE_DIR)
	$(PYTHON_EXE) flow/layout_image.py $(LAYOUT_DEF) $(LAYOUT_IMAGE_DIR)/$(notdir $(LAYOUT_IMAGE)) --title "$(LAYOUT_TITLE)" \
		$(if $(LAYOUT_CHANGED),--changed $(LAYOUT_CHANGED))
	command -v pngquant >/dev/null || { apt-get update -q && apt-get install -y -q pngquant; }
	pngquant --force --speed 1 --output $(LAYOUT_IMAGE) 32 -- $(LAYOUT_IMAGE_DIR)/$(notdir $(LAYOUT_IMAGE))

# Worst setup path of each path class at SS after placement and after the clock tree
PATHS_DIR ?= $(FLOW_DIR)/paths
PATH_STAGES ?= 3_place 4_cts

.PHONY: path-classes

path-classes: $(FLOW_DIR)/4_cts.odb flow/path_ends.tcl scripts/path_classes.py
	mkdir -p $(PATHS_DIR)
	for stage in $(PATH_STAGES); do \
		PATH_STAGE=$$stage PATH_OUT=$(PATHS_DIR)/$$stage.txt PATH_COUNT=100000 $(PINNED) $(PNR) flow/path_ends.tcl \
			> $(PATHS_DIR)/$$stage.log 2>&1 || { tail -20 $(PATHS_DIR)/$$stage.log; exit 1; }; \
	done
	python3 scripts/path_classes.py $(addprefix $(PATHS_DIR)/,$(addsuffix .txt,$(PATH_STAGES))) | tee $(PATHS_DIR)/classes.txt
