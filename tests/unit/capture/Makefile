ROOT := ../../..
BUILD := $(ROOT)/build/unit/capture
SEED ?= 1
ITERATIONS ?= 12

LINT_OFF := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD
VERILATE := verilator --binary --timing --assert -j 4 $(LINT_OFF) --top-module tb_capture -f files.f

.PHONY: run poppy vectors

# The first run uses the synchronizer as built, the second a model that delays a
# changing input by a random extra cycle, and the third the real sample rate.
run: $(BUILD)/tb $(BUILD)/tb_jitter vectors
	$(BUILD)/tb +vectors=$(BUILD)/vectors +verilator+seed+$(SEED) +iterations=$(ITERATIONS)
	$(BUILD)/tb_jitter +vectors=$(BUILD)/vectors +verilator+seed+$(SEED) +iterations=$(ITERATIONS)
	$(BUILD)/tb_jitter +vectors=$(BUILD)/vectors +verilator+seed+$(SEED) +iterations=2 +smp_half=61035

poppy: vectors
	poppy sim -f files.f $(ROOT)/rtl/acq_sync.sv --top tb_capture --seed $(SEED) +vectors=$(BUILD)/vectors +iterations=2

vectors:
	mkdir -p $(BUILD)/vectors
	python3 gen.py $(SEED) $(BUILD)/vectors

$(BUILD)/tb: files.f tb_capture.sv $(wildcard $(ROOT)/rtl/*.sv)
	mkdir -p $(BUILD)
	$(VERILATE) $(ROOT)/rtl/acq_sync.sv --Mdir $(BUILD)/obj -o ../tb

$(BUILD)/tb_jitter: files.f tb_capture.sv acq_sync_jitter.sv $(wildcard $(ROOT)/rtl/*.sv)
	mkdir -p $(BUILD)
	$(VERILATE) acq_sync_jitter.sv --Mdir $(BUILD)/obj_jitter -o ../tb_jitter
