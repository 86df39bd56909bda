# Simulator command lines

BUILD ?= build
BENCH_DIR ?= $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_SEED ?= 1

# The design file and testbench folder; the functional ECO names its patched copies
DESIGN_JSON ?= design.json
TB_DIR ?= tb

# Sources, runs and clock from design.json
design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))
BENCH_PERIOD := $(call design_field,d["clocks"][0]["period_ns"])
BENCH_RTL := $(call design_field," ".join(d["files"]))
MACRO_MODELS := $(wildcard tb/macros/*.sv)

# Kit cells, read in place. Verilator runs the sequential UDPs of the library
# file like blocking assignments, so a flop chain shifts by one stage on one
# edge. Its build takes the kit's dff.v and the bench's own asynchronous flop
# first, and -Wno-MODDUP keeps those definitions.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(KIT_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR_CELLS := $(KIT_CELL_DIR)/dff.v tb/DFFASRHQNx1_ASAP7_75t_R.sv $(KIT_CELLS)
BENCH_SOURCES := $(MACRO_MODELS) $(BENCH_RTL) $(BENCH_FILES)

# Poppy, four-state, compiles and runs in one call
POPPY_SIM = poppy sim $(KIT_CELLS) $(BENCH_SOURCES) --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --threads 1

# Verilator with the sign-off's options and random initial values
VERILATOR_DIR := $(BENCH_DIR)/verilator
VERILATOR_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 \
	-j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	--top-module $(BENCH_TOP) --Mdir $(VERILATOR_DIR)/obj -o $(abspath $(VERILATOR_DIR))/sim \
	$(VERILATOR_CELLS) $(BENCH_SOURCES)
VERILATOR_SIM = $(VERILATOR_DIR)/sim +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+2

# $(call bench_runs,COMMAND,LOG_DIR) runs COMMAND once per plusargs entry from
# the project's root. A run passes when it exits 0, its last line is BENCH PASS
# and no line says BENCH FAIL. Verilator's closing report (lines that begin
# with "- ") is not counted as the last line.
define bench_runs
	@mkdir -p $(2)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@failed=0; total=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s%N); \
	    status=0; \
	    $(1) $$args +period_ns=$(BENCH_PERIOD) < /dev/null > $(2)/$$name.log 2>&1 || status=$$?; \
	    elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$(( total + elapsed )); \
	    verdict=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1 || true); \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	        verdict=FAIL; \
	        failed=$$(( failed + 1 )); \
	    else \
	        verdict=PASS; \
	    fi; \
	    note=$$(grep -m 1 -E '^FIGURE |MISMATCH |ERROR ' $(2)/$$name.log || true); \
	    printf '%-26s %-5s %7d ms  %s\n' "$$name" "$$verdict" "$$elapsed" "$$note"; \
	done < $(2)/runs.txt; \
	echo "bench: $$failed failed, $$total ms in all, logs in $(2)"; \
	test $$failed -eq 0
endef

.PHONY: bench bench-verilator

bench:
	@test -d "$(KIT_CELL_DIR)" || { echo "bench: no kit cells in $(KIT_CELL_DIR)"; exit 1; }
	$(call bench_runs,$(POPPY_SIM),$(BENCH_DIR)/four-state)

$(VERILATOR_DIR)/sim: $(VERILATOR_CELLS) $(BENCH_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR_BUILD) > $(VERILATOR_DIR)/build.log 2>&1 || { tail -n 20 $(VERILATOR_DIR)/build.log; exit 1; }

bench-verilator: $(VERILATOR_DIR)/sim
	$(call bench_runs,$(VERILATOR_SIM),$(VERILATOR_DIR))

# Random initial values from several simulator seeds, every run with each
RANDOM_SEEDS ?= 2 3 4

.PHONY: bench-random bench-seed

bench-random: $(VERILATOR_DIR)/sim
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	    echo "bench-random: simulator seed $$seed"; \
	    $(MAKE) --no-print-directory bench-seed BENCH_SEED=$$seed || failed=$$((failed + 1)); \
	done; \
	echo "bench-random: $$failed of $(words $(RANDOM_SEEDS)) seeds failed"; \
	test $$failed -eq 0

bench-seed: $(VERILATOR_DIR)/sim
	$(call bench_runs,$(VERILATOR_SIM),$(VERILATOR_DIR)/seed-$(BENCH_SEED))

# Unit testbenches in the four-state simulator, each file's module as top
UNIT_BENCHES := $(sort $(wildcard $(TB_DIR)/unit/*_tb.sv))

# The benches also compile every file beside the design's own that the design
# list leaves out, such as wrappers that only a bench instantiates. An ECO's
# list names its patched folder, so the extra files come from there too.
UNIT_RTL := $(BENCH_RTL) $(filter-out $(BENCH_RTL),$(wildcard $(dir $(firstword $(BENCH_RTL)))*.sv))
UNIT_DIR := $(BENCH_DIR)/units
POPPY_UNIT = poppy sim $(KIT_CELLS) $(MACRO_MODELS) $(1) $(2) --top $(3) --timescale 1ns/1ps --seed 1 --threads 1

# $(call unit_run,RTL_FILES,BENCH,TOP,LOG) sets verdict to PASS when the run
# exits 0, its last line holds PASS and no line holds FAIL
unit_run = status=0; \
	$(call POPPY_UNIT,$(1),$(2),$(3)) < /dev/null > $(4) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(4) | grep -qw PASS && ! grep -qw FAIL $(4); then \
	    verdict=PASS; else verdict=FAIL; fi

.PHONY: units units-faults

units:
	@test -d "$(KIT_CELL_DIR)" || { echo "units: no kit cells in $(KIT_CELL_DIR)"; exit 1; }
	@test -n "$(UNIT_BENCHES)" || { echo "units: no bench in $(TB_DIR)/unit"; exit 1; }
	@mkdir -p $(UNIT_DIR)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	    name=$$(basename $$bench .sv); \
	    start=$$(date +%s%N); \
	    $(call unit_run,$(UNIT_RTL),$$bench,$$name,$(UNIT_DIR)/$$name.log); \
	    elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	    note=$$(grep -m 1 -w FAIL $(UNIT_DIR)/$$name.log || tail -n 1 $(UNIT_DIR)/$$name.log); \
	    printf '%-22s %-5s %7d ms  %s\n' "$$name" "$$verdict" "$$elapsed" "$$note"; \
	done; \
	echo "units: $$failed of $(words $(UNIT_BENCHES)) failed, logs in $(UNIT_DIR)"; \
	test $$failed -eq 0

# Plant each fault of tb/unit/faults.tsv in its own copy of the RTL. Rows with
# the same name go into one copy, and each sed expression must change its file.
# The fault's bench must fail with the expected message.
FAULT_DIR := $(UNIT_DIR)/fault
FAULT_LIST := $(TB_DIR)/unit/faults.tsv

units-faults:
	@test -d "$(KIT_CELL_DIR)" || { echo "units-faults: no kit cells in $(KIT_CELL_DIR)"; exit 1; }
	@test -s $(FAULT_LIST) || { echo "units-faults: no fault list $(FAULT_LIST)"; exit 1; }
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@tab=$$(printf '\t'); failed=0; total=0; \
	names=$$(grep -v '^#' $(FAULT_LIST) | cut -f 1 | uniq); \
	test -n "$$names" || { echo "units-faults: no fault in $(FAULT_LIST)"; exit 1; }; \
	for name in $$names; do \
	    total=$$((total + 1)); \
	    dir=$(FAULT_DIR)/$$name; \
	    mkdir -p $$dir/rtl; \
	    cp $(UNIT_RTL) $$dir/rtl/; \
	    planted=1; \
	    while IFS=$$tab read -r row bench expected file expression; do \
	        [ "$$row" = "$$name" ] || continue; \
	        cp $$dir/rtl/$$file $$dir/before.sv; \
	        sed -i "$$expression" $$dir/rtl/$$file; \
	        cmp -s $$dir/rtl/$$file $$dir/before.sv && planted=0; \
	        diff $$dir/before.sv $$dir/rtl/$$file >> $$dir/fault.diff || true; \
	    done < $(FAULT_LIST); \
	    if [ $$planted -eq 0 ]; then \
	        echo "units-faults: $$name could not be planted"; failed=$$((failed + 1)); continue; \
	    fi; \
	    bench=$$(grep "^$$name$$tab" $(FAULT_LIST) | head -n 1 | cut -f 2); \
	    expected=$$(grep "^$$name$$tab" $(FAULT_LIST) | head -n 1 | cut -f 3); \
	    rtl=""; for source in $(UNIT_RTL); do rtl="$$rtl $$dir/rtl/$$(basename $$source)"; done; \
	    start=$$(date +%s%N); \
	    $(call unit_run,$$rtl,$(TB_DIR)/unit/$$bench.sv,$$bench,$$dir/$$bench.log); \
	    elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    if [ $$verdict = FAIL ] && grep -qF "$$expected" $$dir/$$bench.log; then \
	        result=caught; \
	    else \
	        result="NOT CAUGHT"; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-24s %-16s %-10s %7d ms  %s\n' "$$name" "$$bench" "$$result" "$$elapsed" "$$expected"; \
	done; \
	echo "units-faults: $$failed of $$total faults not caught, logs in $(FAULT_DIR)"; \
	test $$failed -eq 0

# Proofs that two sign-off mutants change no output, each with a nearby mutant
# that the same proof must find
.PHONY: mutant-proofs

mutant-proofs:
	bash tb/proofs/mutant_proofs.sh $(BUILD)/proofs
