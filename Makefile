# Gourdon-MLAA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

DESIGN := gourdon_mlaa
THREADS ?= 8
SYNTH_THREADS ?= 8

# Speed grade
# GRADE=1050 (the default) builds the 1.05 GHz grade in build/, GRADE=1200 the
# 1.2 GHz grade in build/1200/, from the same RTL, constraints and scripts.
# The grade's sign-off configuration gives the constraints' variables (core
# period, setup uncertainty and macro clock lead before the tree), and a
# grade may add layout settings of its own in flow/settings_GRADE.tcl.
GRADE ?= 1050
ifeq ($(GRADE),1050)
BUILD := build
CONFIG := signoff/$(DESIGN).toml
export SYNTH_DERATE := 0.05
export SYNTH_LEAK_PRICE := 0.3
else ifeq ($(GRADE),1200)
BUILD := build/1200
CONFIG := signoff/$(DESIGN)_1200.toml
# Synthesis builds register paths 15% longer than the constraints give them
# and prices LVT 5% over RVT, so that the logic-bound stages (luma, blender
# partial products) leave the layout room at 833 ps
export SYNTH_DERATE := 0.15
export SYNTH_LEAK_PRICE := 0.05
else
$(error GRADE is 1050 or 1200, not $(GRADE))
endif
GRADE_VARS := $(shell python3 scripts/grade_vars.py $(CONFIG))
ifeq ($(GRADE_VARS),)
$(error no grade variables in $(CONFIG))
endif
$(foreach var,$(GRADE_VARS),$(eval export $(var)))
GRADE_SETTINGS := $(wildcard flow/settings_$(GRADE).tcl)
GRADE_DESIGN := $(if $(filter 1050,$(GRADE)),design.json,$(BUILD)/design.json)
export GRADE_SETTINGS

# Platform, shared by the grades
# platform.mk sets the kit's LEF, Liberty, GDS and KLayout files for make,
# and platform.tcl the same files as ::platform(NAME) for the layout scripts.
PLATFORM_DIR := build/platform
PLATFORM_TCL := $(PLATFORM_DIR)/platform.tcl
ifneq ($(filter-out clean help,$(or $(MAKECMDGOALS),help)),)
include $(PLATFORM_DIR)/platform.mk
endif

# Check the platform on every run; the script rewrites it only when the kit changes
$(PLATFORM_DIR)/platform.mk: FORCE
	bash flow/platform.sh $(PLATFORM_DIR)

# Sources and constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# Stage folders and results
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views

NETLIST := $(SYNTH_DIR)/$(DESIGN).v
PLACED_DEF := $(PLACE_DIR)/$(DESIGN).def
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FINAL_NETLIST := $(FINAL_DIR)/$(DESIGN).v
FINAL_SPEF := $(FINAL_DIR)/$(DESIGN).spef
SDC_VIEWS := $(VIEWS_DIR)/$(DESIGN)_views.sdc

BUILD_DIR := $(BUILD)
export DESIGN BUILD_DIR THREADS PLATFORM_TCL NETLIST SDC_FUNC SDC_SHIFT

# Content-based stages
# $(call run_stage,DIR,INPUT_FILES,SETTINGS,COMMAND) runs COMMAND when the
# hash of the inputs' content and the settings differs from DIR/stamp. The
# settings text must hold no single quote.
run_stage = mkdir -p $(1); \
	hash=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(1)/stamp 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(notdir $(1)): up to date"; \
	else \
	    rm -f $(1)/stamp; \
	    echo "$(notdir $(1)): running"; \
	    $(4); \
	    echo "$$hash" > $(1)/stamp; \
	fi

include tools/tools.mk
include tools/eq.mk
include tools/checks.mk
include flow/functional_eco.mk

.PHONY: help platform synth floorplan place cts route final views handoff signoff early test ci clean FORCE \
	ci-design ci-layout ci-grade-layout ci-eq ci-early ci-grade-early ci-floorplan ci-random ci-units
FORCE:

help:
	@echo "make platform | synth | floorplan | place | cts | route | final | views | handoff"
	@echo "make update-views | pin-table | check-views | check-views-faults"
	@echo "make signoff | signoff-1200 | early | eq-synth | eq-final | test | ci | clean"
	@echo "make FUNCTIONAL_ECO=NAME functional-eco-source | -synth | -bench | -cones | -layout | -final | -picture"
	@echo "make FUNCTIONAL_ECO=NAME functional-eco-views | -handoff | -update-views | -eq | -checks | -signoff"
	@echo "GRADE=1200 before any target builds the 1.2 GHz grade in build/1200"

platform: $(PLATFORM_DIR)/platform.mk

# Synthesis
synth: platform
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@$(call run_stage,$(SYNTH_DIR),$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(PLATFORM_DIR)/stamp,$(SYNTH_TOOL_VERSION) $(GRADE_VARS) $(SYNTH_DERATE) $(SYNTH_LEAK_PRICE),$(SYNTHESIS))
	@cat $(SYNTH_DIR)/vt.txt

# Layout stages, from the layout's own include
ifeq ($(wildcard flow/flow.mk),)
floorplan place cts route final check-floorplan:
	@echo "$@: flow/flow.mk is missing"; exit 1
else
include flow/flow.mk
endif

# Abstract and timing views, one corner a session
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the functional constraints without set_driving_cell.
$(SDC_VIEWS): $(SDC_FUNC)
	mkdir -p $(VIEWS_DIR)
	grep -q '^set_driving_cell' $(SDC_FUNC)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

views: final $(SDC_VIEWS)
	@for corner in SS TT FF; do \
	    $(call run_stage,$(VIEWS_DIR)/$$corner,$(FINAL_DEF) $(SDC_VIEWS) flow/views.tcl $(PLATFORM_DIR)/stamp,$(LAYOUT_TOOL_VERSION) $(GRADE_VARS) $$corner,VIEW_CORNER=$$corner VIEW_SDC=$(SDC_VIEWS) $(RUN_LAYOUT) -log $(VIEWS_DIR)/$$corner/views.log flow/views.tcl); \
	done

# Hand-off folder, view check and committed views
include flow/handoff.mk

# Sign-off
# Every step runs even after one has failed, so that a single run reports
# all of the failures.
SIGNOFF_STEPS := final eq-final checks signoff-run

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "signoff: $$step passed"; \
	    else \
	        failed="$$failed $$step"; echo "signoff: $$step failed"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps passed"

.PHONY: signoff-run grade-design signoff-1200
# SIGNOFF_ARGS adds options to the whole run, such as --release
SIGNOFF_ARGS ?=
signoff-run: grade-design
	signoff run $(CONFIG) $(SIGNOFF_ARGS)

# The 1.2 GHz grade's whole sign-off, in its own build folder
signoff-1200:
	$(MAKE) --no-print-directory GRADE=1200 signoff

# A grade other than the default is judged against design.json with its own
# clk_core, written into its build folder
grade-design:
ifneq ($(GRADE_DESIGN),design.json)
	@mkdir -p $(BUILD)
	python3 scripts/grade_design.py design.json $(CORE_PERIOD_PS) $(GRADE_DESIGN)
endif

early: place grade-design
	signoff run $(CONFIG) --early $(PLACED_DEF)

# Testbenches, from the simulator's include
test: bench bench-random units units-faults mutant-proofs

# Continuous integration
ci-design: grade-design
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

# Lay out both grades side by side through the routed-database repair, each
# at CI_THREADS threads on its own cores, and hold each to its routing and
# slack bars
CI_GRADES := 1050 1200
CI_THREADS ?= 4
CI_CPUS_1050 ?= 0-3
CI_CPUS_1200 ?= 4-7

ci-layout:
	@mkdir -p build/ci
	@for grade in $(CI_GRADES); do \
	    echo "ci-layout: grade $$grade on cores $$(eval echo \$$CI_CPUS_$$grade), log in build/ci/layout-$$grade.log"; \
	done
	@$(MAKE) --no-print-directory GRADE=1050 THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) \
	    LAYOUT_CPUS=$(CI_CPUS_1050) ci-grade-layout > build/ci/layout-1050.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory GRADE=1200 THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) \
	    LAYOUT_CPUS=$(CI_CPUS_1200) ci-grade-layout > build/ci/layout-1200.log 2>&1 & second=$$!; \
	failed=0; \
	wait $$first || failed=$$((failed + 1)); \
	wait $$second || failed=$$((failed + 1)); \
	for grade in $(CI_GRADES); do echo "ci-layout: grade $$grade"; tail -n 16 build/ci/layout-$$grade.log; done; \
	test $$failed -eq 0

ci-grade-layout: eco
	python3 scripts/check_route_figures.py $(BUILD)/eco/figures.txt $(BUILD)/eco/$(DESIGN).def \
	    --earlier $(ROUTE_DIR)/figures.txt --name $(basename $(notdir $(CONFIG)))

# Prove each grade's last netlist equal to the RTL
ci-eq:
	@for grade in $(CI_GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade eq || exit 1; \
	done

# Judge each grade's placed DEF, or its netlist where placement did not finish
ci-early:
	@for grade in $(CI_GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade ci-grade-early || exit 1; \
	done

ci-grade-early: grade-design
	if [ -f $(PLACED_DEF) ]; then \
	    signoff run $(CONFIG) --early $(PLACED_DEF); \
	else \
	    echo "ci-early: no placed DEF, judging $(NETLIST)"; \
	    signoff run $(CONFIG) --early $(NETLIST); \
	fi

ci-floorplan:
	@for grade in $(CI_GRADES); do \
	    $(MAKE) --no-print-directory GRADE=$$grade check-floorplan || exit 1; \
	done

# Every bench run from random initial values, and the unit benches with their faults and the mutant proofs
ci-random: bench-random

ci-units: units units-faults mutant-proofs

# The layouts start first and run beside the sign-off's design checks and the
# benches, which use the other cores
ci:
	@mkdir -p build/ci
	@echo "ci: ci-layout, in the background, log in build/ci/layout.log"
	@$(MAKE) --no-print-directory ci-layout > build/ci/layout.log 2>&1 & layout=$$!; \
	passed=0; failed=0; \
	for step in ci-design ci-random ci-units ci-layout ci-eq ci-early ci-floorplan; do \
	    echo "ci: $$step"; \
	    status=0; \
	    if [ $$step = ci-layout ]; then \
	        wait $$layout || status=$$?; cat build/ci/layout.log; \
	    else \
	        $(MAKE) --no-print-directory $$step || status=$$?; \
	    fi; \
	    if [ $$status -eq 0 ]; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/*
