# Four-state simulator runs of our own checks, included by scripts/own.mk

FOUR_STATE_SIM = poppy sim --threads 4

# $(call four_state_rtl,FILE_LIST,TOP,LOG,PLUSARGS) and the same for netlists, without specify blocks
four_state_rtl = $(FOUR_STATE_SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1
four_state_netlist = $(FOUR_STATE_SIM) -nospecify -f $(1) --top $(2) $(4) > $(3) 2>&1

# $(call seeded_rtl,FILE_LIST,TOP,LOG,SEED,PLUSARGS), with the simulator's own seed pinned as well
seeded_rtl = $(FOUR_STATE_SIM) --seed $(4) -f $(1) --top $(2) $(5) > $(3) 2>&1
