# Tool command lines

# Synthesis
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIS = gatesyn tools/synth.tcl $(DESIGN) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_THREADS) $(RTL_FILES) \
	2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout: $(RUN_LAYOUT) -log FILE SCRIPT
LAYOUT_TOOL_VERSION := $(shell laypnr --version 2>/dev/null)
RUN_LAYOUT = laypnr -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation
-include tools/sim.mk
