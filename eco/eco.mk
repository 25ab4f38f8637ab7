# RELEASE 1.4: METAL-ONLY FIX ON THE RELEASE 1.3 DATABASE
# The project's RTL, constraints, stage scripts and benches stay those of
# release 1.3, so that the stages above rebuild its database. The fix's RTL
# and bench changes are one patch, applied to a copy of the sources in
# build/eco/src; the fix itself is a script on a copy of the final database.
ECO := $(BUILD)/eco1
ECO_PATCH := eco/run_refused.patch
ECO_SRC := $(ECO)/src
ECO_COPIED := rtl tb tests/internal tests/checks tests/unit design.json
ECO_BASE_RTL := $(RTL_FILES)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/design.json

$(STAMPS)/eco-sources.sha256: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(ECO_BASE_RTL) $(wildcard tb/* tests/internal/* tests/checks/* tests/unit/*/*) design.json \
	  eco/sources.py,)

# The copy's design.json names the copied files from the project's root.
$(ECO_SRC)/design.json: $(STAMPS)/eco-sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/sources.py --source $(ECO_SRC) --design design.json --output $@

# SYNTHESIS OF THE PATCHED RTL
# The frozen synthesis script on the patched copy; the result is the fix's
# reference netlist for the equivalence check. It runs in a make of its own
# with the copy's file list, so that no stage of release 1.3 sees that list.
ECO_NETLIST := $(ECO)/synth/$(TOP).v
eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco-synth.sha256: $(ECO_SRC)/design.json FORCE
	$(call hash_inputs,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,'$(SYNTH_PARAMETERS)' '$(THREADS)' $(SYNTH_SETTINGS))

$(ECO_NETLIST): $(STAMPS)/eco-synth.sha256
	$(MAKE) eco-synthesis RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-synthesis
eco-synthesis:
	$(call synthesize,$(ECO)/synth,$(SYNTH_PARAMETERS))

# PLAN
# The taps, found by function in the final netlist of release 1.3, the
# spares that the fix takes, and the edits, each one proved on the netlist's
# logic against the RTL's next states. A spare whose output pin the held
# wiring of release 1.3 shuts in is left out.
ECO_GROUPS := g52 g60
ECO_AVOID := spare_g60_inv_0
ECO_PLAN := $(ECO)/plan/edits.txt
ECO_PLAN_INPUTS := $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).def $(BUILD)/floorplan/spares.json \
  $(BUILD)/place/spare_clocks.txt $(BUILD)/final/scan_chains.txt eco/plan.py eco/netlist.py
.PHONY: eco-plan eco-layout eco-gds
eco-plan: $(ECO_PLAN)

$(STAMPS)/eco-plan.sha256: $(BUILD)/final/$(TOP).odb $(BUILD)/final/scan_chains.txt FORCE
	$(call hash_inputs,$(ECO_PLAN_INPUTS),'$(ECO_GROUPS)' '$(ECO_AVOID)')

$(ECO_PLAN): $(STAMPS)/eco-plan.sha256
	python3 eco/plan.py --netlist $(BUILD)/final/$(TOP).v --def $(BUILD)/final/$(TOP).def --liberty $(CELL_LIB_TYPICAL) \
	  --spares $(BUILD)/floorplan/spares.json --clocks $(BUILD)/place/spare_clocks.txt \
	  --chains $(BUILD)/final/scan_chains.txt --groups '$(ECO_GROUPS)' --avoid '$(ECO_AVOID)' --output $(@D)

# EDIT AND ROUTE
# The edits on a copy of the final database, the fix's nets routed in a
# session where every other net is fixed special wiring, and their wires put
# back into the edited DEF, which a last session reads into a database.
ECO_ROUTE_DEF := $(ECO)/route/$(TOP).def
ECO_ROUTE_DB := $(ECO)/route/$(TOP).odb
ECO_LAYOUT_FILES := eco/edit.tcl eco/hold_nets.py eco/route.tcl eco/splice.py eco/load.tcl flow/settings.tcl $(LAYOUT_HOOKS)
eco-layout: $(ECO_ROUTE_DB)

$(STAMPS)/eco-layout.sha256: $(ECO_PLAN) FORCE
	$(call hash_inputs,$(ECO_PLAN) $(BUILD)/final/$(TOP).odb $(ECO_LAYOUT_FILES) tools/tools.mk,'$(THREADS)')

$(ECO_ROUTE_DB): $(STAMPS)/eco-layout.sha256
	rm -rf $(ECO)/edit $(ECO)/route
	mkdir -p $(ECO)/edit $(ECO)/route
	STAGE_INPUT=$(BUILD)/final/$(TOP).odb STAGE_DIR=$(ECO)/edit ECO_EDITS=$(ECO_PLAN) \
	  $(call layout_run,eco/edit.tcl,$(ECO)/edit/edit.log)
	python3 eco/hold_nets.py $(ECO)/edit/$(TOP).def --nets $(ECO)/edit/touched.txt --tech-lef $(TECH_LEF) \
	  --output $(ECO)/edit/held.def
	STAGE_INPUT=$(ECO)/edit/held.def STAGE_DIR=$(ECO)/route \
	  $(call layout_run,eco/route.tcl,$(ECO)/route/route.log)
	python3 eco/splice.py $(ECO)/edit/$(TOP).def $(ECO)/route/routed.def --output $(ECO_ROUTE_DEF)
	STAGE_INPUT=$(ECO_ROUTE_DEF) STAGE_DIR=$(ECO)/route \
	  $(call layout_run,eco/load.tcl,$(ECO)/route/load.log)
	python3 eco/rerouted.py $(BUILD)/final/$(TOP).def $(ECO_ROUTE_DEF) --list $(ECO)/route/rerouted.txt \
	  > $(ECO)/route/rerouted.rpt
	cat $(ECO)/route/rerouted.rpt

# FINAL
# The final stage script of the flow, unchanged, on the fix's database:
# checks, DEF, netlist, extraction and every mode timed at slow and fast.
ECO_FINAL := $(ECO)/final/$(TOP).odb
ECO_GDS := $(ECO)/gds/$(TOP).gds
eco-gds: $(ECO_GDS)

$(STAMPS)/eco-final.sha256: $(ECO_ROUTE_DB) FORCE
	$(call hash_inputs,$(ECO_ROUTE_DB) $(SDC_FILES) $(LAYOUT_FLOW_final) tools/tools.mk,'$(THREADS)')

$(ECO_FINAL): $(STAMPS)/eco-final.sha256
	rm -rf $(ECO)/final
	mkdir -p $(ECO)/final
	STAGE=final STAGE_INPUT=$(ECO_ROUTE_DB) STAGE_DIR=$(ECO)/final \
	  $(call layout_run,flow/final.tcl,$(ECO)/final/final.log)
	@test -f $@ || { echo "flow/final.tcl wrote no $@"; exit 1; }

$(STAMPS)/eco-gds.sha256: $(ECO_FINAL) FORCE
	$(call hash_inputs,$(ECO)/final/$(TOP).def $(FLOW_FILES),'$(GDS_COMMAND)')

$(ECO_GDS): $(STAMPS)/eco-gds.sha256
	mkdir -p $(@D)
	STAGE=gds STAGE_INPUT=$(ECO)/final/$(TOP).def STAGE_DIR=$(@D) \
	  $(GDS_COMMAND) > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; exit 1; }

# OWN CHECKS ON THE FIX
# The shift simulation through every chain and the four-state run on the
# fix's netlist, the latter with its patched bench.
.PHONY: eco-scan-sim eco-four-state
eco-scan-sim: $(ECO)/final/scan_chains.txt
	$(MAKE) -C tests/scan BUILD=$(abspath $(ECO))/scan NETLIST=$(abspath $(ECO))/final/$(TOP).v \
	  CHAIN_FILE=$(abspath $(ECO))/final/scan_chains.txt run mode

eco-four-state: $(ECO_FINAL) $(ECO_SRC)/design.json
	sed 's|^tests/checks/|$(ECO_SRC)/tests/checks/|' tests/checks/four_state.f > $(ECO)/four_state.f
	$(call four_state,$(abspath $(ECO))/final/$(TOP).v,$(BUILD)/checks/eco1/four_state.log,$(ECO)/four_state.f)

# PATHS OF THE FIX
# The worst slack through every net of the fix, in each mode at slow and
# fast, each in a session of its own as the final stage times them.
.PHONY: eco-paths
eco-paths: $(ECO_FINAL)
	rm -rf $(ECO)/paths
	mkdir -p $(ECO)/paths
	printf 'mode\tcorner\tnet\tsetup_ns\thold_ns\n' > $(ECO)/paths/paths.tsv
	for mode in func shift capture mbist; do for corner in slow fast; do \
	  STAGE_INPUT=$(ECO_FINAL) STAGE_DIR=$(ECO)/paths ECO_NETS=$(ECO)/edit/touched.txt SIGNOFF_MODE=$$mode \
	    SCENE_CORNER=$$corner SCENE_SPEF=$(ECO)/final/$(TOP)_$$corner.spef SCENE_OUTPUT=$(ECO)/paths/$${mode}_$$corner.tsv \
	    $(call layout_run,eco/paths.tcl,$(ECO)/paths/$${mode}_$$corner.log) > /dev/null || exit 1; \
	  cat $(ECO)/paths/$${mode}_$$corner.tsv >> $(ECO)/paths/paths.tsv; \
	done; done
	python3 eco/paths_summary.py $(ECO)/paths/paths.tsv

# MASK LIST
# The layers that the fix changes, from a comparison of the two GDS files;
# it fails on any change below Metal1, on the top metal layers or in a cell.
.PHONY: eco-masks
eco-masks: $(ECO)/masks.txt

$(ECO)/masks.txt: $(ECO_GDS) $(GDS) scripts/compare_masks.py
	python3 scripts/compare_masks.py --reference $(GDS) --revision $(ECO_GDS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# EQUIVALENCE OF THE FIX
# The fix's final netlist against the patched RTL, with the patched
# synthesis as the guide, as the placement step's netlist is proved. The
# proof runs in a make of its own with the copy's file list, which a
# target-specific list would hand down to the stages of release 1.3.
.PHONY: eco-equivalence eco-equivalence-proof
eco-equivalence: $(ECO_FINAL) $(ECO_NETLIST)
	$(MAKE) eco-equivalence-proof RTL_FILES="$(ECO_RTL_FILES)"

eco-equivalence-proof:
	$(call prove_equivalence,$(ECO)/equivalence,$(ECO)/final/$(TOP).v,$(ECO)/synth/stages)
	touch $(ECO)/equivalence/passed

# BENCH CHANGES WITHOUT THE FIX
# The patched benches on the release 1.3 RTL and on patched copies with one
# fault each, where every new check must fail (about 16 minutes).
.PHONY: eco-bench-bad
eco-bench-bad:
	python3 eco/bench_on_release.py --build $(ECO)/bench-bad --jobs 4

# INTERNAL BENCH ON THE PATCHED COPY
# Its runner takes the copy's folder as the project's root, so it runs the
# patched bench on the patched RTL; --bad adds its bad inputs.
.PHONY: eco-internal eco-internal-bad
eco-internal: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/tests/internal/run_internal.py --build $(abspath $(ECO))/internal

eco-internal-bad: $(ECO_SRC)/design.json
	python3 $(ECO_SRC)/tests/internal/run_internal.py --build $(abspath $(ECO))/internal-bad --bad
