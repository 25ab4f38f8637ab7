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
# reference netlist for the equivalence check. The copy's file list holds on
# for the stamps that this target needs.
ECO_NETLIST := $(ECO)/synth/$(TOP).v
eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco-synth.sha256: $(ECO_SRC)/design.json FORCE
	$(call hash_inputs,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,'$(SYNTH_PARAMETERS)' '$(THREADS)' $(SYNTH_SETTINGS))

$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(STAMPS)/eco-synth.sha256
	$(call synthesize,$(ECO)/synth,$(SYNTH_PARAMETERS))
