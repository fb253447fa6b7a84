# Our own measurements of the targets that sign-off does not measure, included by the top Makefile

include tools/simulator.mk

OWN_DIR ?= build/own
OWN_STAGE ?= final
ifeq ($(OWN_STAGE),placed)
OWN_DEF ?= $(FLOW_DIR)/3_place.def
OWN_NETLIST ?= $(FLOW_DIR)/3_place.v
OWN_SPEF ?=
else
OWN_DEF ?= $(FLOW_DIR)/6_final.def
OWN_NETLIST ?= $(FLOW_DIR)/6_final.v
# Skew is read on sign-off's own extraction of each corner, which the whole run leaves behind.
OWN_SIGNOFF_DIR ?= build/signoff/full
OWN_CASES ?= tests/cases/
OWN_SPEF ?= $(OWN_SIGNOFF_DIR)/parasitics/{corner}.spef
endif
OWN_OUT = $(OWN_DIR)/$(OWN_STAGE)
OWN_LINES = $(OWN_DIR)/lines/$(OWN_STAGE)

# Limits, from the Jablonec-PRQ specification (Clock gating) and the Jablonec-PRQ floorplan (Outline).
# The layout's utilization bound is ours: the floorplan expects 60% once scan, repairs and taps are in.
OWN_FLOORPLAN_UTILIZATION = --low 48 --high 52
OWN_LAYOUT_UTILIZATION = --low 45 --high 65
OWN_SLVT_PCT = 35
OWN_GATED_PCT = 90
OWN_HOLD_PCT = 10
OWN_SKEW_PS = 80
OWN_IDLE_PCT = 15
# core_clk period of the power simulations, the grade's
OWN_PERIOD_NS ?= 1.111
# Spare area against the standard cells' and the farthest any cell may be from a free spare of each
# kind, from the Jablonec-PRQ floorplan (Spare cells)
OWN_SPARE_AREA = --area-low 1.5 --area-high 2.5
OWN_SPARE_DISTANCE = --max-distance 20
OWN_SPARE_REACH ?= $(OWN_SPARE_DISTANCE)
OWN_SPARE_KINDS = DFFHQNx1,AOI22xp5,AND2x2,AO22x1,NAND2xp5,NOR2xp33,NOR3xp33,INVx2,BUFx2,HB1xp67

OWN_MODELS = models/ICGx1_ASAP7_75t_R.v models/ICGx4_ASAP7_75t_R.v models/ICGx5_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
	models/fakeregfile_64x64.v
OWN_CHECKS = utilization slvt gated hold clock scan reset power spares outputs
OWN_LANDING = utilization slvt gated scan spares

comma := ,

# A check's lines go to its own file and to the screen, and its exit status is kept.
own_record = set -o pipefail; mkdir -p $(OWN_LINES); { $(1); } 2>&1 | tee $(OWN_LINES)/$(2).txt

.PHONY: own-checks own-landing $(addprefix own-,$(OWN_CHECKS)) own-cells

own-checks:
	@$(call own_summary,$(OWN_CHECKS))

# The cheap checks, on the placed design
own-landing:
	@$(MAKE) --no-print-directory OWN_STAGE=placed own-summary-landing

.PHONY: own-summary-landing
own-summary-landing:
	@$(call own_summary,$(OWN_LANDING))

define own_summary
	rm -rf $(OWN_LINES); status=0; \
	for check in $(1); do $(MAKE) --no-print-directory OWN_STAGE=$(OWN_STAGE) own-$$check || status=1; done; \
	echo; echo "Own checks on the $(OWN_STAGE) design ($(OWN_DEF))"; \
	for check in $(1); do \
		if [ -s $(OWN_LINES)/$$check.txt ]; then grep -E 'PASS|FAIL|N/A' $(OWN_LINES)/$$check.txt || \
			echo "$$check: FAIL, no result line"; else echo "$$check: FAIL, no result"; fi; \
	done; exit $$status
endef

# 1. Utilization of the core less macros, at the floorplan and on the layout
# Both stages are measured, whichever fails.
own-utilization:
	@$(call own_record, mkdir -p $(OWN_OUT) && \
		{ python3 scripts/utilization.py $(FLOW_DIR)/2_floorplan.def --synthesized --stage floorplan \
			$(OWN_FLOORPLAN_UTILIZATION) --out $(OWN_DIR)/utilization_floorplan.json; floorplan=$$?; \
		python3 scripts/utilization.py $(OWN_DEF) --stage $(OWN_STAGE) $(OWN_LAYOUT_UTILIZATION) \
			--out $(OWN_OUT)/utilization.json; layout=$$?; [ $$floorplan -eq 0 ] && [ $$layout -eq 0 ]; },utilization)

# 2. SLVT share
own-slvt:
	@$(call own_record, mkdir -p $(OWN_OUT) && \
		python3 scripts/slvt_share.py $(OWN_DEF) --limit $(OWN_SLVT_PCT) --out $(OWN_OUT)/slvt.json,slvt)

# 3. Flops behind a clock gate
own-gated:
	@$(call own_record, mkdir -p $(OWN_OUT) && \
		python3 scripts/gated_flops.py $(OWN_NETLIST) --limit $(OWN_GATED_PCT) --out $(OWN_OUT)/gated.json,gated)

# 4. Hold buffers, by the router's names for them
own-hold:
	@$(call own_record, python3 scripts/hold_buffers.py $(OWN_NETLIST) --limit $(OWN_HOLD_PCT) \
		--stage $(OWN_STAGE) --out $(OWN_OUT)/hold,hold)

# 5 and 6. Skew across core_clk sinks, and slew at every clock-tree pin against each mode's limit
own-clock:
	@$(call own_record, python3 scripts/clock_tree.py $(OWN_DEF) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) \
		--func-sdc $(CONSTRAINTS)_func.sdc --shift-sdc $(CONSTRAINTS)_shift.sdc --skew-limit $(OWN_SKEW_PS) \
		--stage $(OWN_STAGE) --out $(OWN_OUT)/clock,clock)

# Hold buffers by the stage that added them, the mode and corner that need them and their path
# class, on the final layout with sign-off's extraction. A measurement, not one of the checks.
.PHONY: hold-breakdown
hold-breakdown:
	python3 scripts/hold_breakdown.py $(FLOW_DIR) $(if $(OWN_SPEF),--spef '$(OWN_SPEF)') --cores 0-7 --threads 8 \
		--out $(OWN_DIR)/hold_breakdown

# Cell models for the netlist simulations
own-cells:
	mkdir -p $(OWN_OUT)
	python3 scripts/cell_models.py $(OWN_NETLIST) --out $(OWN_OUT)/cells.v

# 7. Scan shift through every chain
own-scan: own-cells
	@$(call own_record, python3 scripts/scan_chains.py prepare $(OWN_NETLIST) --out $(OWN_OUT)/scan && \
		printf '%s\n' $(OWN_OUT)/cells.v $(OWN_MODELS) $(OWN_NETLIST) $(OWN_OUT)/scan/prq_scan_tb.sv \
			> $(OWN_OUT)/scan/files.f && \
		{ $(call four_state_netlist,$(OWN_OUT)/scan/files.f,prq_scan_tb,$(OWN_OUT)/scan/sim.log) || \
			{ tail -5 $(OWN_OUT)/scan/sim.log; echo "FAIL: scan shift simulation"; exit 1; }; } && \
		python3 scripts/scan_chains.py check $(OWN_OUT)/scan/sim.log --stage $(OWN_STAGE) --out $(OWN_OUT)/scan,scan)

# 8. Control outputs known after the minimum reset, on the RTL and the netlist
own-reset: own-cells
	@$(call own_record, mkdir -p $(OWN_OUT)/reset && \
		python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $(OWN_OUT)/reset/design.f && \
		printf '%s\n' $(OWN_MODELS) $$(cat $(OWN_OUT)/reset/design.f) tb/own/prq_reset_tb.sv > $(OWN_OUT)/reset/rtl.f && \
		printf '%s\n' $(OWN_OUT)/cells.v $(OWN_MODELS) $(OWN_NETLIST) tb/own/prq_reset_tb.sv > $(OWN_OUT)/reset/netlist.f && \
		{ $(call four_state_rtl,$(OWN_OUT)/reset/rtl.f,prq_reset_tb,$(OWN_OUT)/reset/rtl.log) || true; } && \
		{ $(call four_state_netlist,$(OWN_OUT)/reset/netlist.f,prq_reset_tb,$(OWN_OUT)/reset/netlist.log) || true; } && \
		python3 scripts/reset_outputs.py $(OWN_OUT)/reset/rtl.log $(OWN_OUT)/reset/netlist.log --stage $(OWN_STAGE),reset)

# 9. Idle standard-cell power against the workload's
own-power: own-cells
	@$(call own_record, mkdir -p $(OWN_OUT)/power && \
		python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))' \
			> $(OWN_OUT)/power/design.f && \
		printf '%s\n' $(OWN_MODELS) $$(cat $(OWN_OUT)/power/design.f) tb/own/prq_power_tb.sv > $(OWN_OUT)/power/rtl.f && \
		python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' \
			> $(OWN_OUT)/power/bench.f && \
		printf '%s\n' $(OWN_OUT)/cells.v $(OWN_MODELS) $(OWN_NETLIST) $$(cat $(OWN_OUT)/power/bench.f) \
			tb/own/prq_power_tb.sv > $(OWN_OUT)/power/netlist.f && \
		$(call four_state_rtl,$(OWN_OUT)/power/rtl.f,prq_power_tb,$(OWN_OUT)/power/windows.log,\
			+test=workload +cases=$(OWN_CASES) +period_ns=$(OWN_PERIOD_NS)) && \
		for window in traffic idle; do \
			limits=$$(python3 scripts/power.py window $$window $(OWN_OUT)/power/windows.log) && \
			$(call four_state_netlist,$(OWN_OUT)/power/netlist.f,prq_power_tb,$(OWN_OUT)/power/$$window.log,\
				+test=workload +cases=$(OWN_CASES) +period_ns=$(OWN_PERIOD_NS) $$limits +vcd=$(OWN_OUT)/power/$$window.vcd) || exit 1; \
		done && \
		python3 scripts/power.py measure $(OWN_DEF) $(if $(OWN_SPEF),--spef $(OWN_SPEF)) --sdc $(CONSTRAINTS)_func.sdc \
			--limit $(OWN_IDLE_PCT) --stage $(OWN_STAGE) --out $(OWN_OUT)/power,power)

# 10. Spare cells: count, area and reach of each kind, fixed and tied off while free
# Global placement leaves cells off their rows, so the reach is judged on the layout only.
own-spares:
	@$(call own_record, mkdir -p $(OWN_OUT) && \
		python3 scripts/spares.py $(OWN_DEF) --stage $(OWN_STAGE) $(OWN_SPARE_AREA) \
			$(if $(filter placed,$(OWN_STAGE)),,$(OWN_SPARE_REACH)) --kinds $(subst $(comma),_ASAP7_75t_R$(comma),$(OWN_SPARE_KINDS))_ASAP7_75t_R \
			--out $(OWN_OUT)/spares.json,spares)

# 11. Every output port the only load of its net, once the clock tree stage has buffered them
own-outputs:
	@$(call own_record, mkdir -p $(OWN_OUT) && \
		python3 scripts/output_ports.py $(OWN_DEF) --out $(OWN_OUT)/outputs.json,outputs)

# Worst setup path of each one-cycle loop at SS, on a routed database with sign-off's SS extraction,
# and the table of the lists in LOOP_TABLE. The loops are those of the Jablonec-PRQ specification
# (One-cycle loops), with a wildcard over the banks, and the final drop adds its quota and
# refused-group loops (LOOP_SET=final). The database is no prerequisite, so that the table never starts a layout run.
LOOP_DIR ?= build/loops
LOOP_CONFIG ?= base
LOOP_DB ?= $(METAL_DIR)/6_final.odb
LOOP_SPEF ?= build/signoff/full/parasitics/SS.spef
LOOP_OUT ?= $(LOOP_DIR)/$(LOOP_CONFIG).txt
LOOP_TABLE ?= $(LOOP_OUT)
LOOPS_base = tracker_bank {u_tracker.g_bank[*].u_bank.result_word_q[0][*]* u_tracker.g_bank[*].u_bank.result_valid_q[0]*} \
	ring {u_ring.result_pointer_q[0][*]*}
LOOPS_final = $(LOOPS_base) quota {u_ring.u_quota.over_q*} refused_group {u_ring.listed_q*}
LOOP_SET ?= base
LOOPS ?= $(LOOPS_$(LOOP_SET))

.PHONY: loops

loops: flow/loop_paths.tcl scripts/loop_table.py
	mkdir -p $(LOOP_DIR) $(dir $(LOOP_OUT))
	LOOP_CONFIG=$(LOOP_CONFIG) LOOP_DB=$(LOOP_DB) LOOP_SPEF=$(LOOP_SPEF) LOOP_OUT=$(LOOP_OUT) LOOP_LIST='$(LOOPS)' \
		$(PINNED) $(PNR) flow/loop_paths.tcl > $(LOOP_DIR)/$(LOOP_CONFIG).log 2>&1 \
		|| { grep -E '^(FAIL|parasitics|[a-z_]+: [0-9]+ registers)' $(LOOP_DIR)/$(LOOP_CONFIG).log || tail -20 $(LOOP_DIR)/$(LOOP_CONFIG).log; exit 1; }
	$(call check_pnr_log,$(LOOP_DIR)/$(LOOP_CONFIG).log,$(LOOP_OUT))
	@grep -E '^(parasitics|[a-z_]+: [0-9]+ registers)' $(LOOP_DIR)/$(LOOP_CONFIG).log
	python3 scripts/loop_table.py $(LOOP_TABLE) --rst --out $(LOOP_DIR)/loops.rst
	python3 scripts/loop_table.py $(LOOP_TABLE) | tee $(LOOP_DIR)/loops.txt
