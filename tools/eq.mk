# Equivalence of netlist and RTL

EQ_DIR := $(BUILD)/eq
EQ_THREADS ?= 8
EQ_WALL_S ?= 1800
EQ_MEMORY_GB ?= 24
EQ_NETLIST ?= $(FINAL_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_JOB_TEMPLATE := tools/eq_job.tmpl
EQ_SCAN_OUTPUTS := scan_out
EQ_LIBERTY = $(LIB_SS) $(MACRO_LIB)
EQ_CLOCKS := $(shell python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))' 2>/dev/null)

# Take outputs off a netlist copy: perl -e CODE TOP PORTS < IN > OUT
# The port leaves the module header and its declaration becomes a wire, so
# the cells that drove it stay and read nothing.
EQ_DROP_PORTS = my $$top = shift; local $$/; $$_ = <STDIN>; \
	for my $$port (@ARGV) { \
	    s{^(module\s+\Q$$top\E\s*\()([^;]*)(\)\s*;)}{ my ($$head, $$list, $$tail) = ($$1, $$2, $$3); \
	        $$list =~ s/\s*,\s*\Q$$port\E(?=\s*$$)|\b\Q$$port\E\s*,\s*// or die "no port $$port in $$top\n"; \
	        "$$head$$list$$tail" }me or die "no module $$top\n"; \
	    s{\n[ \t]*wire[ \t]+(\[[^\]\n]*\][ \t]+)?\Q$$port\E[ \t]*;(?=\n)}{}; \
	    s{\n([ \t]*)output([ \t]+\[[^\]\n]*\])?[ \t]+\Q$$port\E[ \t]*;}{\n$$1wire$$2 $$port;} or die "no output $$port\n"; \
	} print;

# $(call eq_check,NAME,NETLIST,REMOVED_OUTPUTS) proves NETLIST against the RTL
# in build/eq/NAME. The checker refuses paths through the build link and
# inputs in its own folder, so it runs in the resolved folder and reads its
# inputs from in/ below it. Only exit 0 passes, and exit 2 (no answer) fails.
define eq_check
	@test -n "$(EQ_CLOCKS)" || { echo "eq-$(1): design.json lists no clocks"; exit 1; }
	@test -s "$(2)" || { echo "eq-$(1): no netlist $(2)"; exit 1; }
	@test -n "$(EQ_LIBERTY)" -a -n "$(RTL_FILES)" || { echo "eq-$(1): no libraries or RTL files"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@work=$$(realpath $(EQ_DIR))/$(1); \
	rm -rf $$work; mkdir -p $$work/in; \
	start=$$(date +%s); \
	echo "eq-$(1): reference from the RTL$(if $(3), without $(3))"; \
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(3)) \
	    -o $$work/in/reference.v --findings $$work/in/reference.findings $(RTL_FILES) > $$work/reference.log 2>&1 \
	    || { tail -n 5 $$work/reference.log; echo "eq-$(1): FAIL, no reference"; exit 1; }; \
	awk '$$1 !~ /^(wire|memory|module|file|box)$$/ { print "eq-$(1): reference finding: " $$0 }' $$work/in/reference.findings; \
	echo "eq-$(1): netlist $(2)"; \
	if [ -n "$(3)" ]; then \
	    perl -0777 -e '$(EQ_DROP_PORTS)' $(DESIGN) $(3) < $(2) > $$work/in/netlist.v \
	        || { echo "eq-$(1): FAIL, could not take $(3) off the netlist"; exit 1; }; \
	else \
	    cp $(2) $$work/in/netlist.v; \
	fi; \
	liberty=$$(realpath $(EQ_LIBERTY) | sed "s/.*/'&'/" | paste -sd, -); \
	hints=$$( [ -d $(EQ_HINTS) ] && echo "'$$(realpath $(EQ_HINTS))'" || true ); \
	[ -n "$$hints" ] || echo "eq-$(1): no stages of synthesis in $(EQ_HINTS), running without hints"; \
	sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBERTY@|$$liberty|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" \
	    -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	    -e "s|@MEMORY@|$(EQ_MEMORY_GB)|" $(EQ_JOB_TEMPLATE) > $$work/job.yaml; \
	! grep -n '@[A-Z]*@' $$work/job.yaml || { echo "eq-$(1): FAIL, job file incomplete"; exit 1; }; \
	echo "eq-$(1): checking in $$work, $(EQ_THREADS) threads, $(EQ_WALL_S) s and $(EQ_MEMORY_GB) GB at most"; \
	status=0; \
	(cd $$work && eqcheck --config job.yaml) 2>&1 | tee $$work/eqcheck.out | { grep -v '^\[' || true; } || status=$$?; \
	grep -m 1 -o 'Verdict: .*' $$work/eqcheck.out | cut -c 1-400 || true; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); used = report["resources"]; \
	    print("eq-$(1): checker %.1f s, %.1f GB peak" % (used["wall_s"], used["peak_rss_mb"] / 1024)); \
	    sys.exit(report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0)' $$work/report.json \
	    || { [ $$status -ne 0 ] || status=1; }; \
	echo "eq-$(1): $$(( $$(date +%s) - start )) s in all"; \
	if [ $$status -ne 0 ]; then echo "eq-$(1): FAIL (exit $$status), see $(EQ_DIR)/$(1)/eqcheck.out"; exit 1; fi; \
	echo "eq-$(1): PASS"
endef

.PHONY: eq eq-synth eq-final

# Synthesized netlist, which has no scan chains yet
eq-synth: synth
	$(call eq_check,synth,$(NETLIST),)

# Final netlist, or the one given as EQ_NETLIST, with the chains stitched
eq-final:
	$(call eq_check,final,$(EQ_NETLIST),$(EQ_SCAN_OUTPUTS))

# Check the latest netlist of the flow
# A layout stage counts when its stamp is there, so it has finished, and its
# result is newer than the synthesized netlist. A DEF is written out as a
# netlist first.
EQ_LAYOUT_SOURCES = $(FINAL_NETLIST) $(BUILD)/eco/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).def $(CTS_DIR)/$(DESIGN).def $(PLACED_DEF)
EQ_LAYOUT_NETLIST := $(EQ_DIR)/layout/$(DESIGN).v

eq:
	@source=""; \
	for candidate in $(EQ_LAYOUT_SOURCES); do \
	    if [ -s $$candidate ] && [ -f $$(dirname $$candidate)/stamp ] && [ $$candidate -nt $(NETLIST) ]; then \
	        source=$$candidate; break; \
	    fi; \
	done; \
	case "$$source" in \
	    "") echo "eq: no finished layout newer than $(NETLIST)"; \
	        $(MAKE) --no-print-directory eq-synth ;; \
	    *.v) $(MAKE) --no-print-directory eq-final EQ_NETLIST=$$source ;; \
	    *) echo "eq: writing the netlist of $$source"; \
	        mkdir -p $(EQ_DIR)/layout; rm -f $(EQ_LAYOUT_NETLIST); \
	        printf '%s\n' $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF),'read_lef $(lef)') \
	            "read_def $$source" 'write_verilog $(EQ_LAYOUT_NETLIST)' > $(EQ_DIR)/layout/netlist.tcl; \
	        $(RUN_LAYOUT) -log $(EQ_DIR)/layout/netlist.log $(EQ_DIR)/layout/netlist.tcl > /dev/null; \
	        $(MAKE) --no-print-directory eq-final EQ_NETLIST=$(EQ_LAYOUT_NETLIST) ;; \
	esac
