# Functional ECO

# FUNCTIONAL_ECO names the ECO. Its patches in eco/NAME/ apply to a copy of
# rtl/, tb/, model/ and design.json in the grade's ECO folder, and it is
# signed off with signoff/DESIGN_NAME.toml (for example
# signoff/gourdon_mlaa_NAME.toml, or gourdon_mlaa_1200_NAME.toml for the
# 1.2 GHz grade). The sources, constraints and layout scripts stay as they
# are, so make signoff still rebuilds the layout that the ECO starts from.
FUNCTIONAL_ECO ?=
ECO_NAME := $(strip $(FUNCTIONAL_ECO))
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DIR := $(BUILD)/functional_eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := $(basename $(CONFIG))_$(ECO_NAME).toml
ECO_COPIED = $(shell find rtl tb model -type f -not -name '*.pyc' 2>/dev/null | sort) design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_START := $(BUILD)/eco/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_DIR)/final/$(DESIGN).def

# Stop before any rule runs when the ECO has no name or no patches
ifneq ($(filter functional-eco-%,$(MAKECMDGOALS)),)
ifeq ($(ECO_NAME),)
$(error functional ECO: FUNCTIONAL_ECO is not set, give the ECO's name, as in make FUNCTIONAL_ECO=NAME functional-eco-final)
endif
ifeq ($(ECO_PATCHES),)
$(error functional ECO: eco/$(ECO_NAME)/ holds no patches, so there is no ECO $(ECO_NAME) to build)
endif
endif

.PHONY: functional-eco-source functional-eco-synth functional-eco-bench functional-eco-cones \
	functional-eco-layout functional-eco-final functional-eco-views functional-eco-ports \
	functional-eco-handoff functional-eco-handoff-assemble functional-eco-update-views \
	functional-eco-checks functional-eco-eq functional-eco-signoff functional-eco-signoff-run \
	functional-eco-picture

# Copy and patch the sources, and write the ECO's design file
functional-eco-source:
	@$(call run_stage,$(ECO_SRC),$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,$(GRADE_VARS),\
	    find $(ECO_SRC) -mindepth 1 -delete; \
	    cp -r rtl tb model design.json $(ECO_SRC)/; \
	    for patch in $(ECO_PATCHES); do echo "functional-eco-source: $$patch"; patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done)
	@python3 scripts/eco_design.py $(ECO_SRC) $(CORE_PERIOD_PS) $(ECO_DESIGN)

# Synthesize the patched RTL with the grade's own synthesis settings
functional-eco-synth: SYNTH_DIR := $(ECO_DIR)/synth
functional-eco-synth: RTL_FILES = $(ECO_RTL)
functional-eco-synth: functional-eco-source platform
	@$(call run_stage,$(SYNTH_DIR),$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl $(PLATFORM_DIR)/stamp,$(SYNTH_TOOL_VERSION) $(GRADE_VARS) $(SYNTH_DERATE) $(SYNTH_LEAK_PRICE),$(SYNTHESIS))
	@cat $(SYNTH_DIR)/vt.txt

# Run the patched bench with Verilator, and the unit benches with their faults,
# on the patched copy
ECO_BENCH_ARGS = DESIGN_JSON=$(ECO_DESIGN) TB_DIR=$(ECO_SRC)/tb BENCH_DIR=$(ECO_DIR)/bench

functional-eco-bench: functional-eco-source
	@$(MAKE) --no-print-directory $(ECO_BENCH_ARGS) bench-verilator units units-faults

# Compare the synthesis of the sources and of the patched copy, and list the
# cones to copy. eco/NAME/focus.txt names the instance prefixes of the units
# that the patches change, one a line, which are also compared on every
# combination of their cones' leaves.
ECO_FOCUS = $(shell cat eco/$(ECO_NAME)/focus.txt 2>/dev/null)

functional-eco-cones: functional-eco-synth synth
	@test -n "$(ECO_FOCUS)" || { echo "functional-eco-cones: eco/$(ECO_NAME)/focus.txt names no unit to compare"; exit 1; }
	@$(call run_stage,$(ECO_DIR)/cones,$(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py,$(ECO_FOCUS),\
	    python3 scripts/eco_cones.py --released $(NETLIST) --patched $(ECO_NETLIST) --liberty $(LIB_SS) \
	        --focus $(ECO_FOCUS) --out $(ECO_DIR)/cones 2>&1 | tee $(ECO_DIR)/cones/cones.log)

# Copy the cones into the routed database, place and route them. The new
# cells and nets take the ECO's name as a prefix.
ECO_LAYOUT_ENV = BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_SPEF=$(BUILD)/eco/$(DESIGN).spef \
	ECO_CONES=$(ECO_DIR)/cones/cones.tcl ECO_SCAN_CHAINS=$(PLACE_DIR)/scan_chains.txt ECO_PREFIX=$(ECO_NAME)

functional-eco-layout: functional-eco-cones eco
	@$(call run_stage,$(ECO_DIR)/eco,$(ECO_START) $(BUILD)/eco/$(DESIGN).spef $(PLACE_DIR)/scan_chains.txt \
	    $(ECO_DIR)/cones/cones.tcl flow/functional_eco.tcl $(call layout_inputs,eco),$(LAYOUT_STAMP) $(ECO_NAME),\
	    $(ECO_LAYOUT_ENV) taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(ECO_DIR)/eco/eco.log flow/functional_eco.tcl)

# Fill and write the final views with the flow's last stage
functional-eco-final: functional-eco-layout
	@$(call run_stage,$(ECO_DIR)/final,$(ECO_DIR)/eco/$(DESIGN).odb $(KLAYOUT_TECH_FILE) $(call layout_inputs,final),$(LAYOUT_STAMP),\
	    BUILD_DIR=$(ECO_DIR) taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(ECO_DIR)/final/final.log flow/final.tcl)

# Views of the ECO'd grade, one corner a session, and the port constraints
ECO_VIEWS := $(ECO_DIR)/views
ECO_COMMITTED_VIEWS := views/$(if $(filter 1050,$(GRADE)),$(ECO_NAME),$(GRADE)_$(ECO_NAME))

functional-eco-views: functional-eco-final $(SDC_VIEWS)
	@for corner in $(VIEW_CORNERS); do \
	    $(call run_stage,$(ECO_VIEWS)/$$corner,$(ECO_DIR)/final/$(DESIGN).def $(SDC_VIEWS) flow/views.tcl $(PLATFORM_DIR)/stamp,$(LAYOUT_TOOL_VERSION) $(GRADE_VARS) $$corner,BUILD_DIR=$(ECO_DIR) VIEW_CORNER=$$corner VIEW_SDC=$(SDC_VIEWS) $(RUN_LAYOUT) -log $(ECO_VIEWS)/$$corner/views.log flow/views.tcl); \
	done

functional-eco-ports: PORTS_DIR := $(ECO_VIEWS)/ports
functional-eco-ports: functional-eco-final
	@$(call run_stage,$(PORTS_DIR),$(ECO_DIR)/final/$(DESIGN).v $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl $(PLATFORM_DIR)/stamp,$(LAYOUT_TOOL_VERSION),export BUILD_DIR=$(ECO_DIR) && $(PORTS_COMMAND))

# Assemble the hand-off with the grade's own recipe, holding the abstract to
# the outline and pins of the 1.05 GHz views
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_DIR)/handoff FINAL_DIR=$(ECO_DIR)/final FINAL_DEF=$(ECO_DIR)/final/$(DESIGN).def \
	FINAL_GDS=$(ECO_DIR)/final/$(DESIGN).gds FINAL_NETLIST=$(ECO_DIR)/final/$(DESIGN).v VIEWS_DIR=$(ECO_VIEWS) \
	PORTS_DIR=$(ECO_VIEWS)/ports SAME_OUTLINE_AS=views/$(DESIGN).lef COMMITTED_VIEWS_DIR=$(ECO_COMMITTED_VIEWS)

functional-eco-handoff: functional-eco-views functional-eco-ports
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) functional-eco-handoff-assemble

functional-eco-handoff-assemble:
	@test -n "$(HANDOFF_COMMIT)" || { echo "functional-eco-handoff: not a git checkout, so no commit to name"; exit 1; }
	@$(call run_stage,$(HANDOFF_DIR),$(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS),$(HANDOFF_COMMIT) $(HANDOFF_TREE) $(GRADE_VARS) $(ECO_NAME),$(HANDOFF_ASSEMBLE))
	@echo "functional-eco-handoff: $(HANDOFF_DIR)/MANIFEST.txt"

# Copy the ECO'd grade's abstract and timing models into views/NAME/
# (views/1200_NAME/ for the 1.2 GHz grade)
functional-eco-update-views: functional-eco-handoff
	mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_DIR)/handoff/,$(HANDOFF_VIEWS) MANIFEST.txt) $(ECO_COMMITTED_VIEWS)/
	@echo "functional-eco-update-views: $(ECO_COMMITTED_VIEWS) written, commit it"

# The project's own checks on the ECO'd grade: threshold voltage, the L2
# crossing, the four-state run and the scan shift through every chain, with
# the ECO's chain listing. The clock arrival check reads the figures of the
# clock tree, which the ECO keeps, so it is not repeated here.
ECO_CHECK_VARS = TB_DIR=$(ECO_SRC)/tb CHECKS_DIR=$(ECO_DIR)/checks CHECK_SYNTH_NETLIST=$(ECO_NETLIST) \
	CHECK_FINAL_NETLIST=$(ECO_DIR)/final/$(DESIGN).v CHECK_DEF=$(ECO_FINAL_DEF) CHECK_GDS=$(ECO_DIR)/final/$(DESIGN).gds \
	SCAN_CHAINS=$(ECO_DIR)/eco/scan_chains.txt

functional-eco-checks: functional-eco-final functional-eco-source
	@failed=0; \
	for target in check-vt check-l2 check-x check-scan; do \
	    $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$target || { failed=$$((failed + 1)); echo "functional-eco-checks: $$target failed"; }; \
	done; \
	echo "functional-eco-checks: $$failed failed"; \
	test $$failed -eq 0

# Prove the ECO's final netlist equal to the patched RTL
functional-eco-eq: functional-eco-final functional-eco-source
	@$(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL)" EQ_DIR=$(ECO_DIR)/eq EQ_HINTS=$(ECO_DIR)/synth/stages \
	    EQ_NETLIST=$(ECO_DIR)/final/$(DESIGN).v eq-final

# The ECO's whole sign-off, every step even after one has failed
ECO_SIGNOFF_STEPS := functional-eco-handoff functional-eco-eq functional-eco-checks functional-eco-signoff-run

functional-eco-signoff:
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	    echo "functional-eco-signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "functional-eco-signoff: $$step passed"; \
	    else \
	        failed="$$failed $$step"; echo "functional-eco-signoff: $$step failed"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "functional-eco-signoff: FAIL in$$failed"; exit 1; fi; \
	echo "functional-eco-signoff: $(words $(ECO_SIGNOFF_STEPS)) steps passed"

functional-eco-signoff-run: functional-eco-source
	@test -f $(ECO_CONFIG) || { echo "functional-eco-signoff-run: no sign-off configuration $(ECO_CONFIG)"; exit 1; }
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS)

# Picture of the ECO'd layout with the added cells framed
ECO_PICTURE := $(ECO_DIR)/final/$(DESIGN).png
functional-eco-picture: functional-eco-final
	$(PYTHON_EXE) scripts/eco_picture.py --cells $(ECO_DIR)/eco/eco_cells.txt --def $(ECO_FINAL_DEF) \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)) --width $(PICTURE_WIDTH) \
	    --note "cells of ECO $(ECO_NAME) framed in red, make functional-eco-picture at commit $$(git describe --always --dirty)" -o $(ECO_PICTURE)
