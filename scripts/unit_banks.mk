# Ingest and response unit benches at eight and sixteen tracker banks. Included by the top Makefile.

UNIT_BANKS_BUILD ?= build/unit_banks

.PHONY: unit-banks
unit-banks:
	UNIT_BANKS_BUILD=$(UNIT_BANKS_BUILD) bash scripts/unit_banks.sh 8 16
