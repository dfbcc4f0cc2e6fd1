# Synthesis, simulation and equivalence rules

# tool commands
SYNTH := gatesyn
SIM := poppy
EQUIV := eqcheck
PNR := laypnr
THREADS ?= 4
PNR_RUN = $(PNR) -no_splash -exit -threads $(THREADS)

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= design.json
TOP ?= nampa_pbc

# Read one entry of the design description as a list of words
design_words = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import functools, json, sys; value = functools.reduce(lambda entry, key: None if entry is None else entry[int(key)] if isinstance(entry, list) else entry.get(key), sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value if isinstance(value, list) else [] if value is None else [str(value)]))' $(DESIGN_JSON) $(1)))

RTL_FILES := $(call design_words,files)
RTL_INCLUDES := $(call design_words,inc)

# synthesis
SYNTH_DIR ?= $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_VTS ?= LVT
SYNTH_AVOID ?=
NUM_LANES ?=

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# Rewrite the settings only when they change, so that a new setting redoes synthesis
SYNTH_SETTINGS = top=$(TOP) lanes=$(NUM_LANES) vts=$(SYNTH_VTS) avoid=$(SYNTH_AVOID)

.PHONY: tools-force
$(SYNTH_DIR)/settings.txt: tools-force
	@mkdir -p $(@D)
	@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

# Synthesize from a copy of the RTL, which the equivalence check reads too. The old
# netlist goes first, so that a failed run leaves none that the new copy doesn't match.
SYNTH_RTL := $(SYNTH_DIR)/rtl

$(SYNTH_NETLIST): $(DESIGN_JSON) $(SYNTH_DIR)/settings.txt $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	@echo "synthesis: $(TOP) $(if $(NUM_LANES),with NUM_LANES = $(NUM_LANES)) into $(SYNTH_DIR)"
	@rm -rf $@ $(SYNTH_RTL)
	@mkdir -p $(SYNTH_RTL)
	@cp --parents -r $(RTL_FILES) $(RTL_INCLUDES) $(SYNTH_RTL)
	@printf '$(SYNTH_RTL)/%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	@status=0; $(SYNTH) tools/synth.tcl -top $(TOP) -files $(SYNTH_DIR)/files.f -include "$(addprefix $(SYNTH_RTL)/,$(RTL_INCLUDES))" \
	  -platform $(PLATFORM_DIR) -sdc constraints/func.sdc -out $(SYNTH_DIR) -stages $(SYNTH_DIR)/stages -units 1 \
	  -lanes "$(NUM_LANES)" -vts "$(SYNTH_VTS)" -avoid "$(SYNTH_AVOID)" -threads $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || status=$$?; \
	  grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(SYNTH_DIR)/synth.log || true; \
	  grep -v -E '^(Warning|ERROR|Note)' $(SYNTH_DIR)/synth.log | tail -n 8; exit $$status

$(SYNTH_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	cp $< $@

# equivalence of a netlist with the RTL
# Give a netlist with stitched scan chains EQUIV_REMOVE_PORTS=scan_out, since the
# chains rewire those outputs. Layout repair adds SLVT cells, so their Liberty is read too.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_BUDGET ?= 3600
EQUIV_GOLDEN_X ?= free
EQUIV_REMOVE_PORTS ?=

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, in $(EQUIV_DIR)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(if $(EQUIV_REMOVE_PORTS),python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(TOP) $(EQUIV_REMOVE_PORTS),cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ cat $(SYNTH_DIR)/liberty.txt; grep '_LVT_' $(SYNTH_DIR)/liberty.txt | sed 's/_LVT_/_SLVT_/'; } > $(EQUIV_DIR)/liberty.txt
	$(SYNTH) ref --top $(TOP) $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) \
	  $(addprefix -I $(SYNTH_RTL)/,$(RTL_INCLUDES)) $(if $(NUM_LANES),-G NUM_LANES=$(NUM_LANES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $$(cat $(SYNTH_DIR)/files.f)
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(EQUIV_DIR)/in/ref.findings || true
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQUIV_DIR)/liberty.txt | paste -sd, | sed 's/,/, /g')|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)); status=0; $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|difference' run.log || tail -n 5 run.log; exit $$status

# simulation of the bench, one run for each entry of its plusargs
# The simulator reports a failed assertion or $error on an ERROR line and still exits with 0.
SIM_DIR ?= $(BUILD_DIR)/sim
SIM_SEED ?= 1
BENCH_TOP := $(call design_words,bench top)
BENCH_FILES := $(call design_words,bench files)
BENCH_INCLUDES := $(call design_words,bench inc)
BENCH_TIMESCALE := $(call design_words,bench timescale)
CLOCK_PERIOD_NS := $(call design_words,clocks 0 period_ns)
MODEL_FILES := $(filter-out $(BENCH_FILES),$(wildcard tb/cells/*.sv tb/macros/*.sv))
SIM_OPTIONS = --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(THREADS) $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE))

$(SIM_DIR)/rtl.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix -I ,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $@

$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) > $@

.PHONY: sim
sim: $(SIM_DIR)/rtl.f $(SIM_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  echo "simulation: $$run"; \
	  $(SIM) sim -f $(SIM_DIR)/rtl.f $(SIM_OPTIONS) $$run +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/run.log 2>&1 || failed=1; \
	  tail -n 3 $(SIM_DIR)/run.log; grep -m 3 -A 1 "^ERROR" $(SIM_DIR)/run.log || true; \
	  grep -q 'BENCH PASS' $(SIM_DIR)/run.log && ! grep -q -E 'BENCH FAIL|^ERROR' $(SIM_DIR)/run.log || failed=1; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

# simulation of the bench on the synthesized netlist, with cell models from Liberty
$(SIM_DIR)/cells.v: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(SYNTH) models $$(sed 's/^/--lib /' $(SYNTH_DIR)/liberty.txt) -o $@

$(SIM_DIR)/netlist.f: $(DESIGN_JSON) $(SIM_DIR)/cells.v
	@printf '%s\n' -nospecify $(addprefix -I ,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(filter %_pkg.sv,$(RTL_FILES)) \
	  $(SIM_DIR)/cells.v $(MODEL_FILES) $(SYNTH_NETLIST) $(BENCH_FILES) > $@

.PHONY: sim-netlist
sim-netlist: $(SIM_DIR)/netlist.f $(SIM_DIR)/runs.txt
	@failed=0; while read -r run; do \
	  echo "netlist simulation: $$run"; \
	  $(SIM) sim -f $(SIM_DIR)/netlist.f $(SIM_OPTIONS) $$run +period_ns=$(CLOCK_PERIOD_NS) > $(SIM_DIR)/netlist_run.log 2>&1 || failed=1; \
	  tail -n 3 $(SIM_DIR)/netlist_run.log; grep -m 3 -A 1 "^ERROR" $(SIM_DIR)/netlist_run.log || true; \
	  grep -q 'BENCH PASS' $(SIM_DIR)/netlist_run.log && ! grep -q -E 'BENCH FAIL|^ERROR' $(SIM_DIR)/netlist_run.log || failed=1; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

# equivalence of release 1.1 with release 1.0
# The whole design must differ, and only at the outputs that 1.1 loads with a valid.
# Each unit must pass from its reset, with those outputs taken off, and the prefix-sum
# unit must differ at its tables outputs unless it is driven as the broadcast drives it.
# The units that the equivalence tool leaves open go to the model checker.
RELEASE_COMMIT ?= 9ea66c2
RELEASE_DIR ?= $(BUILD_DIR)/equiv_release
RELEASE_BUDGET ?= 1200
RELEASE_PROOF_BUDGET ?= 3600
RELEASE_CHECKS ?= all

.PHONY: equiv-release
equiv-release: $(SYNTH_NETLIST)
	RELEASE_COMMIT=$(RELEASE_COMMIT) RELEASE_DIR=$(RELEASE_DIR) RELEASE_BUDGET=$(RELEASE_BUDGET) PROOF_BUDGET=$(RELEASE_PROOF_BUDGET) \
	  RELEASE_CHECKS="$(RELEASE_CHECKS)" SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  sh tools/equiv_release.sh
