# Issue-number window behind a stalled fw_, on the RTL and both final drops. Included by the top Makefile.

# The final drops are built from the sources that make final-sources and make bank8-final-sources leave.
# A missing design file fails its run, and is no prerequisite, so that this target never remakes a drop.
WINDOW_DIR ?= build/window
WINDOW_SOURCES_final ?= build/final
WINDOW_SOURCES_bank8_final ?= build/bank8_final
WINDOW_MAKES_final = final-sources
WINDOW_MAKES_bank8_final = bank8-final-sources
WINDOW_BENCH = tb/own/prq_window_tb.sv
WINDOW_MODELS = models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
	models/fakeregfile_64x64.v
WINDOW_JOBS ?= 4
WINDOW_PINNED ?=
# Both scenarios run in well under a second, so a run still going after two minutes has hung.
WINDOW_TIME_LIMIT ?= 120
# An RTL folder of its own, such as the RTL before a change, and the design file that names its files
WINDOW_OLD_RTL ?=
WINDOW_OLD_DESIGN ?= design.json

# Verilator, with the options of the close pool bench
WINDOW_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(WINDOW_JOBS) -Wno-fatal -Wno-lint \
	-Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique

# $(call window_run,NAME,DESIGN,RTL,MAKE): the file list, the build, both scenarios and the verdict.
# RTL, when given, holds the design file's sources by name.
define window_run
	{ out=$(WINDOW_DIR)/$(1); rm -rf $$out && mkdir -p $$out; \
	if ! python3 scripts/window.py sources $(2) --name $(1) $(if $(3),--rtl $(3)) $(if $(4),--make $(4)) \
		--models $(WINDOW_MODELS) --bench $(WINDOW_BENCH) --out $$out/files.f > $$out/sources.txt; then \
		tee $$out/verdict.txt < $$out/sources.txt; false; \
	elif ! $(WINDOW_PINNED) $(WINDOW_VERILATOR) --top-module prq_window_tb --Mdir $$out/obj -o bench \
		-f $$out/files.f > $$out/build.log 2>&1; then \
		tail -5 $$out/build.log; echo "FAIL: $(1): the bench did not build" | tee $$out/verdict.txt; false; \
	else cat $$out/sources.txt; \
		timeout $(WINDOW_TIME_LIMIT) $(WINDOW_PINNED) $$out/obj/bench > $$out/sim.log 2>&1; exit_code=$$?; \
		python3 scripts/window.py check $$out/sim.log --name $(1) --status $$exit_code | tee $$out/verdict.txt; fi; }
endef

define window_drop
$(call window_run,$(1),"$(if $(WINDOW_SOURCES_$(1)),$(WINDOW_SOURCES_$(1))/design.json)",,$(WINDOW_MAKES_$(1)))
endef

WINDOW_RUNS = rtl final bank8_final

.PHONY: window window-old window-rtl window-final window-bank8_final

# Every run goes, whichever fails.
window: scripts/window.py $(WINDOW_BENCH)
	@set -o pipefail; status=0; \
	$(call window_run,rtl,design.json) || status=1; \
	$(call window_drop,final) || status=1; \
	$(call window_drop,bank8_final) || status=1; \
	echo; echo "Issue-number window, $$SECONDS s"; \
	for run in $(WINDOW_RUNS); do grep -h -E '^(PASS|FAIL)' $(WINDOW_DIR)/$$run/verdict.txt || \
		echo "FAIL: $$run, no verdict"; done; exit $$status

window-rtl: scripts/window.py $(WINDOW_BENCH)
	@set -o pipefail; $(call window_run,rtl,design.json)

window-final window-bank8_final: window-%: scripts/window.py $(WINDOW_BENCH)
	@set -o pipefail; $(call window_drop,$*)

# Not a landing check. On the RTL before the window was bounded, both scenarios fail.
window-old: scripts/window.py $(WINDOW_BENCH)
	@set -o pipefail; \
	if [ -z "$(WINDOW_OLD_RTL)" ]; then echo "FAIL: old: give the RTL folder in WINDOW_OLD_RTL"; exit 1; fi; \
	$(call window_run,old,$(WINDOW_OLD_DESIGN),$(WINDOW_OLD_RTL))
