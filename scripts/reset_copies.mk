# Flops that another domain's reset copy decides, on the first stepping, the base and the final drop.
# Included by the top Makefile.

RESET_COPIES_DIR ?= build/reset_copies
RESET_COPIES_MODELS = models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
	models/fakeregfile_64x64.v
# Each raw reset belongs to the clock named with it, and the check reads functional mode.
RESET_COPIES_FLAGS = --domain core_rst_n=core_clk --domain reg_rst_n=reg_clk --constant test_mode=0 \
	--constant scan_en=0 --models $(RESET_COPIES_MODELS)

# $(call reset_copies_run,NAME,DESIGN): one elaboration and its list, in the background
define reset_copies_run
	{ mkdir -p $(RESET_COPIES_DIR)/$(1) && python3 scripts/reset_copies.py $(2) --name $(1) $(RESET_COPIES_FLAGS) \
		--keep $(RESET_COPIES_DIR)/$(1) > $(RESET_COPIES_DIR)/$(1)/verdict.txt 2>&1; } &
endef

.PHONY: reset-copies

# The three elaborations run side by side, and every one goes, whichever fails.
reset-copies: scripts/reset_copies.py $(EVT_DESIGN) $(FINAL_DESIGN)
	@status=0; \
	$(call reset_copies_run,first_stepping,design.json) \
	$(call reset_copies_run,base,$(EVT_DESIGN)) \
	$(call reset_copies_run,final,$(FINAL_DESIGN)) \
	wait; \
	for run in first_stepping base final; do cat $(RESET_COPIES_DIR)/$$run/verdict.txt; \
		grep -q '^PASS' $(RESET_COPIES_DIR)/$$run/verdict.txt || status=1; done; exit $$status
