# TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# SYNTHESIS
# $(call synthesize,FOLDER,PARAMETERS): the flat netlist FOLDER/$(TOP).v with
# its reports and the stages that guide the equivalence check.
define synthesize
	rm -f $(1)/$(TOP).v
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) \
	SYNTH_OUT=$(1) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(2)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_CELL_LIB=$(CELL_LIB_SLOW) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_SLOW)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_KEEP_CELLS="$(WRAPPER_CELLS)" \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; rm -f $(1)/$(TOP).v; exit 1; }
	@! grep -n 'SDC-002' $(1)/synth.log \
	  || { echo "$(SDC): a constraint failed or matched nothing"; rm -f $(1)/$(TOP).v; exit 1; }
	grep -E 'FLOW-04[026]' $(1)/synth.log
endef

# LAYOUT
# $(call layout_run,SCRIPT,LOG): one stage script of flow/, with the settings
# of the Makefile in its environment. The stages from the clock tree on reach
# the layout tool's own commands and options through the hooks.
layout_run = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# EQUIVALENCE
# $(call prove_equivalence,FOLDER,NETLIST,STAGES): the netlist against the RTL.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs in in/ below it.
define prove_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(3) $(1)/in/stages
	$(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
	  $(foreach setting,$(SYNTH_PARAMETERS),-G $(setting)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
	  --ignore-assertions --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 || { tail -n 30 $(1)/reference.log; exit 1; }
	python3 tools/equivalence_job.py --netlist $(2) --folder $(1) --top $(TOP) \
	  --libs "$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" --clocks "$(CLOCK_PORTS)" \
	  --remove "$(SCAN_OUTPUTS)" --hold "scan_en=0" --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET)
	cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 20 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence not proved (exit $$status)"; exit 1; fi
endef

# VERSIONS
TOOL_VERSIONS = for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL); do \
	  printf '%-10s ' $$tool; $$tool --version 2>&1 | head -n 1; done

# FOUR-STATE SIMULATION
# $(call four_state,NETLIST,LOG[,FILE_LIST]): the netlist from unknown,
# through both resets, with no control output unknown afterwards.
define four_state
	mkdir -p $(dir $(2))
	$(SIMULATOR) sim -f $(or $(3),tests/checks/four_state.f) $(1) --top four_state_tb --seed 1 -nospecify --threads 4 \
	  > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
	grep '^PASS four_state' $(2)
endef

# BIST RESTART
# $(call mbist_restart,SOURCES,LOG): the BIST restarted soon after a stop,
# at the block's pins, on the RTL or a netlist. SOURCES are files or -f lists.
define mbist_restart
	mkdir -p $(dir $(2))
	$(SIMULATOR) sim -f tests/checks/mbist_restart.f $(1) --top mbist_restart_tb --seed 1 -nospecify --threads 4 \
	  > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
	grep '^PASS mbist_restart' $(2)
endef
