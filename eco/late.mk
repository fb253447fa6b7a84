# Late RTL changes on the routed final drops, made in place on each drop's routed layout
# (Jablonec-PRQ floorplan, Late changes). Included by the top Makefile after the drops' own rules.

LATE_DIFFS = $(sort $(wildcard eco/late/*.diff))
LATE_SCRIPTS = flow/late_eco.tcl flow/eco_netlist.py tools/netlist_eco.tcl flow/settings.tcl flow/corners.tcl

# $(call late_rules,SOURCE_DESIGN,SOURCE_DIR,LATE_DIR)
# Sources with the changes, the registers that a first synthesis of them gates and the source's synthesis
# left ungated, which the changed synthesis then keeps ungated, the change on the source's routed layout, the final
# database and GDS, and the stage's report. The clock tree is measured before and after on the
# flow's own extraction.
define late_rules
$(3)/design.json: $(1) $(LATE_DIFFS) eco/late_design.py
	mkdir -p $(3)
	python3 eco/late_design.py $(1) $(2) $(3) $(LATE_DIFFS) > $(3)/design.json.new && mv $(3)/design.json.new $(3)/design.json

$(3)/ungated.txt: $(2)/synth/prq.v $(3)/synth_free/prq.v flow/ungated_registers.py
	python3 flow/ungated_registers.py $(2)/synth/prq.v $(3)/synth_free/prq.v > $$@.new && mv $$@.new $$@
	@echo "Registers that the layout has ungated and the changed synthesis gated: $$$$(wc -l < $$@)"

$(3)/flow/5_eco.odb: $(2)/flow/6_final.odb $(3)/synth/prq.v $(LATE_SCRIPTS) $(CONSTRAINTS)_func.sdc
	mkdir -p $(3)/flow/reports $(3)/flow/logs
	rm -f $(3)/flow/reports/7_eco_*
	RESULTS_DIR=$(3)/flow REPORTS_DIR=$(3)/flow/reports ECO_START=$(2)/flow/6_final.odb ECO_NETLIST=$(3)/synth/prq.v \
		$(PINNED) $(PNR) flow/late_eco.tcl > $(3)/flow/logs/7_late_eco.log 2>&1 \
		|| { tail -40 $(3)/flow/logs/7_late_eco.log; rm -f $$@; exit 1; }
	$(call check_pnr_log,$(3)/flow/logs/7_late_eco.log,$$@)
	@cat $(3)/flow/reports/7_eco_summary.txt

$(3)/flow/6_final.def: $(3)/flow/5_eco.odb flow/final.tcl
	RESULTS_DIR=$(3)/flow REPORTS_DIR=$(3)/flow/reports $(PINNED) $(PNR) flow/final.tcl > $(3)/flow/logs/6_final.log 2>&1 \
		|| { tail -40 $(3)/flow/logs/6_final.log; rm -f $$@; exit 1; }
	$(call check_pnr_log,$(3)/flow/logs/6_final.log,$$@)
	@cat $(3)/flow/reports/6_final_timing.txt

$(3)/flow/6_final.gds: $(3)/flow/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $$< $$@ prq > $(3)/flow/logs/6_gds.log 2>&1 || { tail -20 $(3)/flow/logs/6_gds.log; rm -f $$@; exit 1; }

$(3)/flow/reports/7_eco_report.txt: $(3)/flow/6_final.gds flow/eco_report.py scripts/clock_tree.py scripts/clock_tree.tcl
	rm -rf $(3)/flow/clock_before $(3)/flow/clock_after
	$(PINNED) python3 scripts/clock_tree.py $(2)/flow/6_final.def --spef $(2)/flow/6_final.spef --func-sdc $(CONSTRAINTS)_func.sdc \
		--shift-sdc $(CONSTRAINTS)_shift.sdc --skew-limit $(OWN_SKEW_PS) --stage final --jobs 6 \
		--out $(3)/flow/clock_before > $(3)/flow/logs/7_clock_before.log 2>&1 || true
	$(PINNED) python3 scripts/clock_tree.py $(3)/flow/6_final.def --spef $(3)/flow/6_final.spef --func-sdc $(CONSTRAINTS)_func.sdc \
		--shift-sdc $(CONSTRAINTS)_shift.sdc --skew-limit $(OWN_SKEW_PS) --stage final --jobs 6 \
		--out $(3)/flow/clock_after > $(3)/flow/logs/7_clock_after.log 2>&1 || true
	python3 flow/eco_report.py $(3)/flow --before-def $(2)/flow/6_final.def --after-def $(3)/flow/6_final.def \
		--before-clock $(3)/flow/clock_before/clock_tree.json --after-clock $(3)/flow/clock_after/clock_tree.json --out $$@
endef

$(eval $(call late_rules,$(FINAL_DESIGN),$(FINAL_DIR),$(FINAL_LATE_DIR)))
$(eval $(call late_rules,$(BANK8_FINAL_DESIGN),$(BANK8_FINAL_DIR),$(BANK8_FINAL_LATE_DIR)))

.PHONY: final-late bank8-final-late final-late-sources bank8-final-late-sources

final-late-sources: $(FINAL_LATE_DIR)/design.json
bank8-final-late-sources: $(BANK8_FINAL_LATE_DIR)/design.json

# The layouts are built first, by their own rules, so that the change starts from them as committed.
# The changed sources are synthesized by the rules of every synthesis, and floorplanned as the drop
# was, so that our own checks measure the changed synthesis on the same floorplan.
final-late: final-layout $(FINAL_LATE_DIR)/design.json
	$(MAKE) --no-print-directory DESIGN_JSON=$(FINAL_LATE_DIR)/design.json SYNTH_DIR=$(FINAL_LATE_DIR)/synth_free synth
	$(MAKE) --no-print-directory DESIGN_JSON=$(FINAL_LATE_DIR)/design.json SYNTH_DIR=$(FINAL_LATE_DIR)/synth \
		SYNTH_UNGATED=$(FINAL_LATE_DIR)/ungated.txt synth
	$(MAKE) --no-print-directory $(FINAL_LATE_VARS) floorplan
	$(MAKE) --no-print-directory $(FINAL_LATE_DIR)/flow/reports/7_eco_report.txt

bank8-final-late: bank8-final-layout $(BANK8_FINAL_LATE_DIR)/design.json
	$(MAKE) --no-print-directory DESIGN_JSON=$(BANK8_FINAL_LATE_DIR)/design.json SYNTH_DIR=$(BANK8_FINAL_LATE_DIR)/synth_free synth
	$(MAKE) --no-print-directory DESIGN_JSON=$(BANK8_FINAL_LATE_DIR)/design.json SYNTH_DIR=$(BANK8_FINAL_LATE_DIR)/synth \
		SYNTH_UNGATED=$(BANK8_FINAL_LATE_DIR)/ungated.txt synth
	$(MAKE) --no-print-directory $(BANK8_FINAL_LATE_VARS) floorplan
	$(MAKE) --no-print-directory $(BANK8_FINAL_LATE_DIR)/flow/reports/7_eco_report.txt
