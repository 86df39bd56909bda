# Project checks

CHECKS_DIR := $(BUILD)/checks
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
SIM_THREADS ?= 4

# Inputs
CHECK_SYNTH_NETLIST ?= $(NETLIST)
CHECK_FINAL_NETLIST ?= $(FINAL_NETLIST)
CHECK_DEF ?= $(FINAL_DEF)
CHECK_GDS ?= $(FINAL_GDS)
CHECK_PLACED_DEF ?= $(PLACED_DEF)
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.txt
CHECK_LIBERTY = $(filter %_INVBUF_RVT_SS_nldm_220122.lib %_INVBUF_LVT_SS_nldm_220122.lib \
	%_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib,$(LIB_SS))

# Cell models, read from the kit
# The kit models only the RVT cells, so each LVT cell is a generated wrapper
# around its RVT twin. dff.v is left out because it redefines the kit's flops.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
LVT_MODELS := $(CHECKS_DIR)/lvt_cells.sv
MACRO_MODELS := $(sort $(wildcard tb/macros/*.sv))
SIM_MODELS = $(addprefix -v ,$(CELL_MODELS) $(LVT_MODELS) $(MACRO_MODELS))

$(LVT_MODELS): $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)
	awk 'BEGIN { print "`timescale 1ns/10ps" } \
	    /^module [A-Za-z0-9_]+_ASAP7_75t_R[ ;(]/ { \
	        header = $$0; sub(/_ASAP7_75t_R/, "_ASAP7_75t_L", header); \
	        name = $$2; sub(/[;(].*/, "", name); ports = (header ~ /\(/); body = ""; inside = 1; next } \
	    inside && /^[ \t]*(input|output|inout)[ \t]/ { body = body $$0 "\n"; next } \
	    inside && /^endmodule/ { \
	        printf "%s\n%s  %s twin %s;\nendmodule\n\n", header, body, name, (ports ? "(.*)" : "()"); \
	        count++; inside = 0 } \
	    END { if (count < 200) exit 1 }' $(CELL_MODELS) > $@.tmp
	mv $@.tmp $@

# Simulator command lines
RUN_XCHECK = poppy sim -nospecify --top xcheck_tb --threads $(SIM_THREADS) $(TB_DIR)/xcheck_tb.sv
RUN_SCAN_SHIFT = poppy sim -nospecify --top scan_shift_tb --threads $(SIM_THREADS) $(TB_DIR)/scan_shift_tb.sv

.PHONY: checks check-vt check-l2 check-x check-x-synth check-x-final check-scan check-clocks

checks:
	@failed=0; \
	for target in check-vt check-l2 check-x check-scan check-clocks; do \
	    $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "checks: $$target failed"; }; \
	done; \
	echo "checks: $$failed failed"; \
	test $$failed -eq 0

# Check the threshold voltage of every netlist and of the GDS
check-vt:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/check_vt.py $(CHECK_SYNTH_NETLIST) $(CHECK_FINAL_NETLIST) $(CHECK_DEF) \
	    --gds $(CHECK_GDS) 2>&1 | tee $(CHECKS_DIR)/vt.log

# Check the L2 crossing in the final netlist and layout
check-l2:
	mkdir -p $(CHECKS_DIR)
	test -n "$(TECH_LEF)" -a -n "$(CHECK_LIBERTY)"
	$(CHECK_PYTHON) scripts/check_l2_crossing.py --netlist $(CHECK_FINAL_NETLIST) --def $(CHECK_DEF) \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	    2>&1 | tee $(CHECKS_DIR)/l2_crossing.log

# Check the utilization at the floorplan and the clock arrivals after the tree
check-clocks:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_PYTHON) scripts/check_clocks.py --floorplan $(FLOORPLAN_DIR)/figures.txt --cts $(CTS_DIR)/figures.txt \
	    2>&1 | tee $(CHECKS_DIR)/clocks.log

# Simulate the synthesized and final netlists from unknown states
check-x: check-x-synth check-x-final

check-x-synth check-x-final: check-x-%: $(LVT_MODELS)
	netlist=$(if $(filter synth,$*),$(CHECK_SYNTH_NETLIST),$(CHECK_FINAL_NETLIST)); \
	test -s $$netlist || { echo "check-x-$*: no netlist $$netlist"; exit 1; }; \
	$(RUN_XCHECK) $$netlist $(SIM_MODELS) 2>&1 | tee $(CHECKS_DIR)/xcheck_$*.log
	grep -q '^xcheck: PASS' $(CHECKS_DIR)/xcheck_$*.log

# Read the chain lengths from the chain listing. Every scan flop passes the
# bit on through QN, so a chain inverts when its length is odd.
SCAN_ARGS := $(CHECKS_DIR)/scan_chains.args

$(SCAN_ARGS): $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)
	awk '/^#/ || NF == 0 { next } \
	    $$1 == "chain" && NF == 4 && $$4 ~ /^[0-9]+$$/ && !($$2 in size) { size[$$2] = $$4; count[$$2] = 0; next } \
	    NF == 3 && ($$1 in size) && $$2 == count[$$1] { count[$$1]++; next } \
	    { printf "%s:%d: not understood: %s\n", FILENAME, FNR, $$0 > "/dev/stderr"; bad = 1; exit 1 } \
	    END { if (bad) exit 1; \
	        for (chain = 0; chain < 16; chain++) { \
	            if (!(chain in size) || size[chain] < 1 || count[chain] != size[chain]) { \
	                printf "chain %d is missing or incomplete\n", chain > "/dev/stderr"; exit 1 } \
	            printf "+length%d=%d +invert%d=%d\n", chain, size[chain], chain, size[chain] % 2 } }' \
	    $(SCAN_CHAINS) > $@.tmp
	mv $@.tmp $@

# Write the placed netlist, which stands in for the final one until routing
# has finished
PLACED_NETLIST := $(CHECKS_DIR)/placed.v

$(PLACED_NETLIST): $(CHECK_PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	printf '%s\n' $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF),'read_lef $(lef)') \
	    'read_def $(CHECK_PLACED_DEF)' 'write_verilog $@' > $(CHECKS_DIR)/placed_netlist.tcl
	$(RUN_LAYOUT) -log $(CHECKS_DIR)/placed_netlist.log $(CHECKS_DIR)/placed_netlist.tcl
	test -s $@

SCAN_NETLIST = $(if $(wildcard $(CHECK_FINAL_NETLIST)),$(CHECK_FINAL_NETLIST),$(PLACED_NETLIST))

check-scan: $(SCAN_ARGS) $(LVT_MODELS) $(SCAN_NETLIST)
	@echo "check-scan: $(SCAN_NETLIST)"
	$(RUN_SCAN_SHIFT) $(SCAN_NETLIST) $(SIM_MODELS) -f $(SCAN_ARGS) 2>&1 | tee $(CHECKS_DIR)/scan_shift.log
	grep -q '^scan: PASS' $(CHECKS_DIR)/scan_shift.log
