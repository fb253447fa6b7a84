# Model checks of the group protocol and the tracker bank

MODEL_OUT := build/model
MODEL_NAMES := group_protocol track_bank bank_arbiter

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_OUT)/$(name).pass) $(MODEL_OUT)/track_bank_short.fail

# The checker comes from the system's packages.
RUMUR := $(or $(shell command -v rumur),/usr/bin/rumur)

$(RUMUR):
	apt-get update -q
	apt-get install -y -q rumur

$(MODEL_OUT)/%.c: model/%.m | $(RUMUR)
	@mkdir -p $(MODEL_OUT)
	rumur --threads 4 --output $@ $<

$(MODEL_OUT)/%.run: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.run
	$< > $(MODEL_OUT)/$*.log
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep 'states, ' $(MODEL_OUT)/$*.log
	touch $@

# The bank model must still catch a bypass that keeps only two results.
$(MODEL_OUT)/track_bank_short.m: model/track_bank.m
	@mkdir -p $(MODEL_OUT)
	sed 's/^  BYPASS_DEPTH: 3;/  BYPASS_DEPTH: 2;/' $< > $@
	grep -q '^  BYPASS_DEPTH: 2;' $@

$(MODEL_OUT)/track_bank_short.c: $(MODEL_OUT)/track_bank_short.m | $(RUMUR)
	rumur --threads 4 --output $@ $<

$(MODEL_OUT)/track_bank_short.fail: $(MODEL_OUT)/track_bank_short.run
	! $< > $(MODEL_OUT)/track_bank_short.log
	grep -q 'engine reads a stale word' $(MODEL_OUT)/track_bank_short.log
	touch $@
