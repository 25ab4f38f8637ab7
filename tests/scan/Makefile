ROOT := ../..
BUILD ?= $(ROOT)/build/scan
NETLIST ?= $(ROOT)/build/place/amur_acq.v
CHAIN_FILE ?= $(ROOT)/build/place/scan_chains.txt
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH := sg13g2_slgcp_1.v sg13g2_dlygate4sd3_1.v macro_clock_monitor.sv scan_shift_tb.sv
LINT_OFF := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
VERILATE = verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps $(LINT_OFF) \
  --x-initial unique --x-assign unique +define+FUNCTIONAL
RUN_OPTIONS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: run bad mode mode-bad

run: $(BUILD)/tb $(BUILD)/lengths.txt
	$(BUILD)/tb $(RUN_OPTIONS) +lengths=$(BUILD)/lengths.txt

# CELL MODELS
# Read from the kit's Liberty. The clock gate has no function there and the
# stagger's delay cell needs its delay, so both come from this folder.
$(BUILD)/cells.v: $(CELL_LIB)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $(CELL_LIB); delete sg13g2_dlygate4sd3_1; write_verilog -noattr $@'

# EXPECTED LENGTHS
$(BUILD)/lengths.txt: $(CHAIN_FILE)
	mkdir -p $(BUILD)
	awk '!/^#/ && $$4 == "flop" { count[$$1]++ } END { for (k = 0; k < 8; k++) print count[k] + 0 }' $< > $@

$(BUILD)/tb: $(BUILD)/cells.v $(BENCH) $(NETLIST)
	$(VERILATE) --top-module scan_shift_tb --Mdir $(BUILD)/obj -o ../tb $(BUILD)/cells.v $(BENCH) $(MACRO_MODELS) $(NETLIST)

# BAD INPUTS
# Each run must fail: a length off by one, a chain cut in the netlist, a
# lockup latch replaced by a buffer, so that a bit races across the stagger,
# and scan enable dropped for one cycle, which lets the SRAM clocks through.
FAULTS := cut bypass

# A bad input named $(1) is run by $(2) and must fail with a line matching $(3).
define bad_input
	@if $(2) > $(BUILD)/bad-$(1).log 2>&1; then cat $(BUILD)/bad-$(1).log; echo "$(1): NOT CAUGHT"; exit 1; fi
	@grep -m 4 -e '$(3)' $(BUILD)/bad-$(1).log || \
	  { cat $(BUILD)/bad-$(1).log; echo "$(1): failed, but not on '$(3)'"; exit 1; }
	@echo "$(1): failed as it must"
endef

bad: $(BUILD)/tb $(BUILD)/lengths.txt $(foreach fault,$(FAULTS),$(BUILD)/$(fault)/tb)
	awk 'NR == 4 { $$1 += 1 } { print }' $(BUILD)/lengths.txt > $(BUILD)/lengths_off.txt
	$(call bad_input,length-off,$(BUILD)/tb $(RUN_OPTIONS) +lengths=$(BUILD)/lengths_off.txt,^chain 3:.*FAILED)
	$(call bad_input,cut,$(BUILD)/cut/tb $(RUN_OPTIONS) +lengths=$(BUILD)/lengths.txt,^chain 5:.*FAILED)
	$(call bad_input,bypass,$(BUILD)/bypass/tb $(RUN_OPTIONS) +lengths=$(BUILD)/lengths.txt,^chain 5:.*FAILED)
	$(call bad_input,glitch,$(BUILD)/tb $(RUN_OPTIONS) +lengths=$(BUILD)/lengths.txt +glitch=100,SRAM clock pulse)
	@echo "every bad input failed"

$(BUILD)/%/amur_acq.v: $(NETLIST) $(CHAIN_FILE) break_chain.py
	mkdir -p $(@D)
	python3 break_chain.py $(NETLIST) $(CHAIN_FILE) --chain 5 --fault $* -o $@

$(BUILD)/%/tb: $(BUILD)/cells.v $(BENCH) $(BUILD)/%/amur_acq.v
	$(VERILATE) --top-module scan_shift_tb --Mdir $(BUILD)/$*/obj -o ../tb $(BUILD)/cells.v $(BENCH) $(MACRO_MODELS) \
	  $(BUILD)/$*/amur_acq.v

# MODE CHANGES
# Shift to capture and back, counting the rising edges and the narrowest
# pulse at every group root. MODE_DELAY is the slow corner's delay of the
# cell at the stagger's slew and load (about 0.6 ns) with the 5% late derate.
MODE_DELAY ?= 0.63
MODE_BUILD := $(BUILD)/mode-$(MODE_DELAY)
MODE_BENCH := sg13g2_slgcp_1.v sg13g2_dlygate4sd3_1.v scan_mode_tb.sv

mode: $(MODE_BUILD)/tb
	$(MODE_BUILD)/tb $(RUN_OPTIONS)

$(MODE_BUILD)/roots.svh: $(NETLIST) stagger_roots.py
	mkdir -p $(@D)
	python3 stagger_roots.py $(NETLIST) -o $@

$(MODE_BUILD)/tb: $(BUILD)/cells.v $(MODE_BENCH) $(MODE_BUILD)/roots.svh $(NETLIST)
	$(VERILATE) --top-module scan_mode_tb --sched-zero-delay +define+DELAY_CELL_NS=$(MODE_DELAY) +incdir+$(MODE_BUILD) \
	  --Mdir $(MODE_BUILD)/obj -o ../tb $(BUILD)/cells.v $(MODE_BENCH) $(MACRO_MODELS) $(NETLIST)

# scan_en moved at the very start of each stopped period, so that group 3's
# mux switches while its delayed clock is still high. The run must fail on
# the edge count or the pulse width, not for any other reason.
mode-bad: $(MODE_BUILD)/tb
	$(call bad_input,scan-enable-at-stop,$(MODE_BUILD)/tb $(RUN_OPTIONS) +switch_at=0,^FAIL phase)
