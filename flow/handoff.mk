# Hand-off to the GPU top

HANDOFF_DIR := $(BUILD)/handoff
PORTS_DIR := $(VIEWS_DIR)/ports
VIEW_CORNERS := SS TT FF
# The 1.2 GHz grade's views are committed beside the default grade's, and its
# abstract must keep the committed outline and pins of the default grade
COMMITTED_VIEWS_DIR := $(if $(filter 1050,$(GRADE)),views,views/$(GRADE))
SAME_OUTLINE_AS := $(if $(filter 1050,$(GRADE)),,views/$(DESIGN).lef)
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-ports update-views pin-table check-views check-views-faults

# Port constraints of both modes
PORTS_COMMAND = VIEW_MODE=func VIEW_SDC=$(SDC_FUNC) $(RUN_LAYOUT) -log $(PORTS_DIR)/func.log flow/views.tcl && \
	VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) $(RUN_LAYOUT) -log $(PORTS_DIR)/shift.log flow/views.tcl

handoff-ports: final
	@$(call run_stage,$(PORTS_DIR),$(FINAL_NETLIST) $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl $(PLATFORM_DIR)/stamp,$(LAYOUT_TOOL_VERSION),$(PORTS_COMMAND))

# Files of the hand-off, as copied from the build
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS := $(DESIGN).lef $(HANDOFF_LIBS)
HANDOFF_SOURCES = $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) \
	$(VIEWS_DIR)/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(corner)/$(DESIGN).lib $(VIEWS_DIR)/$(corner)/$(DESIGN).spef) \
	$(PORTS_DIR)/$(DESIGN)_func_ports.sdc $(PORTS_DIR)/$(DESIGN)_shift_ports.sdc \
	$(SDC_FUNC) $(SDC_SHIFT) flow/platform.sh $(SAME_OUTLINE_AS)
HANDOFF_SCRIPTS := scripts/check_views.py scripts/handoff_manifest.py

# The commit and the state of the tree are inputs, because the manifest
# names them
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)
HANDOFF_TREE := $(shell git status --porcelain 2>/dev/null | sha256sum | cut -c1-16)

HANDOFF_MANIFEST = \
	--entry $(DESIGN).odb all "routed database in the router's own format" \
	--entry $(DESIGN).def all "routed database as DEF 5.8" \
	--entry $(DESIGN).gds all "layout with the kit cells merged and the macros as empty cells" \
	--entry $(DESIGN).v all "final netlist with scan chains and taps and fill" \
	$(foreach corner,$(VIEW_CORNERS),--entry $(DESIGN)_$(corner).spef $(corner) "extracted parasitics of the kit's one set of rules") \
	--entry $(DESIGN).lef all "abstract" \
	$(foreach corner,$(VIEW_CORNERS),--entry $(DESIGN)_$(corner).lib $(corner) "timing model") \
	--entry $(DESIGN)_func_ports.sdc all "functional mode at the ports: clocks and uncertainty and port budgets from the clock ports and drive and load and exceptions (times in ps)" \
	--entry $(DESIGN)_shift_ports.sdc all "scan shift mode at the ports: the same items with every clock at 10 ns (times in ps)" \
	--entry $(DESIGN)_func.sdc all "functional constraints of the block as signed off, with the speed grade's variables set at the top" \
	--entry $(DESIGN)_shift.sdc all "scan shift constraints of the block as signed off, with the speed grade's variables set at the top" \
	--entry platform.sh all "technology set-up: writes the RVT and LVT platform from the installed ASAP7 kit" \
	--entry check_views.log all "the view check on these files"

# Copy the views without the writer's header line, so that the committed
# copies equal these
HANDOFF_ASSEMBLE = rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) && \
	cp $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_DIR)/ && \
	for corner in $(VIEW_CORNERS); do \
	    cp $(VIEWS_DIR)/$$corner/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef && \
	    sed -e '1{/generated-by/d;}' $(VIEWS_DIR)/$$corner/$(DESIGN).lib > $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; \
	done && \
	sed -e '1{/generated-by/d;}' $(VIEWS_DIR)/$(DESIGN).lef > $(HANDOFF_DIR)/$(DESIGN).lef && \
	cp $(PORTS_DIR)/$(DESIGN)_func_ports.sdc $(PORTS_DIR)/$(DESIGN)_shift_ports.sdc $(HANDOFF_DIR)/ && \
	for mode in func shift; do \
	    { echo "\# Gourdon-MLAA $$mode mode, speed grade $(GRADE)"; \
	      for var in $(GRADE_VARS); do echo "set $${var/=/ }"; done; echo; \
	      cat constraints/$$mode.sdc; } > $(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc; \
	done && \
	cp flow/platform.sh $(HANDOFF_DIR)/ && \
	echo "handoff: checking the views" && \
	$(call check_views_command,$(HANDOFF_DIR)/$(DESIGN).lef,$(foreach corner,$(VIEW_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)) \
	    2>&1 | tee $(HANDOFF_DIR)/check_views.log && \
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --design $(DESIGN) $(HANDOFF_MANIFEST)

# $(call check_views_command,LEF,CORNER=LIB ...[,NETLIST[,OTHER_LEF]]) holds
# the views to the netlist, the routed DEF and the port constraints of the
# hand-off, and a grade's abstract to the default grade's
check_views_command = $(HANDOFF_PYTHON) scripts/check_views.py --top $(DESIGN) --lef $(1) \
	$(addprefix --liberty ,$(2)) --netlist $(or $(3),$(HANDOFF_DIR)/$(DESIGN).v) --def $(HANDOFF_DIR)/$(DESIGN).def \
	--func-sdc $(HANDOFF_DIR)/$(DESIGN)_func_ports.sdc --shift-sdc $(HANDOFF_DIR)/$(DESIGN)_shift_ports.sdc \
	$(if $(4),--same-as $(4),$(if $(SAME_OUTLINE_AS),--same-as $(SAME_OUTLINE_AS)))

handoff: views handoff-ports
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: not a git checkout, so no commit to name"; exit 1; }
	@$(call run_stage,$(HANDOFF_DIR),$(HANDOFF_SOURCES) $(HANDOFF_SCRIPTS),$(HANDOFF_COMMIT) $(HANDOFF_TREE) $(GRADE_VARS),$(HANDOFF_ASSEMBLE))
	@echo "handoff: $(HANDOFF_DIR)/MANIFEST.txt"

# Run the view check alone on the hand-off folder
check-views: handoff
	$(call check_views_command,$(HANDOFF_DIR)/$(DESIGN).lef,$(foreach corner,$(VIEW_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib))

# Write the pin tables of the integration guide from the hand-off's DEF,
# naming the commit of its manifest
PIN_TABLES := doc/pins.rst doc/supply_pins.rst

pin-table: handoff
	commit=$$(sed -n 's/^commit  *//p' $(HANDOFF_DIR)/MANIFEST.txt); \
	tree=$$(sed -n 's/^tree  *\([a-z]*\).*/\1/p' $(HANDOFF_DIR)/MANIFEST.txt); \
	test -n "$$commit" -a -n "$$tree" || { echo "pin-table: no commit in $(HANDOFF_DIR)/MANIFEST.txt"; exit 1; }; \
	$(HANDOFF_PYTHON) scripts/pin_table.py $(HANDOFF_DIR)/$(DESIGN).def --commit $$commit --tree $$tree \
	    --pins doc/pins.rst --supply doc/supply_pins.rst

# Copy the built abstract and timing models into the committed folder, with
# the manifest that names their commit, and write the pin tables
# The grades share their pins, so only the default grade writes the tables.
update-views: handoff $(if $(filter 1050,$(GRADE)),pin-table)
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) MANIFEST.txt) $(COMMITTED_VIEWS_DIR)/
	@echo "update-views: $(addprefix $(COMMITTED_VIEWS_DIR)/,$(HANDOFF_VIEWS))$(if $(filter 1050,$(GRADE)), and $(PIN_TABLES)) written, commit them"

# The whole sign-off holds the committed views to these, so it needs them built
signoff: handoff

# Show the view check failing on damaged copies
# Each fault writes one damaged view, runs the check with it in place of the
# good one, and passes only when the check fails with the expected message.
FAULTS_DIR := $(BUILD)/checks/view_faults
FAULT_LIBS = $(foreach corner,$(VIEW_CORNERS),$(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

define view_fault
	@echo "check-views-faults: $(1)"
	$(if $(2),@$(HANDOFF_PYTHON) scripts/damage_views.py $(2))
	@status=0; \
	$(call check_views_command,$(3),$(4),$(6),$(7)) > $(FAULTS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^  failed: ' $(FAULTS_DIR)/$(1).log | head -n 3; \
	if [ $$status -ne 1 ] || ! grep -q '$(5)' $(FAULTS_DIR)/$(1).log; then \
	    echo "check-views-faults: $(1) was not caught (exit $$status), see $(FAULTS_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "check-views-faults: $(1) caught"
endef

check-views-faults: handoff
	@rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR)
	$(call view_fault,hold_arc_deleted,drop-arc $(HANDOFF_DIR)/$(DESIGN)_FF.lib $(FAULTS_DIR)/ff.lib --pin l2_w_data[5] --timing-type hold_rising,$(HANDOFF_DIR)/$(DESIGN).lef,$(filter-out FF=%,$(FAULT_LIBS)) FF=$(FAULTS_DIR)/ff.lib,l2_w_data\[5\]: no hold arc to clk_l2)
	$(call view_fault,output_arc_deleted,drop-arc $(HANDOFF_DIR)/$(DESIGN)_SS.lib $(FAULTS_DIR)/ss.lib --pin cfg_ack --timing-type rising_edge,$(HANDOFF_DIR)/$(DESIGN).lef,$(filter-out SS=%,$(FAULT_LIBS)) SS=$(FAULTS_DIR)/ss.lib,cfg_ack: no early arc from clk_cfg)
	$(call view_fault,arc_through_l2,through-arc $(HANDOFF_DIR)/$(DESIGN)_TT.lib $(FAULTS_DIR)/tt.lib --pin l2_e_ctrl[3] --from-pin l2_w_ctrl[3],$(HANDOFF_DIR)/$(DESIGN).lef,$(filter-out TT=%,$(FAULT_LIBS)) TT=$(FAULTS_DIR)/tt.lib,through the block to l2_e_ctrl\[3\])
	$(call view_fault,lef_pin_moved,move-pin $(HANDOFF_DIR)/$(DESIGN).lef $(FAULTS_DIR)/moved.lef --pin l2_e_data[7] --dy 0.27,$(FAULTS_DIR)/moved.lef,$(FAULT_LIBS),l2 data\[7\]: west pin at y)
	$(call view_fault,model_cut_short,truncate $(HANDOFF_DIR)/$(DESIGN)_SS.lib $(FAULTS_DIR)/short.lib,$(HANDOFF_DIR)/$(DESIGN).lef,$(filter-out SS=%,$(FAULT_LIBS)) SS=$(FAULTS_DIR)/short.lib,failed: .*short.lib: )
	$(call view_fault,model_missing,,$(HANDOFF_DIR)/$(DESIGN).lef,$(filter-out FF=%,$(FAULT_LIBS)) FF=$(FAULTS_DIR)/none.lib,none.lib: missing or empty)
	$(call view_fault,input_into_macro,wire-macro $(HANDOFF_DIR)/$(DESIGN).v $(FAULTS_DIR)/macro.v --pin ren_in --from-pin pix_in_tvalid,$(HANDOFF_DIR)/$(DESIGN).lef,$(FAULT_LIBS),the arcs of pix_in_tvalid pass through a macro,$(FAULTS_DIR)/macro.v)
	$(call view_fault,other_grade_pin_moved,move-pin views/$(DESIGN).lef $(FAULTS_DIR)/other.lef --pin pix_out_tdata[3] --dy 0.27,$(HANDOFF_DIR)/$(DESIGN).lef,$(FAULT_LIBS),other grade: pix_out_tdata\[3\]: shapes differ,,$(FAULTS_DIR)/other.lef)
	@echo "check-views-faults: every fault caught"
