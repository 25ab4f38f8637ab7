ROOT := ../../..
BUILD := $(ROOT)/build/unit/specmul
SEED ?= 1

LINT_OFF := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: run poppy vectors

run: $(BUILD)/tb vectors
	$(BUILD)/tb +vectors=$(BUILD)/vectors

poppy: vectors
	poppy sim -f files.f --top tb_specmul --seed $(SEED) +vectors=$(BUILD)/vectors

vectors:
	mkdir -p $(BUILD)/vectors
	python3 gen.py $(SEED) $(BUILD)/vectors

$(BUILD)/tb: files.f tb_specmul.sv $(wildcard $(ROOT)/rtl/*.sv)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 $(LINT_OFF) --top-module tb_specmul -f files.f --Mdir $(BUILD)/obj -o ../tb
