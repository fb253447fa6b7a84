# Refusal rate of new tracker groups at sixteen and eight banks, on the RTL. Included by the top Makefile.

ifndef FOUR_STATE_SIM
include tools/simulator.mk
endif

REFUSAL_DIR ?= build/refusal
REFUSAL_SEED ?= 1
REFUSAL_COUNTS ?= 16 8
REFUSAL_DESIGN_16 ?= $(EVT_DESIGN)
REFUSAL_DESIGN_8 ?= $(BANK8_DESIGN)
REFUSAL_MODELS = $(OWN_MODELS)
REFUSAL_BENCH = tb/own/prq_refusal_tb.sv

# Workload of the Jablonec-PRQ specification (Eight-bank derivative, Throughput): 0.45 new groups a
# cycle, each live 200 cycles. The window gives about 45,000 offers, so one binomial sigma is 0.10
# points at sixteen banks and 0.13 at eight.
REFUSAL_RATE = 0.45
REFUSAL_LIFETIME = 200
REFUSAL_STREAMS = 256
REFUSAL_WARMUP = 1000
REFUSAL_WINDOW = 100000
REFUSAL_SIGMAS ?= 3
REFUSAL_PLUSARGS = +seed=$(REFUSAL_SEED) +streams=$(REFUSAL_STREAMS) +rate=$(REFUSAL_RATE) \
	+lifetime=$(REFUSAL_LIFETIME) +warmup=$(REFUSAL_WARMUP) +window=$(REFUSAL_WINDOW)

# $(call refusal_count,BANKS): copies of the sources, the run and its verdict. The sources are copied,
# so that the folder keeps what was measured.
define refusal_count
	{ out=$(REFUSAL_DIR)/banks$(1); rm -rf $$out && mkdir -p $$out && \
	if [ -z "$(REFUSAL_DESIGN_$(1))" ]; then echo "FAIL: no sources for $(1) banks" | tee $$out/verdict.txt; false; \
	elif ! python3 scripts/refusal_rate.py sources $(REFUSAL_DESIGN_$(1)) --out $$out --models $(REFUSAL_MODELS) \
		--bench $(REFUSAL_BENCH) > $$out/verdict.txt; then cat $$out/verdict.txt; false; \
	elif ! $(call seeded_rtl,$$out/files.f,prq_refusal_tb,$$out/sim.log,$(REFUSAL_SEED),$(REFUSAL_PLUSARGS)); then \
		tail -5 $$out/sim.log; echo "FAIL: $(1) banks, the simulation ended in error" | tee $$out/verdict.txt; false; \
	else python3 scripts/refusal_rate.py check $$out/sim.log --banks $(1) --sigmas $(REFUSAL_SIGMAS) \
		--offer-rate $(REFUSAL_RATE) --lifetime $(REFUSAL_LIFETIME) --out $$out/rate.json | tee $$out/verdict.txt; fi; }
endef

.PHONY: refusal-rate

# Both counts run, whichever fails.
refusal-rate: scripts/refusal_rate.py $(REFUSAL_BENCH) $(foreach banks,$(REFUSAL_COUNTS),$(REFUSAL_DESIGN_$(banks)))
	@set -o pipefail; status=0; \
	$(foreach banks,$(REFUSAL_COUNTS),$(call refusal_count,$(banks)) || status=1;) \
	echo; echo "Refusal rate, seed $(REFUSAL_SEED)"; \
	for banks in $(REFUSAL_COUNTS); do grep -h -E '^(PASS|FAIL)' $(REFUSAL_DIR)/banks$$banks/verdict.txt || \
		echo "FAIL: $$banks banks, no verdict"; done; exit $$status

refusal-rate-%: scripts/refusal_rate.py $(REFUSAL_BENCH) $(REFUSAL_DESIGN_16) $(REFUSAL_DESIGN_8)
	@set -o pipefail; $(call refusal_count,$*)
