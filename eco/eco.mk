# ECO 1: software core reset

# The patches of eco/ apply to a copy of rtl/, tb/, model/ and design.json in
# the grade's ECO folder. The released sources, constraints and layout scripts
# stay as they are, so make signoff still rebuilds the released layouts.
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := $(basename $(CONFIG))_$(ECO).toml
ECO_COPIED := $(shell find rtl tb model -type f -not -name '*.pyc' 2>/dev/null | sort) design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_START := $(BUILD)/eco/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_DIR)/final/$(DESIGN).def

.PHONY: eco-source eco-synth eco-layout eco-final eco-signoff eco-bench

# Copy and patch the sources, and write the ECO's design file
eco-source:
	@$(call run_stage,$(ECO_SRC),$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,$(GRADE_VARS),\
	    find $(ECO_SRC) -mindepth 1 -delete; \
	    cp -r rtl tb model design.json $(ECO_SRC)/; \
	    for patch in $(ECO_PATCHES); do echo "eco-source: $$patch"; patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done)
	@python3 scripts/eco_design.py $(ECO_SRC) $(CORE_PERIOD_PS) $(ECO_DESIGN)

# Synthesize the patched RTL with the grade's own synthesis settings
eco-synth: SYNTH_DIR := $(ECO_DIR)/synth
eco-synth: RTL_FILES = $(ECO_RTL)
eco-synth: eco-source platform
	@$(call run_stage,$(SYNTH_DIR),$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl $(PLATFORM_DIR)/stamp,$(SYNTH_TOOL_VERSION) $(GRADE_VARS) $(SYNTH_DERATE) $(SYNTH_LEAK_PRICE),$(SYNTHESIS))
	@cat $(SYNTH_DIR)/vt.txt

# Run the patched bench with Verilator, and the unit benches with their faults,
# on the patched copy
ECO_BENCH_ARGS = DESIGN_JSON=$(ECO_DESIGN) TB_DIR=$(ECO_SRC)/tb BENCH_DIR=$(ECO_DIR)/bench

eco-bench: eco-source
	@$(MAKE) --no-print-directory $(ECO_BENCH_ARGS) bench-verilator units units-faults

# Compare the released and the patched synthesis and list the cones to copy.
# The focus names the units whose RTL the patch changes, which are also
# compared on every combination of their cones' leaves.
ECO_FOCUS := u_regs. u_cdc. u_core_reset. u_cfg_reset.

eco-cones: eco-synth synth
	@$(call run_stage,$(ECO_DIR)/cones,$(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_FOCUS),\
	    python3 scripts/eco_cones.py --released $(NETLIST) --patched $(ECO_NETLIST) --liberty $(LIB_SS) \
	        --focus $(ECO_FOCUS) --out $(ECO_DIR)/cones 2>&1 | tee $(ECO_DIR)/cones/cones.log)

# Copy the cones into the released routed database, place and route them
ECO_LAYOUT_ENV = BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_SPEF=$(BUILD)/eco/$(DESIGN).spef \
	ECO_CONES=$(ECO_DIR)/cones/cones.tcl ECO_SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt ECO_PREFIX=$(ECO)

eco-layout: eco-cones eco
	@$(call run_stage,$(ECO_DIR)/eco,$(ECO_START) $(BUILD)/eco/$(DESIGN).spef $(PLACE_DIR)/scan_chains.txt \
	    $(ECO_DIR)/cones/cones.tcl flow/eco1.tcl $(call layout_inputs,eco),$(LAYOUT_STAMP),\
	    $(ECO_LAYOUT_ENV) taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(ECO_DIR)/eco/eco.log flow/eco1.tcl)

# Fill and write the final views with the released flow's last stage
eco-final: eco-layout
	@$(call run_stage,$(ECO_DIR)/final,$(ECO_DIR)/eco/$(DESIGN).odb $(KLAYOUT_TECH_FILE) $(call layout_inputs,final),$(LAYOUT_STAMP),\
	    BUILD_DIR=$(ECO_DIR) taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(ECO_DIR)/final/final.log flow/final.tcl)
