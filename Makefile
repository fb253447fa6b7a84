# Jablonec-PRQ build
SHELL := /bin/bash

SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/prq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/own.mk
include eco/final.mk
include eco/evt.mk
include eco/grade.mk
include eco/bank8.mk
include eco/late.mk
include eco/slew.mk
include scripts/refusal.mk
include scripts/unit_banks.mk
include scripts/close_pool.mk
include scripts/window.mk
include scripts/reset_copies.mk

.PHONY: test function early cases signoff constraints check-constraints

# Landing checks
test: check-constraints function place check-floorplan own-landing equivalence early final-function final-unit \
	bank8-function bank8-place bank8-check-floorplan bank8-final-function \
	refusal-rate unit-banks table-gap close-pool window reset-copies

function: $(EVT_DESIGN)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_DIR)/3_place.def $(EVT_DESIGN)
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Constraints of every speed grade come from one source.
constraints:
	python3 scripts/constraints.py

check-constraints:
	python3 scripts/constraints.py --check

# Bench cases come from the reference model.
cases:
	python3 tests/gen_cases.py

# Synthesis of the base with EVT_MASK, which sign-off compares with the changed layout
.PHONY: evt-synth
evt-synth: $(EVT_DESIGN)
	$(MAKE) --no-print-directory DESIGN_JSON=$(EVT_DESIGN) SYNTH_DIR=$(EVT_DIR)/synth synth

# Whole sign-off of both revisions, the 1.0 GHz grade, the eight-bank derivative and its final drop,
# both modes and every corner, each followed by our own checks and its hand-off views, read back at SS, TT and FF.
# The base is the first stepping's layout with its spares, changed in metal to add EVT_MASK, and
# is held to that layout. Its spares' reach was judged on the first stepping and is only measured
# here, and its hold buffers are broken down on the first stepping's stages.
EVT_OWN = OWN_DEF=$(METAL_DIR)/6_final.def OWN_NETLIST=$(METAL_DIR)/6_final.v DESIGN_JSON=$(EVT_DESIGN) OWN_SPARE_REACH=

signoff: $(METAL_DIR)/6_final.gds evt-synth
	status=0; $(SIGNOFF) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory $(EVT_OWN) own-checks || status=1; \
	$(MAKE) --no-print-directory OWN_SPEF= hold-breakdown || status=1; \
	$(MAKE) --no-print-directory metal-views || status=1; \
	$(MAKE) --no-print-directory final-signoff || status=1; \
	$(MAKE) --no-print-directory final-views || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	$(MAKE) --no-print-directory grade-views || status=1; \
	$(MAKE) --no-print-directory bank8-signoff || status=1; \
	$(MAKE) --no-print-directory bank8-views || status=1; \
	$(MAKE) --no-print-directory bank8-final-signoff || status=1; \
	$(MAKE) --no-print-directory bank8-final-views || status=1; \
	$(MAKE) --no-print-directory loop-table || status=1; exit $$status

# One-cycle loops of every configuration at SS, on each sign-off's own extraction
LOOP_CONFIGS = base final grade bank8 bank8_final

.PHONY: loop-table
loop-table:
	$(MAKE) --no-print-directory loops LOOP_CONFIG=base LOOP_DB=$(METAL_DIR)/6_final.odb \
		LOOP_SPEF=build/signoff/full/parasitics/SS.spef
	$(MAKE) --no-print-directory loops LOOP_CONFIG=final LOOP_SET=final LOOP_DB=$(FINAL_LATE_DIR)/flow/6_final.odb \
		LOOP_SPEF=build/signoff/final/parasitics/SS.spef
	$(MAKE) --no-print-directory loops LOOP_CONFIG=grade LOOP_DB=$(GRADE_SLEW_FLOW)/6_final.odb \
		LOOP_SPEF=build/signoff/grade/parasitics/SS.spef CONSTRAINTS=$(GRADE_CONSTRAINTS)
	$(MAKE) --no-print-directory loops LOOP_CONFIG=bank8 LOOP_DB=$(BANK8_SLEW_FLOW)/6_final.odb \
		LOOP_SPEF=build/signoff/bank8/parasitics/SS.spef
	$(MAKE) --no-print-directory loops LOOP_CONFIG=bank8_final LOOP_SET=final LOOP_DB=$(BANK8_FINAL_LATE_DIR)/flow/6_final.odb \
		LOOP_SPEF=build/signoff/bank8_final/parasitics/SS.spef \
		LOOP_TABLE="$(foreach config,$(LOOP_CONFIGS),build/loops/$(config).txt)"
