# Nampa-PBC build

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD_DIR ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/checks.mk

NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(SYNTH_SDC)
SIGNOFF_CONFIG ?= signoff/nampa_pbc.toml
# Extra options for the two whole sign-off runs of make signoff: --release for
# the release bars, or --record to write the figures to runs/signoff.csv (the
# command takes one or the other, since a release compares with the record)
SIGNOFF_FLAGS ?=

export FLOW_DIR := $(CURDIR)/flow
export FLOW_BUILD := $(abspath $(BUILD_DIR))
export FLOW_THREADS := $(THREADS)
export PLATFORM_DIR NETLIST FLOW_SDC

# Record a stage's inputs by content
# A stage runs again only when this record changes, whatever the files' dates say.
define record_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "kit $(PLATFORM_DIR) threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@D)"; fi
endef

# Run a flow script with its log and time
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@echo "== $(1)"; start=$$(date +%s); \
	  $(PNR_RUN) flow/$(2) 2>&1 | tee $(BUILD_DIR)/$(1)/$(1).log; \
	  echo "== $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/$(1)/$(1).log
endef

.PHONY: floorplan pdn scan place picture check check-fails check-pin-fails check-notch-fails pdn-fails check-final check-final-fails check-outline-fails gating gating-fails place-fails rate-fails mutant-proofs mutant-proofs-fails review-fails early ci flow-clean FORCE

# Floorplan
$(BUILD_DIR)/floorplan/inputs.md5: flow/setup.tcl flow/outline.tcl flow/floorplan.tcl $(NETLIST) $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/floorplan/nampa_pbc.odb: $(BUILD_DIR)/floorplan/inputs.md5
	$(call run_stage,floorplan,floorplan.tcl)

floorplan: $(BUILD_DIR)/floorplan/nampa_pbc.odb

# Power grid
$(BUILD_DIR)/pdn/inputs.md5: flow/setup.tcl flow/pdn.tcl $(BUILD_DIR)/floorplan/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/pdn/nampa_pbc.odb: $(BUILD_DIR)/pdn/inputs.md5
	$(call run_stage,pdn,pdn.tcl)

pdn: $(BUILD_DIR)/pdn/nampa_pbc.odb

# Scan swap
$(BUILD_DIR)/scan/inputs.md5: flow/setup.tcl flow/scan_swap.tcl $(BUILD_DIR)/pdn/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/scan/nampa_pbc.odb: $(BUILD_DIR)/scan/inputs.md5
	$(call run_stage,scan,scan_swap.tcl)

scan: $(BUILD_DIR)/scan/nampa_pbc.odb

# Placement and scan stitch
$(BUILD_DIR)/place/inputs.md5: flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_checks.tcl $(BUILD_DIR)/scan/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/place/nampa_pbc.odb: $(BUILD_DIR)/place/inputs.md5
	$(call run_stage,place,place.tcl)

$(BUILD_DIR)/place/nampa_pbc.def: $(BUILD_DIR)/place/nampa_pbc.odb

place: $(BUILD_DIR)/place/nampa_pbc.odb

# Layout picture
$(BUILD_DIR)/picture/inputs.md5: flow/picture.py $(BUILD_DIR)/place/nampa_pbc.def FORCE
	$(record_inputs)

$(BUILD_DIR)/picture/nampa_pbc.png: $(BUILD_DIR)/picture/inputs.md5
	@echo "== picture"
	PICTURE_DEF=$(FLOW_BUILD)/place/nampa_pbc.def PICTURE_PNG=$(FLOW_BUILD)/picture/nampa_pbc.png \
	  python3 flow/picture.py

picture: $(BUILD_DIR)/picture/nampa_pbc.png

# Floorplan and scan check
check: $(BUILD_DIR)/place/nampa_pbc.odb
	CHECK_DB=$(FLOW_BUILD)/place/nampa_pbc.odb $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/place/check.log

# The check must fail on a design with a turned macro
check-fails: $(BUILD_DIR)/place/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check
	CHECK_SOURCE=$(FLOW_BUILD)/place/nampa_pbc.odb CHECK_DB=$(FLOW_BUILD)/check/turned.odb $(PNR_RUN) tests/cases/turned_macro.tcl
	if CHECK_DB=$(FLOW_BUILD)/check/turned.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check/turned.log 2>&1; then \
	  echo "check passed a turned macro"; exit 1; fi
	grep -q "^FAIL  macro-orient" $(BUILD_DIR)/check/turned.log
	grep "^FAIL" $(BUILD_DIR)/check/turned.log

# The check must fail on a design with a monitor pin inside the keep-out
check-pin-fails: $(BUILD_DIR)/place/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check
	CHECK_SOURCE=$(FLOW_BUILD)/place/nampa_pbc.odb CHECK_DB=$(FLOW_BUILD)/check/keepout_pin.odb $(PNR_RUN) tests/cases/keepout_pin.tcl
	if CHECK_DB=$(FLOW_BUILD)/check/keepout_pin.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check/keepout_pin.log 2>&1; then \
	  echo "check passed a monitor pin inside the keep-out"; exit 1; fi
	grep -q "^FAIL  pin-sides" $(BUILD_DIR)/check/keepout_pin.log
	grep "^FAIL" $(BUILD_DIR)/check/keepout_pin.log

# The check must fail on a keep-out whose M3 obstruction leaves a gap wider than one stub's notch
check-notch-fails: $(BUILD_DIR)/place/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check
	CHECK_SOURCE=$(FLOW_BUILD)/place/nampa_pbc.odb CHECK_DB=$(FLOW_BUILD)/check/wide_notch.odb $(PNR_RUN) tests/cases/wide_notch.tcl
	if CHECK_DB=$(FLOW_BUILD)/check/wide_notch.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check/wide_notch.log 2>&1; then \
	  echo "check passed a wide gap in the keep-out's M3 obstruction"; exit 1; fi
	grep -q "^FAIL  keep-out-blocked" $(BUILD_DIR)/check/wide_notch.log
	grep "^FAIL" $(BUILD_DIR)/check/wide_notch.log

# The grid stage must stop on a floorplan with a second hard placement blockage
pdn-fails: $(BUILD_DIR)/floorplan/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check/pdn_fails/floorplan
	CHECK_SOURCE=$(FLOW_BUILD)/floorplan/nampa_pbc.odb CHECK_DB=$(FLOW_BUILD)/check/pdn_fails/floorplan/nampa_pbc.odb \
	  $(PNR_RUN) tests/cases/second_blockage.tcl
	if FLOW_BUILD=$(FLOW_BUILD)/check/pdn_fails $(PNR_RUN) flow/pdn.tcl > $(BUILD_DIR)/check/pdn_fails/pdn.log 2>&1; then \
	  echo "the grid stage passed a second hard blockage"; exit 1; fi
	grep "hard placement blockages" $(BUILD_DIR)/check/pdn_fails/pdn.log

# Floorplan check on the routed database
check-final: $(BUILD_DIR)/final/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check
	CHECK_DB=$(FLOW_BUILD)/final/nampa_pbc.odb $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check/final.log
	! grep -q "^FAIL" $(BUILD_DIR)/check/final.log

# The check must fail on a routed design whose outline is not the frozen one
check-outline-fails: $(BUILD_DIR)/final/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check
	CHECK_SOURCE=$(FLOW_BUILD)/final/nampa_pbc.odb CHECK_DB=$(FLOW_BUILD)/check/wrong_outline.odb $(PNR_RUN) tests/cases/wrong_outline.tcl
	if CHECK_DB=$(FLOW_BUILD)/check/wrong_outline.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check/wrong_outline.log 2>&1; then \
	  echo "check passed a wrong outline"; exit 1; fi
	grep -q "^FAIL  outline" $(BUILD_DIR)/check/wrong_outline.log
	grep "^FAIL" $(BUILD_DIR)/check/wrong_outline.log

# The check must fail on a routed design with a signal wire in the keep-out
check-final-fails: $(BUILD_DIR)/final/nampa_pbc.odb
	@mkdir -p $(BUILD_DIR)/check
	CHECK_SOURCE=$(FLOW_BUILD)/final/nampa_pbc.odb CHECK_DB=$(FLOW_BUILD)/check/keepout_wire.odb $(PNR_RUN) tests/cases/keepout_wire.tcl
	if CHECK_DB=$(FLOW_BUILD)/check/keepout_wire.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check/keepout_wire.log 2>&1; then \
	  echo "check passed a signal wire in the keep-out"; exit 1; fi
	grep -q "^FAIL  keep-out-metal" $(BUILD_DIR)/check/keepout_wire.log
	grep "^FAIL" $(BUILD_DIR)/check/keepout_wire.log

# Hand-off abstract check
# A plain OpenROAD session places the check's monitor abstract in the keep-out of the hand-off
# abstract and routes it to the block. The rules build no views, so run make views first.
OPENROAD ?= openroad
ABSTRACT_LEF ?= $(BUILD_DIR)/views/nampa_pbc.lef
ABSTRACT_BLOATED_LEF ?= $(BUILD_DIR)/views/nampa_pbc_bloated.lef
ABSTRACT_MONITOR_LEF ?= tests/cases/monitor.lef
ABSTRACT_KEEPOUT ?= 74.088 73.980 137.646 137.700
ABSTRACT_CHECK_DIR ?= $(BUILD_DIR)/abstract_check
abstract_check = PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=$(abspath $(1)) ABSTRACT_MONITOR_LEF=$(abspath $(ABSTRACT_MONITOR_LEF)) \
  ABSTRACT_KEEPOUT="$(ABSTRACT_KEEPOUT)" ABSTRACT_DIR=$(abspath $(2)) \
  $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/check_abstract.tcl

.PHONY: abstract-check abstract-check-fails

# Redo the views when the abstract script changes
$(BUILD_DIR)/views/inputs.md5: flow/abstract.py

abstract-check:
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	$(call abstract_check,$(ABSTRACT_LEF),$(ABSTRACT_CHECK_DIR)/handoff) 2>&1 | tee $(ABSTRACT_CHECK_DIR)/handoff.log
	tail -n 1 $(ABSTRACT_CHECK_DIR)/handoff.log | grep -q "^ABSTRACT CHECK PASS$$"

# The check must fail on the abstract as the tool writes it, with the keep-out closed
abstract-check-fails:
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	if $(call abstract_check,$(ABSTRACT_BLOATED_LEF),$(ABSTRACT_CHECK_DIR)/bloated) > $(ABSTRACT_CHECK_DIR)/bloated.log 2>&1; then \
	  echo "the abstract check passed the bloated abstract"; exit 1; fi
	grep -E "^(abstract check: |  [a-z0-9])" $(ABSTRACT_CHECK_DIR)/bloated.log | tail -n 12
	tail -n 1 $(ABSTRACT_CHECK_DIR)/bloated.log | grep "^ABSTRACT CHECK FAIL: "

# Share of flops behind a clock gate, on the routed netlist
GATING_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_128x64.lib fakeregfile_128x64.lib)
GATING_NETLIST ?= $(BUILD_DIR)/final/nampa_pbc.v

gating: $(GATING_NETLIST)
	@mkdir -p $(BUILD_DIR)/check
	python3 flow/gating_share.py $(GATING_NETLIST) $(GATING_LIBS) | tee $(BUILD_DIR)/check/gating.txt

# The count must stop on a flop whose clock has no driver
gating-fails: $(GATING_NETLIST)
	@mkdir -p $(BUILD_DIR)/check
	sed '0,/\.CLK([^)]*)/s//.CLK(clk_undriven)/' $(GATING_NETLIST) > $(BUILD_DIR)/check/undriven_clock.v
	if python3 flow/gating_share.py $(BUILD_DIR)/check/undriven_clock.v $(GATING_LIBS) > $(BUILD_DIR)/check/undriven_clock.log 2>&1; then \
	  echo "the count passed an undriven clock"; exit 1; fi
	grep "no driver" $(BUILD_DIR)/check/undriven_clock.log

# The placement checks must fail on each kind of fault
PLACE_FAULTS := sdc endpoint macro supply

place-fails: $(BUILD_DIR)/place/nampa_pbc.odb
	@for fault in $(PLACE_FAULTS); do \
	  echo "placement check with one fault: $$fault"; \
	  mkdir -p $(BUILD_DIR)/check/$$fault; \
	  if CHECK_SOURCE=$(FLOW_BUILD)/place/nampa_pbc.odb CHECK_FAULT=$$fault FLOW_BUILD=$(FLOW_BUILD)/check/$$fault \
	    $(PNR_RUN) tests/cases/place_faults.tcl > $(BUILD_DIR)/check/$$fault/check.log 2>&1; then \
	    echo "the placement checks passed the $$fault fault"; exit 1; fi; \
	  grep -E "^FAIL|name objects that the design lacks" $(BUILD_DIR)/check/$$fault/check.log; \
	done

# The throughput checks must fail on an output that gives one beat every two cycles
RATE_DIR := $(BUILD_DIR)/rate

rate-fails:
	@rm -rf $(RATE_DIR); mkdir -p $(RATE_DIR)
	python3 tests/cases/half_rate_output.py --design $(DESIGN_JSON) --out $(RATE_DIR)/rtl --list $(RATE_DIR)/files.txt
	python3 tb/run_bench.py workload saturate --design $(DESIGN_JSON) --build $(RATE_DIR) --rtl $$(cat $(RATE_DIR)/files.txt) \
	  > $(RATE_DIR)/bench.log 2>&1 || true
	grep -E "^(pass|FAIL) |^    " $(RATE_DIR)/bench.log
	grep -q "^FAIL test=workload " $(RATE_DIR)/bench.log || { echo "test=workload passed a half-rate output"; exit 1; }
	grep -q "^FAIL test=saturate " $(RATE_DIR)/bench.log || { echo "test=saturate passed a half-rate output"; exit 1; }

# Proofs for the mutants whose proofs the sign-off command leaves undecided
MUTANT_DIR := $(BUILD_DIR)/mutants
MUTANT_LIMIT ?= 600
MUTANT_PROVE := python3 tests/mutants/prove_mutant.py --out $(MUTANT_DIR) --time-limit $(MUTANT_LIMIT)

mutant-proofs:
	for case in index-beats lane6-forward broadcast-ce handover-early lane0-end; do $(MUTANT_PROVE) $$case; done

# Each broken variant must give a counterexample (exit 1); a time-out or an error fails
mutant-proofs-fails:
	@for run in index-beats:broken lane6-forward:broken broadcast-ce:broken broadcast-ce:clash \
	  handover-early:broken lane0-end:broken lane0-end:full; do \
	  status=0; $(MUTANT_PROVE) $${run%:*} --variant $${run#*:} || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "mutant proofs: $$run gave no counterexample"; exit 1; fi; \
	done; \
	echo "mutant proofs: every broken variant gave a counterexample"

# The bench must fail on each design review case and crossing fault with its fix taken out
# Each entry is case:script:test. The test name goes before --rtl, which takes every
# word after it. A case whose bench does not build counts as not shown.
REVIEW_DIR := $(BUILD_DIR)/review
REVIEW_CASES := 12:early_frame_release:frames 13:short_remap_fill:shapes 14:cleared_held_config:hresetn \
  14s:cleared_snapshot:core_reset 15:reload_every_capture:restart 16:stored_read_value:ahb \
  17:kept_vertex_done:core_reset
# Crossing faults found after the review. Each entry names the whole run that
# holds its test, since the bench picks runs by the start of their text.
FAULT_CASES := capture:open_on_capture:restart,capture_race status-hresetn:status_sender_hresetn:hresetn,hresetn_pulses

review-fails:
	@start=$$(date +%s); missed=""; \
	for entry in $(REVIEW_CASES) $(FAULT_CASES); do \
	  IFS=: read -r number script run <<< "$$entry"; \
	  dir=$(REVIEW_DIR)/$$number; \
	  echo "case $$number: $$script, test=$$run in $$dir"; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  python3 tests/cases/$$script.py --design $(DESIGN_JSON) --out $$dir/rtl --list $$dir/files.txt; \
	  python3 tb/run_bench.py $$run --design $(DESIGN_JSON) --build $$dir --rtl $$(cat $$dir/files.txt) \
	    > $$dir/bench.log 2>&1 || true; \
	  if grep -Eq "^FAIL test=$$run[ ,]" $$dir/bench.log; then \
	    grep -E "^(FAIL |    )" $$dir/bench.log; \
	  elif grep -Eq "^pass test=$$run[ ,]" $$dir/bench.log; then \
	    echo "case $$number: test=$$run passed with the fix taken out"; missed="$$missed $$number"; \
	  else \
	    tail -n 20 $$dir/bench.log; echo "case $$number: test=$$run did not run"; missed="$$missed $$number"; \
	  fi; \
	done; \
	echo "review cases took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$missed" ]; then echo "cases not shown failing:$$missed"; exit 1; fi; \
	echo "review cases: every named test failed on its fault"

# Early sign-off on the placed design
early: $(BUILD_DIR)/place/nampa_pbc.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD_DIR)/place/nampa_pbc.def

# Checks run on every landing
# Function checks first, then the flow through placement, equivalence of its
# netlist with the RTL, the floorplan check and the early sign-off.
ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci
	$(MAKE) place check check-fails check-pin-fails check-notch-fails pdn-fails place-fails scan-sim scan-sim-fails reset-sim reset-sim-fails
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD_DIR)/place/nampa_pbc.v EQUIV_REMOVE_PORTS=scan_out EQUIV_DIR=$(BUILD_DIR)/place/equiv
	$(MAKE) early

flow-clean:
	rm -rf $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan $(BUILD_DIR)/place $(BUILD_DIR)/picture $(BUILD_DIR)/check

# Clock tree, routing and hand-off views
include flow/backend.mk

# Kit update ECO, its checks and the hand-off views
include eco/eco.mk

# Full rebuild and sign-off
# Build everything from the netlist to GDS and views, run the project's own
# checks on the routed design, then the sign-off command on the whole.
# Drop at the keep-out's edge, read from a sign-off run's voltage tables (the monitor's
# own share is an estimate in the run record: the analysis draws no current for it)
.PHONY: keepout-drop
KEEPOUT_DROP_RUN ?= $(BUILD_DIR)/signoff/full
KEEPOUT_DROP_DEF ?= $(BUILD_DIR)/final/nampa_pbc.def
keepout-drop:
	python3 flow/keepout_drop.py $(KEEPOUT_DROP_DEF) $(KEEPOUT_DROP_RUN)/ir/VDD.voltage.csv $(KEEPOUT_DROP_RUN)/ir/VSS.voltage.csv

.PHONY: signoff signoff-eco signoff-verdicts
signoff:
	@rm -f $(BUILD_DIR)/signoff/full.rc $(BUILD_DIR)/signoff/eco.rc
	$(MAKE) place check finish gds views abstract-check abstract-check-fails
	$(MAKE) check-final check-final-fails check-outline-fails check-pin-fails check-notch-fails pdn-fails gating gating-fails
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD_DIR)/final/nampa_pbc.v
	$(MAKE) reset-sim
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(BUILD_DIR)/final/nampa_pbc.v RESET_PLUSARGS=+scan_out_free RESET_SIM_DIR=$(BUILD_DIR)/checks/reset_final
	$(MAKE) rate-fails mutant-proofs mutant-proofs-fails mutant-latency mutant-latency-fails review-fails
	@mkdir -p $(BUILD_DIR)/signoff
	rc=0; signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/full 2>&1 | tee $(BUILD_DIR)/signoff/full.log || rc=$$?; \
	  echo "$$rc" > $(BUILD_DIR)/signoff/full.rc
	$(MAKE) signoff-eco
	$(MAKE) signoff-verdicts

# Kit update ECO on the frozen routed design, its own checks, its sign-off and the hand-off views
signoff-eco:
	$(MAKE) kit-update kit-impact eco-kit eco-kit-fails eco-check eco-check-fails eco-kit-equiv
	$(MAKE) gating GATING_NETLIST=$(KIT_DIR)/final/nampa_pbc.v
	$(MAKE) scan-sim SCAN_NETLIST=$(KIT_DIR)/final/nampa_pbc.v SCAN_SIM_DIR=$(BUILD_DIR)/checks/scan_eco
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(KIT_DIR)/final/nampa_pbc.v RESET_PLUSARGS=+scan_out_free RESET_SIM_DIR=$(BUILD_DIR)/checks/reset_eco
	@mkdir -p $(BUILD_DIR)/signoff
	rc=0; signoff run signoff/nampa_pbc_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff/eco 2>&1 | tee $(BUILD_DIR)/signoff/eco.log || rc=$$?; \
	  echo "$$rc" > $(BUILD_DIR)/signoff/eco.rc
	$(MAKE) handoff handoff-fails
	$(MAKE) abstract-check abstract-check-fails ABSTRACT_LEF=$(BUILD_DIR)/handoff/nampa_pbc.lef \
	  ABSTRACT_BLOATED_LEF=$(BUILD_DIR)/handoff/logs/nampa_pbc_bloated.lef ABSTRACT_CHECK_DIR=$(BUILD_DIR)/handoff/abstract_check

# Both configurations are judged even when the first fails; make signoff then
# fails here if either sign-off run ended with a non-zero status (FAIL or ERROR)
signoff-verdicts:
	@fail=0; for run in full eco; do \
	  rc=$$(cat $(BUILD_DIR)/signoff/$$run.rc 2>/dev/null || echo missing); \
	  verdict=$$(grep -h '^SIGNOFF ' $(BUILD_DIR)/signoff/$$run.log 2>/dev/null | tail -n 1); \
	  echo "sign-off $$run: exit $$rc: $${verdict:-no verdict line found}"; \
	  [ "$$rc" = 0 ] || fail=1; \
	done; exit $$fail
