# Occupancy check of the 15-entry close pool on copies of both final drops. Included by the top Makefile.

# The drops' sources come from make final-sources and make bank8-final-sources. Their design files are
# checked here instead of being prerequisites, so that this target never rebuilds either drop.
CLOSE_POOL_DIR ?= build/close_pool
CLOSE_POOL_SOURCES_final ?= build/final
CLOSE_POOL_SOURCES_bank8_final ?= build/bank8_final
CLOSE_POOL_MAKES_final = final-sources
CLOSE_POOL_MAKES_bank8_final = bank8-final-sources
CLOSE_POOL_CHANGE = eco/late/close_pool.diff
CLOSE_POOL_BENCH = tb/own/prq_close_pool_tb.sv
CLOSE_POOL_MODELS = models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
	models/fakeregfile_64x64.v
CLOSE_POOL_SEED ?= 1
CLOSE_POOL_JOBS ?= 4
# The quota run takes under a second, so a run still going after two minutes has hung.
CLOSE_POOL_TIME_LIMIT ?= 120

# Sign-off's options for the bench in Verilator
CLOSE_POOL_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(CLOSE_POOL_JOBS) -Wno-fatal -Wno-lint \
	-Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique

# $(call close_pool_run,NAME,DROP,DEPTH,EXPECT): a copy of DROP with the change, CLOSE_DEPTH set to DEPTH
# when it is not the change's own 15, its quota run and the verdict, pass or overflow.
define close_pool_run
	{ out=$(CLOSE_POOL_DIR)/$(1); source=$(CLOSE_POOL_SOURCES_$(2)); rm -rf $$out && mkdir -p $$out; \
	if [ ! -f $$source/design.json ]; then \
		echo "FAIL: $(1): no $$source/design.json (make $(CLOSE_POOL_MAKES_$(2)))" | tee $$out/verdict.txt; false; \
	elif ! python3 scripts/close_pool.py sources $$source $$out --change $(CLOSE_POOL_CHANGE) \
		$(if $(filter-out 15,$(3)),--depth $(3)) --bench $(CLOSE_POOL_BENCH) --models $(CLOSE_POOL_MODELS) \
		> $$out/sources.txt; then cat $$out/sources.txt | tee $$out/verdict.txt; false; \
	elif ! $(CLOSE_POOL_VERILATOR) --top-module prq_close_pool_tb --Mdir $$out/obj -o bench -f $$out/files.f \
		> $$out/build.log 2>&1; then \
		tail -5 $$out/build.log; echo "FAIL: $(1): the bench did not build" | tee $$out/verdict.txt; false; \
	else cat $$out/sources.txt; \
		timeout $(CLOSE_POOL_TIME_LIMIT) $$out/obj/bench +verilator+seed+$(CLOSE_POOL_SEED) $$(cat $$out/plusargs.txt) \
			> $$out/sim.log 2>&1; exit_code=$$?; \
		python3 scripts/close_pool.py check $$out/sim.log --name $(1) --status $$exit_code --depth $(3) \
			--expect $(4) | tee $$out/verdict.txt; fi; }
endef

.PHONY: close-pool

# Every run goes, whichever fails. The 14-entry copy must fail, which shows that the check can.
close-pool: scripts/close_pool.py $(CLOSE_POOL_BENCH) $(CLOSE_POOL_CHANGE)
	@set -o pipefail; status=0; \
	$(call close_pool_run,final,final,15,pass) || status=1; \
	$(call close_pool_run,bank8_final,bank8_final,15,pass) || status=1; \
	$(call close_pool_run,final_14,final,14,overflow) || status=1; \
	echo; echo "Close pool, seed $(CLOSE_POOL_SEED), $$SECONDS s"; \
	for run in final bank8_final final_14; do grep -h -E '^(PASS|FAIL)' $(CLOSE_POOL_DIR)/$$run/verdict.txt || \
		echo "FAIL: $$run, no verdict"; done; exit $$status
