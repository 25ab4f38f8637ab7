TOP := amur_acq
THREADS := 4
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

# BUILD FOLDER
# In a working tree build/ is a link into the shared cache. A clean checkout
# has no link, so build/ is then made as a plain folder.
BUILD := build
BUILD_STATE := $(shell \
  if [ -L $(BUILD) ] && [ ! -d $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; \
  elif [ ! -e $(BUILD) ]; then mkdir $(BUILD); fi; \
  [ -d $(BUILD) ] && [ -w $(BUILD) ] && echo ready)
ifneq ($(BUILD_STATE),ready)
$(error $(BUILD)/ is not a writable folder or a link to one)
endif
STAMPS := $(BUILD)/stamps

# KIT
PDK_ROOT ?= /opt/pdk
# The platform folder of the open flow, whose RC settings the stages source.
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYPICAL := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_TYPICAL := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Cells that the kit bars, delay cells (hold repair and the shift stagger
# only) and scan flops, which the scan step puts in.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_sdf*
# Kit cells that the wrappers place and nothing may remove or resize.
WRAPPER_CELLS := sg13g2_slgcp_1 sg13g2_mux2_2 sg13g2_dlygate4sd3_1

# DESIGN
RTL_FILES := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/$(TOP).sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SIGNOFF_SDC_DIR := /opt/signoff
CLOCK_PORTS := clk smp_clk
SCAN_OUTPUTS := scan_out
UNITS := u_capture u_fft u_specmul u_ifft u_peak u_ctrl u_regs u_mbist

# Empty keeps the package's value; 1, 2 or 4 overrides it.
FFT_BUTTERFLIES ?=
SYNTH_PARAMETERS := $(if $(FFT_BUTTERFLIES),FFT_BUTTERFLIES=$(FFT_BUTTERFLIES))

.PHONY: all synth sizes equivalence equivalence-place floorplan place cts route balance eco final gds signoff ci-place versions clean FORCE
all: synth

# INPUT HASHES
# A stage reruns only when the hash of its inputs changes: the hash file is
# rewritten, and so gets a new time, only when its content differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS = '$(DONT_USE_CELLS)' '$(WRAPPER_CELLS)' '$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(TECH_LEF)'

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_DIR)/cells.txt

$(STAMPS)/synth.sha256: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),'$(SYNTH_PARAMETERS)' '$(THREADS)' $(SYNTH_SETTINGS))

$(NETLIST): $(STAMPS)/synth.sha256
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_PARAMETERS))

$(SYNTH_DIR)/cells.txt: $(NETLIST) scripts/cell_count.py
	python3 scripts/cell_count.py $< $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
	  --units '$(UNITS)' > $@.new && mv $@.new $@
	cat $@

# SIZING
# One flat synthesis for each number of forward butterflies.
SIZES := 1 2 4
sizes: $(foreach size,$(SIZES),$(BUILD)/sizes/b$(size)/cells.txt)
	@for size in $(SIZES); do echo "FFT_BUTTERFLIES = $$size"; cat $(BUILD)/sizes/b$$size/cells.txt; \
	  grep -h 'FLOW-040' $(BUILD)/sizes/b$$size/synth.log; done

.PRECIOUS: $(STAMPS)/sizes-b%.sha256 $(BUILD)/sizes/b%/$(TOP).v

$(STAMPS)/sizes-b%.sha256: FORCE
	$(call hash_inputs,$(SYNTH_INPUTS),FFT_BUTTERFLIES=$* $(SYNTH_SETTINGS))

$(BUILD)/sizes/b%/$(TOP).v: $(STAMPS)/sizes-b%.sha256
	$(call synthesize,$(BUILD)/sizes/b$*,FFT_BUTTERFLIES=$*)

$(BUILD)/sizes/b%/cells.txt: $(BUILD)/sizes/b%/$(TOP).v scripts/cell_count.py
	python3 scripts/cell_count.py $< $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
	  --units '$(UNITS)' > $@.new && mv $@.new $@

# LAYOUT
# Each stage runs flow/STAGE.tcl in the layout tool and writes its database to
# build/STAGE/$(TOP).odb. Its inputs are the database of the stage before,
# the constraints and the flow scripts. The floorplan and placement read all
# of flow/ but the scripts of the later stages, so an edit of those reruns
# the stages from the clock tree on.
FLOW_FILES := $(filter-out flow/handoff%,$(sort $(wildcard flow/*.tcl flow/*.py flow/*.txt)))
LATE_FLOW_FILES := flow/cts.tcl flow/route.tcl flow/balance.tcl flow/eco.tcl flow/final.tcl flow/gds.py flow/corners.tcl \
  flow/clock_groups.tcl flow/hold_margin.tcl
LAYOUT_FLOW_floorplan := $(filter-out $(LATE_FLOW_FILES),$(FLOW_FILES))
LAYOUT_FLOW_place := $(LAYOUT_FLOW_floorplan)
LAYOUT_FLOW_cts := $(FLOW_FILES) $(LAYOUT_HOOKS)
LAYOUT_FLOW_route := $(LAYOUT_FLOW_cts)
LAYOUT_FLOW_balance := $(LAYOUT_FLOW_cts)
LAYOUT_FLOW_eco := $(LAYOUT_FLOW_cts)
LAYOUT_FLOW_final := $(LAYOUT_FLOW_cts)
LAYOUT_STAGES := floorplan place cts route balance eco final
LAYOUT_INPUT_floorplan := $(NETLIST)
LAYOUT_INPUT_place := $(BUILD)/floorplan/$(TOP).odb
LAYOUT_INPUT_cts := $(BUILD)/place/$(TOP).odb
LAYOUT_INPUT_route := $(BUILD)/cts/$(TOP).odb
LAYOUT_INPUT_balance := $(BUILD)/route/$(TOP).odb
LAYOUT_INPUT_eco := $(BUILD)/balance/$(TOP).odb
LAYOUT_INPUT_final := $(BUILD)/eco/$(TOP).odb

export TOP THREADS TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW CELL_LIB_TYPICAL CELL_LIB_FAST
export MACRO_LIBS_SLOW MACRO_LIBS_TYPICAL MACRO_LIBS_FAST DONT_USE_CELLS WRAPPER_CELLS
export NETLIST SDC SIGNOFF_SDC_DIR PDK_ROOT FLOW_HOME LAYOUT_HOOKS

define layout_stage
$(1): $(BUILD)/$(1)/$(TOP).odb

$(STAMPS)/$(1).sha256: $(LAYOUT_INPUT_$(1)) FORCE
	$$(call hash_inputs,$(LAYOUT_INPUT_$(1)) $(SDC_FILES) $(LAYOUT_FLOW_$(1)) tools/tools.mk,'$(THREADS)')

$(BUILD)/$(1)/$(TOP).odb: $(STAMPS)/$(1).sha256
	@test -f flow/$(1).tcl || { echo "flow/$(1).tcl is missing: the $(1) stage has no script yet"; exit 1; }
	rm -f $$@
	mkdir -p $(BUILD)/$(1)
	STAGE=$(1) STAGE_INPUT=$(LAYOUT_INPUT_$(1)) STAGE_DIR=$(BUILD)/$(1) \
	  $$(call layout_run,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	@test -f $$@ || { echo "flow/$(1).tcl wrote no $$@"; exit 1; }
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# The GDS merge runs in KLayout on the DEF of the final stage.
GDS := $(BUILD)/gds/$(TOP).gds
GDS_COMMAND ?= klayout -b -r flow/gds.py
gds: $(GDS)

$(STAMPS)/gds.sha256: $(BUILD)/final/$(TOP).odb FORCE
	$(call hash_inputs,$(BUILD)/final/$(TOP).def $(FLOW_FILES),'$(GDS_COMMAND)')

$(GDS): $(STAMPS)/gds.sha256
	@test -f flow/gds.py || { echo "flow/gds.py is missing: the gds stage has no script yet"; exit 1; }
	mkdir -p $(@D)
	STAGE=gds STAGE_INPUT=$(BUILD)/final/$(TOP).def STAGE_DIR=$(@D) \
	  $(GDS_COMMAND) > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; exit 1; }

# EQUIVALENCE
# Synthesized and placed netlists against the RTL. The placed netlist is
# written by flow/place.tcl beside its database.
EQUIVALENCE_BUDGET := 3600

EQUIVALENCE_INPUTS := $(RTL_FILES) tools/equivalence_job.py tools/tools.mk

equivalence: $(BUILD)/equivalence/synth/passed
equivalence-place: $(BUILD)/equivalence/place/passed

$(STAMPS)/equivalence-synth.sha256: $(NETLIST) FORCE
	$(call hash_inputs,$(NETLIST) $(EQUIVALENCE_INPUTS),'$(SYNTH_PARAMETERS)')

$(BUILD)/equivalence/synth/passed: $(STAMPS)/equivalence-synth.sha256
	$(call prove_equivalence,$(@D),$(NETLIST),$(SYNTH_DIR)/stages)
	touch $@

$(STAMPS)/equivalence-place.sha256: $(BUILD)/place/$(TOP).odb FORCE
	@test -f $(BUILD)/place/$(TOP).v || { echo "flow/place.tcl wrote no $(BUILD)/place/$(TOP).v"; exit 1; }
	$(call hash_inputs,$(BUILD)/place/$(TOP).v $(EQUIVALENCE_INPUTS),'$(SYNTH_PARAMETERS)')

$(BUILD)/equivalence/place/passed: $(STAMPS)/equivalence-place.sha256
	$(call prove_equivalence,$(@D),$(BUILD)/place/$(TOP).v,$(SYNTH_DIR)/stages)
	touch $@

# CONTINUOUS INTEGRATION
# Synthesis to placement, the placed design's floorplan check and the
# placed netlist's equivalence with the RTL.
FLOORPLAN_CHECK_OPTIONS :=

ci-place: synth place equivalence-place
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def $(FLOORPLAN_CHECK_OPTIONS)

# Every landing: model, unit benches, bench with coverage and mutants, the
# flow through placement, the early sign-off and the scan chains.
ci:
	bash scripts/ci.sh

unit:
	python3 tests/unit/run_units.py --build $(BUILD)/unit

# The unit benches' bad inputs, each of which must fail on its own line.
unit-bad:
	python3 tests/unit/run_units.py --build $(BUILD)/unit --bad

# The internal bench's two runs on the RTL, and its bad inputs: gates held
# open or closed, a band write enable held high, a wrong count of gates, and
# RTL copies with one lost reset each.
.PHONY: internal internal-bad
internal:
	python3 tests/internal/run_internal.py --build $(BUILD)/internal

internal-bad:
	python3 tests/internal/run_internal.py --build $(BUILD)/internal --bad

# The top-level testbench on RTL copies with the faults that its two newest
# runs answer, where those runs must fail and the older scan run must pass.
.PHONY: bench-bad
bench-bad:
	python3 tests/bench/bad_sources.py --build $(BUILD)/bench-bad

# SCAN
# The chain file for the chip's test team, the shift simulation through every
# chain and the run from shift to capture and back, on the placed and the
# final netlist.
.PHONY: ci unit unit-bad scan-chains scan-sim scan-sim-final scan-bad four-state
scan-chains: $(BUILD)/place/scan_chains.txt

$(BUILD)/%/scan_chains.txt: $(BUILD)/%/$(TOP).odb scripts/scan_chains.py
	python3 scripts/scan_chains.py $(BUILD)/$*/$(TOP).def --lef $(CELL_LEF) --output $@.new > $(BUILD)/$*/scan_chains.log \
	  || { cat $(BUILD)/$*/scan_chains.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $(BUILD)/$*/scan_chains.log

SCAN_SIM = $(MAKE) -C tests/scan BUILD=$(abspath $(BUILD))/scan NETLIST=$(abspath $(BUILD))/place/$(TOP).v \
  CHAIN_FILE=$(abspath $(BUILD))/place/scan_chains.txt
SCAN_SIM_FINAL = $(MAKE) -C tests/scan BUILD=$(abspath $(BUILD))/scan-final NETLIST=$(abspath $(BUILD))/final/$(TOP).v \
  CHAIN_FILE=$(abspath $(BUILD))/final/scan_chains.txt
scan-sim: $(BUILD)/place/scan_chains.txt
	$(SCAN_SIM) run mode
scan-sim-final: $(BUILD)/final/scan_chains.txt
	$(SCAN_SIM_FINAL) run mode

# No control output unknown after reset, on the final netlist.
four-state: $(BUILD)/final/$(TOP).odb
	$(call four_state,$(abspath $(BUILD))/final/$(TOP).v,$(BUILD)/checks/four_state.log)

# BIST RESTART
# The memory BIST stopped in each of its phases and started again 1 to 10
# cycles later, at the block's pins: on the RTL, on the final netlist, and on
# two RTL copies where it must fail: one that takes the start as a one-cycle
# pulse, and one whose entry phase lasts a cycle longer.
.PHONY: mbist-restart mbist-restart-final mbist-restart-bad
MBIST_RESTART_LOG := $(BUILD)/checks/mbist_restart/rtl.log
mbist-restart:
	$(call mbist_restart,$(RTL_FILES),$(MBIST_RESTART_LOG))

mbist-restart-final: $(BUILD)/final/$(TOP).odb
	$(call mbist_restart,$(abspath $(BUILD))/final/$(TOP).v,$(BUILD)/checks/mbist_restart/final.log)

MBIST_RESTART_BAD := $(BUILD)/checks/mbist_restart/bad
mbist-restart-bad:
	mkdir -p $(MBIST_RESTART_BAD)
	python3 tests/checks/mbist_pulse_start.py rtl/acq_mbist.sv -o $(MBIST_RESTART_BAD)/acq_mbist.sv
	if $(MAKE) --no-print-directory mbist-restart BUILD=$(BUILD) \
	    RTL_FILES="$(filter-out rtl/acq_mbist.sv,$(RTL_FILES)) $(MBIST_RESTART_BAD)/acq_mbist.sv" \
	    MBIST_RESTART_LOG=$(MBIST_RESTART_BAD)/rtl.log > $(MBIST_RESTART_BAD)/make.log 2>&1; then \
	  echo "pulse start: NOT CAUGHT"; exit 1; fi
	grep -m 1 '^FAIL fall in the first cycles, rise 1 cycle later: no mbist_done' $(MBIST_RESTART_BAD)/rtl.log \
	  || { tail -n 20 $(MBIST_RESTART_BAD)/make.log; echo "pulse start: failed, but not on a lost start"; exit 1; }
	@echo "pulse start: failed as it must"
	mkdir -p $(MBIST_RESTART_BAD)/long_entry
	python3 tests/checks/mbist_long_entry.py rtl/acq_mbist.sv -o $(MBIST_RESTART_BAD)/long_entry/acq_mbist.sv
	if $(MAKE) --no-print-directory mbist-restart BUILD=$(BUILD) \
	    RTL_FILES="$(filter-out rtl/acq_mbist.sv,$(RTL_FILES)) $(MBIST_RESTART_BAD)/long_entry/acq_mbist.sv" \
	    MBIST_RESTART_LOG=$(MBIST_RESTART_BAD)/long_entry/rtl.log > $(MBIST_RESTART_BAD)/long_entry/make.log 2>&1; then \
	  echo "long entry: NOT CAUGHT"; exit 1; fi
	grep -m 1 '^FAIL whole test: mbist_done 10256 cycles after the rise' $(MBIST_RESTART_BAD)/long_entry/rtl.log \
	  || { tail -n 20 $(MBIST_RESTART_BAD)/long_entry/make.log; echo "long entry: failed, but not on the test's length"; exit 1; }
	@echo "long entry: failed as it must"

scan-bad: $(BUILD)/place/scan_chains.txt $(BUILD)/final/scan_chains.txt
	python3 tests/scan/bad_chains.py $(BUILD)/place/$(TOP).def
	$(SCAN_SIM) bad
	$(SCAN_SIM_FINAL) mode-bad

# SIGN-OFF
# Every stage is built again from the committed files, the sign-off command
# judges the result, and the project's own checks follow. OWN_CHECKS holds
# commands separated by semicolons, run from the project's root. The target
# fails if the sign-off command or any own check fails.
SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
SIGNOFF_COMMAND := signoff run
# --record on the run of record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_SOURCES := Makefile tools rtl constraints flow scripts signoff tb tests model design.json
BUILD_STAMPS := synth floorplan place cts route balance eco final gds
OWN_CHECKS := make build/final/scan_chains.txt; make scan-sim-final; make four-state; make mbist-restart-final; \
  python3 scripts/check_stagger.py --def build/final/$(TOP).def --work build/checks/stagger; \
  python3 scripts/check_clock_slew.py --def build/final/$(TOP).def --work build/checks/clock_slew; \
  python3 scripts/check_topmetal2.py --def build/final/$(TOP).def --gds build/gds/$(TOP).gds; \
  python3 scripts/check_utilization.py --def build/final/$(TOP).def; \
  python3 scripts/check_ir_drop.py --def build/final/$(TOP).def --config $(SIGNOFF_CONFIG) --work build/checks/ir_drop; \
  python3 scripts/check_report_latency.py --work build/checks/report_latency; \
  python3 scripts/check_spares.py --def build/final/$(TOP).def --spares build/floorplan/spares.json \
    --clocks build/place/spare_clocks.txt; \
  make clock-activity

signoff: export OWN_CHECKS := $(OWN_CHECKS)
signoff:
	@changed=$$(git status --porcelain --untracked-files=no -- $(SIGNOFF_SOURCES)); \
	  if [ -n "$$changed" ]; then echo "$$changed"; \
	    echo "sign-off builds from the committed files: commit these changes first"; exit 1; fi
	rm -f $(foreach stage,$(BUILD_STAMPS),$(STAMPS)/$(stage).sha256)
	$(MAKE) synth gds
	@status=0; $(SIGNOFF_COMMAND) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	  IFS=';' read -ra checks <<< "$$OWN_CHECKS"; \
	  for check in "$${checks[@]}"; do \
	    [ -n "$${check// /}" ] || continue; echo "own check:$$check"; \
	    bash -c "$$check" || { echo "own check failed:$$check"; status=1; }; \
	  done; exit $$status

# CLOCK ACTIVITY
# Flops clocked at the full rate whose output holds still in the search
# window, by unit and by clock gate, from the sign-off command's power check.
# SIGNOFF_OUTPUT may name the folder of another run.
SIGNOFF_OUTPUT ?= $(BUILD)/signoff/$(TOP)_compact
STILL_CYCLES := 1024
# Release 1.2's bar on the design's flops that take the clock in the search and hold still.
STILL_LIMIT := 1000
.PHONY: clock-activity clock-activity-bad
clock-activity:
	python3 scripts/clock_activity.py --signoff $(SIGNOFF_OUTPUT) --cycles $(STILL_CYCLES) --limit $(STILL_LIMIT) \
	  -o $(BUILD)/checks/clock_activity.txt
	cat $(BUILD)/checks/clock_activity.txt

# The measurement on bad copies of its inputs, where it must fail.
clock-activity-bad:
	python3 scripts/clock_activity.py --signoff $(SIGNOFF_OUTPUT) --bad $(BUILD)/checks/clock_activity_bad

# SHIFT STAGGER
# The stagger check on the final layout with an empty pending list, where its
# listed rise-to-fall miss must make it fail.
.PHONY: stagger-bad
stagger-bad: $(BUILD)/final/$(TOP).odb
	if python3 scripts/check_stagger.py --def $(BUILD)/final/$(TOP).def --work $(BUILD)/checks/stagger_bad \
	    --pending /dev/null > $(BUILD)/checks/stagger_bad.log 2>&1; then \
	  tail -n 1 $(BUILD)/checks/stagger_bad.log; echo "empty pending list: NOT CAUGHT"; exit 1; fi
	grep '^FAIL stagger: slow rise-to-fall' $(BUILD)/checks/stagger_bad.log \
	  || { tail -n 5 $(BUILD)/checks/stagger_bad.log; echo "empty pending list: failed, but not on the rise to fall"; exit 1; }
	@echo "empty pending list: failed as it must"

# SPARE CELLS
# The spares of the final layout against the floorplan, and the check once
# more on bad copies of the layout, where it must fail.
.PHONY: spares spares-bad
spares: $(BUILD)/final/$(TOP).odb
	python3 scripts/check_spares.py --def $(BUILD)/final/$(TOP).def --spares $(BUILD)/floorplan/spares.json \
	  --clocks $(BUILD)/place/spare_clocks.txt

spares-bad: $(BUILD)/final/$(TOP).odb
	python3 scripts/check_spares.py --def $(BUILD)/final/$(TOP).def --spares $(BUILD)/floorplan/spares.json \
	  --clocks $(BUILD)/place/spare_clocks.txt --bad $(BUILD)/checks/spares_bad

# UTILIZATION
# The check of the final layout once more on a copy without standard cells,
# where it must fail.
.PHONY: utilization-bad
utilization-bad: $(BUILD)/final/$(TOP).odb
	python3 scripts/check_utilization.py --def $(BUILD)/final/$(TOP).def --bad $(BUILD)/checks/utilization_bad

# TIMING AGAINST SIGN-OFF
# Worst slacks of every mode and corner and the macros' clock arrivals in the
# ECO stage, the final stage and the sign-off run in SIGNOFF_OUTPUT. The bad
# inputs reuse that run's arrivals, so they follow a normal run.
.PHONY: timing-correlation timing-correlation-bad
timing-correlation: $(BUILD)/final/$(TOP).odb
	python3 scripts/timing_correlation.py --signoff $(SIGNOFF_OUTPUT) -o $(BUILD)/checks/timing_correlation.txt

timing-correlation-bad:
	python3 scripts/timing_correlation.py --signoff $(SIGNOFF_OUTPUT) --bad $(BUILD)/checks/timing_correlation_bad

# HAND-OFF
# The views that chip integration takes, those of the compact derivative
# under its own cell name. They are written from the signed-off database
# under the RTL top's name into HANDOFF_SIGNED, and then renamed into the
# hand-off folder, where nothing else changes. Each Liberty view and each
# constraint file is written in a session of its own corner, on that corner's
# SPEF: slow on maximum RC, fast on minimum RC, typical on nominal RC. The
# layout tool writes the LEF and the Liberty views. The constraint files are
# written in OpenROAD, the sign-off's timer, so that each names the reference
# register that the sign-off's own procedure takes (flow/handoff_sdc.tcl).
HANDOFF_CELL := $(TOP)_compact
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNED := $(BUILD)/handoff-signed
HANDOFF_FINAL := $(BUILD)/final
HANDOFF_CHAINS := $(HANDOFF_FINAL)/scan_chains.txt
HANDOFF_CONFIG = $(SIGNOFF_CONFIG)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture mbist
HANDOFF_SOURCES := $(BUILD)/floorplan/power_sources.toml
HANDOFF_CLOCKS := $(BUILD)/place/spare_clocks.txt
HANDOFF_LAYOUT := runs/handoff-2.2-layout.sha256
# $(call timer_run,SCRIPT,LOG): one script in OpenROAD, the sign-off's timer.
timer_run = openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1)
.PHONY: handoff handoff-check handoff-bad
handoff: $(HANDOFF_FINAL)/$(TOP).odb $(GDS) $(HANDOFF_CHAINS)
	rm -rf $(HANDOFF_SIGNED) $(HANDOFF)
	mkdir -p $(HANDOFF_SIGNED)/constraints $(HANDOFF_SIGNED)/logs
	STAGE=handoff STAGE_INPUT=$(HANDOFF_FINAL)/$(TOP).odb STAGE_DIR=$(HANDOFF_SIGNED) \
	  HANDOFF_ABSTRACT=$(HANDOFF_SIGNED)/logs/abstract.lef \
	  $(call layout_run,flow/handoff_lef.tcl,$(HANDOFF_SIGNED)/logs/lef.log)
	python3 flow/handoff_lef.py $(HANDOFF_SIGNED)/logs/abstract.lef --sources $(HANDOFF_SOURCES) --tech-lef $(TECH_LEF) \
	  --output $(HANDOFF_SIGNED)/$(TOP).lef
	python3 flow/handoff_spares.py $(HANDOFF_FINAL)/$(TOP).def --clocks $(HANDOFF_CLOCKS) \
	  --output $(HANDOFF_SIGNED)/$(TOP)_spares.csv
	for corner in $(HANDOFF_CORNERS); do \
	  STAGE=handoff STAGE_DIR=$(HANDOFF_SIGNED) HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_CORNER=$$corner \
	    $(call layout_run,flow/handoff_liberty.tcl,$(HANDOFF_SIGNED)/logs/liberty_$$corner.log) || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    STAGE=handoff STAGE_DIR=$(HANDOFF_SIGNED) HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_CORNER=$$corner \
	      HANDOFF_MODE=$$mode $(call timer_run,flow/handoff_sdc.tcl,$(HANDOFF_SIGNED)/logs/sdc_$${mode}_$$corner.log) \
	      || exit 1; \
	  done; \
	done
	python3 flow/handoff_rename.py --signed $(HANDOFF_SIGNED) --final $(HANDOFF_FINAL) --gds $(GDS) \
	  --chains $(HANDOFF_CHAINS) --source-top $(TOP) --top $(HANDOFF_CELL) --output $(HANDOFF)
	ls -l $(HANDOFF) $(HANDOFF)/constraints

# Each view read back as a chip team would read it, against the final
# layout and the sign-off constraints, and each against the signed-off view
# that it was renamed from. The target fails if any check fails.
HANDOFF_CHECKS = python3 scripts/check_handoff_names.py --handoff $(HANDOFF) --signed $(HANDOFF_SIGNED) \
    --final $(HANDOFF_FINAL) --gds $(GDS) --chains $(HANDOFF_CHAINS) --source-top $(TOP) --top $(HANDOFF_CELL); \
  python3 scripts/check_handoff_files.py --handoff $(HANDOFF) --top $(HANDOFF_CELL); \
  python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/$(HANDOFF_CELL).lef --def $(HANDOFF)/$(HANDOFF_CELL).def \
    --config $(HANDOFF_CONFIG) --top $(HANDOFF_CELL) --work $(BUILD)/checks/handoff_lef; \
  python3 scripts/check_handoff_liberty.py --handoff $(HANDOFF) --top $(HANDOFF_CELL) --work $(BUILD)/checks/handoff_liberty; \
  python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --top $(HANDOFF_CELL) --work $(BUILD)/checks/handoff_sdc; \
  python3 scripts/check_handoff_spares.py --map $(HANDOFF)/$(HANDOFF_CELL)_spares.csv --def $(HANDOFF)/$(HANDOFF_CELL).def \
    --clocks $(HANDOFF_CLOCKS); \
  python3 scripts/check_handoff_layout.py --handoff $(HANDOFF) --top $(HANDOFF_CELL) --manifest $(HANDOFF_LAYOUT)

handoff-check: export HANDOFF_CHECKS := $(HANDOFF_CHECKS)
handoff-check:
	@status=0; IFS=';' read -ra checks <<< "$$HANDOFF_CHECKS"; \
	  for check in "$${checks[@]}"; do \
	    echo "hand-off check:$$check"; \
	    bash -c "$$check" || { echo "hand-off check failed:$$check"; status=1; }; \
	  done; exit $$status

# Each check once more on a bad copy of its view, where it must fail. One bad
# input is written here: the slow Liberty view written on the nominal SPEF, as
# release 2.0 wrote it, from a folder whose slow SPEF is the nominal one.
HANDOFF_NOMINAL := $(BUILD)/handoff-nominal
handoff-bad:
	rm -rf $(HANDOFF_NOMINAL)
	mkdir -p $(HANDOFF_NOMINAL)/final $(HANDOFF_NOMINAL)/logs
	ln -s $(abspath $(HANDOFF_FINAL))/$(TOP).v $(HANDOFF_NOMINAL)/final/$(TOP).v
	ln -s $(abspath $(HANDOFF_FINAL))/$(TOP).spef $(HANDOFF_NOMINAL)/final/$(TOP)_slow.spef
	STAGE=handoff STAGE_DIR=$(HANDOFF_NOMINAL) HANDOFF_FINAL=$(HANDOFF_NOMINAL)/final HANDOFF_CORNER=slow \
	  $(call layout_run,flow/handoff_liberty.tcl,$(HANDOFF_NOMINAL)/logs/liberty_slow.log) > /dev/null
	python3 scripts/handoff_bad_inputs.py --handoff $(HANDOFF) --signed $(HANDOFF_SIGNED) --final $(HANDOFF_FINAL) \
	  --gds $(GDS) --chains $(HANDOFF_CHAINS) --clocks $(HANDOFF_CLOCKS) --config $(HANDOFF_CONFIG) \
	  --nominal-slow $(HANDOFF_NOMINAL)/$(TOP)_slow.lib --manifest $(HANDOFF_LAYOUT) \
	  --source-top $(TOP) --top $(HANDOFF_CELL) --work $(BUILD)/handoff-bad

# Worst slacks of the constraint files for the run record; it judges
# nothing. HANDOFF_READ names the folder of the files (the hand-off by
# default). In the sign-off's timer on each corner's SPEF and on the nominal
# one, and in the layout tool's timer, which reads a reference pin the
# conservative way (early arrival for setup, late for hold, with
# reconvergence credit), on each corner's SPEF.
HANDOFF_READ ?= $(HANDOFF)
.PHONY: handoff-readings
handoff-readings:
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF_READ) --top $(HANDOFF_CELL) --readings \
	  --work $(BUILD)/checks/handoff_readings/timer_corner
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF_READ) --top $(HANDOFF_CELL) --readings \
	  --parasitics nominal --work $(BUILD)/checks/handoff_readings/timer_nominal
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF_READ) --top $(HANDOFF_CELL) --readings \
	  --tool $(LAYOUT_TOOL) --work $(BUILD)/checks/handoff_readings/layout_corner

# LAYOUT PICTURE
# doc/amur_acq_layout.png, drawn from the final DEF.
.PHONY: image
image: $(BUILD)/final/$(TOP).odb
	FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
	  IMAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE_FILE=doc/$(TOP)_layout.png \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/final/image.log 2>&1 || { tail -n 20 $(BUILD)/final/image.log; exit 1; }

# HOUSEKEEPING
versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/sizes $(BUILD)/equivalence $(BUILD)/scan $(BUILD)/unit $(STAMPS) \
	  $(foreach stage,$(LAYOUT_STAGES) gds,$(BUILD)/$(stage))

