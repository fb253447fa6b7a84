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

.PHONY: test function early cases signoff

# Landing checks
test: function place check-floorplan own-landing equivalence early final-function final-unit

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Bench cases come from the reference model.
cases:
	python3 tests/gen_cases.py

# Whole sign-off of both revisions, both modes and every corner, each followed by our own checks
signoff: $(FLOW_DIR)/6_final.gds
	status=0; $(SIGNOFF) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory hold-breakdown || status=1; \
	$(MAKE) --no-print-directory final-signoff || status=1; exit $$status
