# Unit benches at both tracker bank counts and over many seeds, and the proof of the table command gap.
# Included by the top Makefile.

UNIT_BANKS ?= 8 16
UNIT_BANKS_BUILD ?= build/unit_banks
UNIT_SEEDS ?= 20
UNIT_SEEDS_BUILD ?= build/unit_seeds
TABLE_GAP_BUILD ?= build/formal

.PHONY: unit-banks unit-seeds table-gap

# Both runners, whose ingest, response and smoke benches run at each count
unit-banks:
	status=0; \
	BANKS="$(UNIT_BANKS)" UNIT_BUILD=$(UNIT_BANKS_BUILD)/req bash tb/unit/run_req.sh || status=1; \
	BANKS="$(UNIT_BANKS)" UNIT_BUILD=$(UNIT_BANKS_BUILD)/trk bash tb/unit/run_trk.sh || status=1; \
	exit $$status

# Every unit bench at seeds 1 to UNIT_SEEDS, the final drop's from a copy of its sources.
# tb/unit/run.sh fixes its seeds, so scripts/unit_banks.sh runs its benches from a copy.
unit-seeds:
	seeds="$$(seq 1 $(UNIT_SEEDS))"; status=0; \
	bash scripts/unit_banks.sh . $(UNIT_SEEDS_BUILD)/base $$seeds || status=1; \
	bash scripts/unit_banks.sh $(FINAL_DIR) $(UNIT_SEEDS_BUILD)/final $$seeds || status=1; \
	BANKS="$(UNIT_BANKS)" SEEDS="$$seeds" UNIT_BUILD=$(UNIT_SEEDS_BUILD)/req bash tb/unit/run_req.sh || status=1; \
	BANKS="$(UNIT_BANKS)" SEEDS="$$seeds" UNIT_BUILD=$(UNIT_SEEDS_BUILD)/trk bash tb/unit/run_trk.sh || status=1; \
	exit $$status

# tbl_valid of the register agent's core side stays low for two core cycles once it falls.
# Both tasks (the proof and the cover of the shortest gap) must end in PASS.
table-gap:
	rm -rf $(TABLE_GAP_BUILD)/csr_table_gap_*
	mkdir -p $(TABLE_GAP_BUILD)
	cd formal && sby -f --prefix $(CURDIR)/$(TABLE_GAP_BUILD)/csr_table_gap csr_table_gap.sby
	grep -q "^PASS" $(TABLE_GAP_BUILD)/csr_table_gap_prove/status
	grep -q "^PASS" $(TABLE_GAP_BUILD)/csr_table_gap_cover/status
