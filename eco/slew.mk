# Slew stage on the routed layouts that need it (flow/slew_eco.tcl): each driver of a pin above its
# aim on the final wires takes a faster flavour of the same cell, which keeps every placement and
# wire. Included by the top Makefile after the layouts' own rules.

# Sign-off's extraction read up to 7 ps above the layout's on the derivative's data pins (324.2 against
# 317.4 ps at hold9727/A in run r17), so data is held 20 ps inside the 320 ps limit. Clock pins keep
# the tree's aim.
SLEW_DATA_AIM = 300

# $(call slew_rules,SOURCE_FLOW,SLEW_FLOW,CONSTRAINTS,ENVIRONMENT)
define slew_rules
$(2)/5_eco.odb: $(1)/6_final.gds flow/slew_eco.tcl $(3)_func.sdc
	mkdir -p $(2)/reports $(2)/logs
	RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports ECO_START=$(1)/6_final.odb SLEW_SPEF=$(1)/6_final.spef \
		CONSTRAINTS=$(3) CLOCK_SLEW_AIM=$(NEW_LAYOUT_SLEW_AIM) DATA_SLEW_AIM=$(SLEW_DATA_AIM) $(4) \
		$(PINNED) $(PNR) flow/slew_eco.tcl > $(2)/logs/7_slew.log 2>&1 \
		|| { tail -40 $(2)/logs/7_slew.log; rm -f $$@; exit 1; }
	$(call check_pnr_log,$(2)/logs/7_slew.log,$$@)
	@cat $(2)/reports/7_slew_summary.txt

$(2)/6_final.def: $(2)/5_eco.odb flow/final.tcl
	RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports CONSTRAINTS=$(3) $(4) $(PINNED) $(PNR) flow/final.tcl \
		> $(2)/logs/6_final.log 2>&1 || { tail -40 $(2)/logs/6_final.log; rm -f $$@; exit 1; }
	$(call check_pnr_log,$(2)/logs/6_final.log,$$@)
	@cat $(2)/reports/6_final_timing.txt

$(2)/6_final.gds: $(2)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $$< $$@ prq > $(2)/logs/6_gds.log 2>&1 || { tail -20 $(2)/logs/6_gds.log; rm -f $$@; exit 1; }
endef

$(eval $(call slew_rules,$(GRADE_DIR)/flow,$(GRADE_SLEW_FLOW),$(GRADE_CONSTRAINTS),))
$(eval $(call slew_rules,$(BANK8_DIR)/flow,$(BANK8_SLEW_FLOW),constraints/prq,CORE_WIDTH=$(BANK8_WIDTH) CORE_HEIGHT=$(BANK8_HEIGHT)))
