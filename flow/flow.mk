# Layout stages

LAYOUT_STAGES := floorplan macros pins pdn scan_swap place cts crossing route eco final
LAYOUT_CPUS ?= 0-7
PYTHON_EXE ?= python3
LAYOUT_PICTURE := $(BUILD)/final/$(DESIGN).png
export LAYOUT_HOOKS PYTHON_EXE

# Each stage reads the checkpoint of the one before and runs again only when
# the content of its inputs changes
stage_dir = $(BUILD)/$(1)
checkpoint = $(BUILD)/$(1)/$(DESIGN).odb
layout_inputs = flow/settings.tcl $(GRADE_SETTINGS) flow/$(1).tcl $(PLATFORM_DIR)/stamp $(SDC_FUNC) $(LAYOUT_HOOKS)
# The tool's version and the grade's constraint variables count as settings
LAYOUT_STAMP = $(LAYOUT_TOOL_VERSION) $(GRADE_VARS)
run_layout = taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl

.PHONY: $(LAYOUT_STAGES) check-floorplan

floorplan: synth
	@test -f $(NETLIST) || { echo "floorplan: $(NETLIST) is missing"; exit 1; }
	@$(call run_stage,$(call stage_dir,floorplan),$(NETLIST) $(call layout_inputs,floorplan),$(LAYOUT_STAMP),$(call run_layout,floorplan))

macros: floorplan
	@$(call run_stage,$(call stage_dir,macros),$(call checkpoint,floorplan) $(call layout_inputs,macros),$(LAYOUT_STAMP),$(call run_layout,macros))

pins: macros
	@$(call run_stage,$(call stage_dir,pins),$(call checkpoint,macros) $(call layout_inputs,pins),$(LAYOUT_STAMP),$(call run_layout,pins))

pdn: pins
	@$(call run_stage,$(call stage_dir,pdn),$(call checkpoint,pins) $(call layout_inputs,pdn),$(LAYOUT_STAMP),$(call run_layout,pdn))

scan_swap: pdn
	@$(call run_stage,$(call stage_dir,scan_swap),$(call checkpoint,pdn) $(call layout_inputs,scan_swap),$(LAYOUT_STAMP),$(call run_layout,scan_swap))

place: scan_swap
	@$(call run_stage,$(call stage_dir,place),$(call checkpoint,scan_swap) flow/scan_stitch.tcl $(call layout_inputs,place),$(LAYOUT_STAMP),$(call run_layout,place))

cts: place
	@$(call run_stage,$(call stage_dir,cts),$(call checkpoint,place) $(SDC_SHIFT) $(call layout_inputs,cts),$(LAYOUT_STAMP),$(call run_layout,cts))

# The crossing stage routes the L2 crossing alone and hands its wires to
# routing as DEF, with no checkpoint of its own.
crossing: cts
	@$(call run_stage,$(call stage_dir,crossing),$(call checkpoint,cts) $(call layout_inputs,crossing),$(LAYOUT_STAMP),$(call run_layout,crossing))

route: crossing
	@$(call run_stage,$(call stage_dir,route),$(call checkpoint,cts) $(BUILD)/crossing/$(DESIGN).def $(call layout_inputs,route),$(LAYOUT_STAMP),$(call run_layout,route))

eco: route
	@$(call run_stage,$(call stage_dir,eco),$(call checkpoint,route) $(call layout_inputs,eco),$(LAYOUT_STAMP),$(call run_layout,eco))

final: eco
	@$(call run_stage,$(call stage_dir,final),$(call checkpoint,eco) $(KLAYOUT_TECH_FILE) $(call layout_inputs,final),$(LAYOUT_STAMP),$(call run_layout,final))
	@$(call run_stage,$(BUILD)/picture,$(FINAL_DEF) flow/picture.py flow/settings.tcl $(GRADE_SETTINGS),picture,$(DRAW_PICTURE))

# Draw the cells by unit, the macros and the crossing from the final DEF
PICTURE_WIDTH := $(shell sed -n 's/^set final(picture_width) \([0-9][0-9]*\)$$/\1/p' flow/settings.tcl)
DRAW_PICTURE = $(PYTHON_EXE) flow/picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)) \
	--width $(PICTURE_WIDTH) --note "make final at commit $$(git describe --always --dirty)" -o $(LAYOUT_PICTURE)

# Hold the placed design and the flow's settings to the floorplan and scan plan
check-floorplan: place
	mkdir -p $(BUILD)/checks
	FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def PLACED_DEF=$(PLACED_DEF) SETTINGS=flow/settings.tcl \
	    $(RUN_LAYOUT) -log $(BUILD)/checks/check_floorplan.log scripts/check_floorplan.tcl

# List the worst hold paths at FF in both modes, from the final stage unless
# HOLD_STAGE names another
.PHONY: hold-paths
HOLD_STAGE ?= final
hold-paths: platform
	mkdir -p $(BUILD)/hold_paths
	HOLD_STAGE=$(HOLD_STAGE) taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(BUILD)/hold_paths/hold_paths.log flow/hold_paths.tcl
	cat $(BUILD)/hold_paths/hold_paths.txt

# Count the endpoints under SLACK_LIMIT ps (default 0) by unit and class, at SS
# for setup and FF for hold in both modes, under the grade's constraints.
# SLACK_STAGE names the stage (default final) and SLACK_BUILD the build
# folder to read it from (default the grade's own).
.PHONY: slack-classes
slack-classes: platform
	mkdir -p $(BUILD)/slack_classes
	taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(BUILD)/slack_classes/slack_classes.log flow/slack_classes.tcl
	cat $(BUILD)/slack_classes/slack_classes.txt

# Lead of each macro clock pin on the registers and the slack of each macro
# clock gate's enable, on the routed database
.PHONY: macro-gates gates-picture
macro-gates: platform
	mkdir -p $(BUILD)/macro_gates
	taskset -c $(LAYOUT_CPUS) $(RUN_LAYOUT) -log $(BUILD)/macro_gates/macro_gates.log flow/macro_gates.tcl
	cat $(BUILD)/macro_gates/macro_gates.txt

# Picture of the routed layout with each macro clock gate framed in red. The
# gates are listed in the ECO picture's cell list format.
GATES_PICTURE := $(FINAL_DIR)/$(DESIGN)_gates.png
gates-picture: final
	grep -o '^ *- [^ ]*\(u_bank\.u_gate\|u_sram\.u_gate\|u_rf\.u_read_gate\|u_rf\.u_write_gate\)\.u_icg ICG[^ ]*' $(FINAL_DEF) \
	    | awk '{print "added", $$2, $$3}' > $(FINAL_DIR)/macro_gates.txt
	test $$(wc -l < $(FINAL_DIR)/macro_gates.txt) -eq 17
	$(PYTHON_EXE) scripts/eco_picture.py --cells $(FINAL_DIR)/macro_gates.txt --def $(FINAL_DEF) \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)) --width $(PICTURE_WIDTH) \
	    --note "macro clock gates framed in red, make gates-picture at commit $$(git describe --always --dirty)" -o $(GATES_PICTURE)
