ROOT := ../../..
BUILD := $(ROOT)/build/unit/ifft
SEED ?= 1

LINT_OFF := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: run vectors

run: $(BUILD)/tb vectors
	$(BUILD)/tb +vectors=$(BUILD)/vectors

vectors:
	python3 ifft_vectors.py --seed $(SEED) --out $(BUILD)/vectors

$(BUILD)/tb: files.f tb_acq_ifft.sv $(wildcard $(ROOT)/rtl/*.sv)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 $(LINT_OFF) --top-module tb_acq_ifft -F files.f --Mdir $(BUILD)/obj -o ../tb
