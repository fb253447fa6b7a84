# The base with EVT_MASK, patched in build/evt beside the first stepping. Included by the top Makefile.

EVT_DIR = build/evt
EVT_DESIGN = $(EVT_DIR)/design.json

.PHONY: evt-sources

# Sources
# rtl/ stays the first stepping's RTL, so the change is made on copies.
evt-sources: $(EVT_DESIGN)

$(EVT_DESIGN): design.json eco/evt_design.py eco/evt_mask_rtl.patch $(wildcard rtl/*.sv tb/*.sv tb/unit/* tests/cases/*)
	rm -rf $(EVT_DIR)/rtl $(EVT_DIR)/tb
	mkdir -p $(EVT_DIR)
	cp -r rtl tb $(EVT_DIR)/
	patch -p1 -s --fuzz=0 -d $(EVT_DIR) < eco/evt_mask_rtl.patch
	python3 eco/evt_design.py design.json $(EVT_DIR) > $@.new && mv $@.new $@
