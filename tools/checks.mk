# Scan shift and four-state reset simulations

CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_TIMESCALE := 1ns/1ps
CELL_MODEL_FILES := $(wildcard tb/cells/*.sv)
MACRO_MODEL_FILES := $(wildcard tb/macros/*.sv)

.PHONY: scan-sim scan-sim-fails reset-sim reset-sim-netlist reset-sim-fails

# Cell models from Liberty
# Layout repair adds SLVT cells, so their Liberty is read beside the LVT of synthesis.
$(CHECK_DIR)/cells.v: $(SYNTH_DIR)/liberty.txt
	@mkdir -p $(@D)
	{ grep '/asap7sc7p5t_' $<; grep '/asap7sc7p5t_.*_LVT_' $< | sed 's/_LVT_/_SLVT_/'; } > $(@D)/liberty.txt
	$(SYNTH) models $$(sed 's/^/--lib /' $(@D)/liberty.txt) -o $@ > $(@D)/models.log 2>&1 || { cat $(@D)/models.log; exit 1; }

# Copy a netlist for simulation
# Cells without pins (taps, fill) have no model, so they are left out.
strip_pinless = grep -v -E '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\);$$' $(1) > $(2)

# scan shift through every chain of a stitched netlist
SCAN_NETLIST ?= $(BUILD_DIR)/place/$(TOP).v
SCAN_SIM_DIR ?= $(CHECK_DIR)/scan
SCAN_CLOCKS ?= core_clk:15,hclk:1
SCAN_TB := tb/scan/scan_shift_tb.sv
SCAN_TRACE = python3 tb/scan/trace_chains.py --top $(TOP) --models $(CHECK_DIR)/cells.v $(CELL_MODEL_FILES) \
  --macros $(MACRO_MODEL_FILES) --clocks $(SCAN_CLOCKS)
SCAN_SIM = $(SIM) sim --top scan_shift_tb --seed $(SIM_SEED) --threads $(THREADS) --timescale $(CHECK_TIMESCALE)

scan-sim: $(CHECK_DIR)/cells.v
	@echo "scan shift: $(SCAN_NETLIST) in $(SCAN_SIM_DIR)"
	@rm -rf $(SCAN_SIM_DIR)
	@mkdir -p $(SCAN_SIM_DIR)
	cp $(SCAN_NETLIST) $(SCAN_SIM_DIR)/stitched.v
	$(SCAN_TRACE) --netlist $(SCAN_SIM_DIR)/stitched.v --table $(SCAN_SIM_DIR)/chains.txt --order $(SCAN_SIM_DIR)/chain_order.txt
	$(call strip_pinless,$(SCAN_SIM_DIR)/stitched.v,$(SCAN_SIM_DIR)/netlist.v)
	@printf '%s\n' -nospecify $(CHECK_DIR)/cells.v $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) $(SCAN_SIM_DIR)/netlist.v $(SCAN_TB) > $(SCAN_SIM_DIR)/shift.f
	set -o pipefail; $(SCAN_SIM) -f $(SCAN_SIM_DIR)/shift.f +chains=$(SCAN_SIM_DIR)/chains.txt 2>&1 | tee $(SCAN_SIM_DIR)/shift.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SIM_DIR)/shift.log && ! grep '^ERROR' $(SCAN_SIM_DIR)/shift.log

# The trace and the shift must both fail on a chain with one flop skipped
SCAN_CASE_DIR := $(SCAN_SIM_DIR)/skipped

scan-sim-fails: scan-sim
	@mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/skip_scan_flop.py $(SCAN_SIM_DIR)/stitched.v $(SCAN_CASE_DIR)/stitched.v
	@if $(SCAN_TRACE) --netlist $(SCAN_CASE_DIR)/stitched.v --table $(SCAN_CASE_DIR)/chains.txt > $(SCAN_CASE_DIR)/trace.log 2>&1; then \
	  echo "scan shift: the trace passed a netlist with a skipped flop"; exit 1; fi
	@grep '^trace: FAIL' $(SCAN_CASE_DIR)/trace.log
	$(call strip_pinless,$(SCAN_CASE_DIR)/stitched.v,$(SCAN_CASE_DIR)/netlist.v)
	@sed 's|$(SCAN_SIM_DIR)/netlist.v|$(SCAN_CASE_DIR)/netlist.v|' $(SCAN_SIM_DIR)/shift.f > $(SCAN_CASE_DIR)/shift.f
	@if $(SCAN_SIM) -f $(SCAN_CASE_DIR)/shift.f +chains=$(SCAN_SIM_DIR)/chains.txt > $(SCAN_CASE_DIR)/shift.log 2>&1; then \
	  echo "scan shift: the simulation passed a netlist with a skipped flop"; exit 1; fi
	@grep -E 'FAIL' $(SCAN_CASE_DIR)/shift.log
	@echo "scan shift: the skipped flop was found by the trace and by the simulation"

# four-state reset on the RTL
RESET_SIM_DIR ?= $(CHECK_DIR)/reset
RESET_TB := tb/reset/reset_x_tb.sv
RESET_PLUSARGS ?=
RESET_SIM = $(SIM) sim --top reset_x_tb --seed $(SIM_SEED) --threads $(THREADS) --timescale $(CHECK_TIMESCALE) $(RESET_PLUSARGS)

reset-sim:
	@echo "reset x: RTL in $(RESET_SIM_DIR)"
	@mkdir -p $(RESET_SIM_DIR)
	@printf '%s\n' $(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES) $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) $(RESET_TB) > $(RESET_SIM_DIR)/rtl.f
	set -o pipefail; $(RESET_SIM) -f $(RESET_SIM_DIR)/rtl.f 2>&1 | tee $(RESET_SIM_DIR)/rtl.log
	@grep -q '^RESET X PASS' $(RESET_SIM_DIR)/rtl.log && ! grep '^ERROR' $(RESET_SIM_DIR)/rtl.log

# Four-state reset on a netlist
# Give a netlist with stitched chains RESET_PLUSARGS=+scan_out_free.
RESET_NETLIST ?= $(SYNTH_NETLIST)

reset-sim-netlist: $(CHECK_DIR)/cells.v
	@echo "reset x: $(RESET_NETLIST) in $(RESET_SIM_DIR)"
	@mkdir -p $(RESET_SIM_DIR)
	$(call strip_pinless,$(RESET_NETLIST),$(RESET_SIM_DIR)/netlist.v)
	@printf '%s\n' -nospecify $(CHECK_DIR)/cells.v $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) $(RESET_SIM_DIR)/netlist.v $(RESET_TB) > $(RESET_SIM_DIR)/netlist.f
	set -o pipefail; $(RESET_SIM) -f $(RESET_SIM_DIR)/netlist.f 2>&1 | tee $(RESET_SIM_DIR)/netlist.log
	@grep -q '^RESET X PASS' $(RESET_SIM_DIR)/netlist.log && ! grep '^ERROR' $(RESET_SIM_DIR)/netlist.log

# The check must fail where a control register loses its reset
RESET_CASE_FILE ?= rtl/pbc_ingress.sv
RESET_CASE_REGISTER ?= queue_count
RESET_CASE_DIR := $(RESET_SIM_DIR)/dropped

reset-sim-fails:
	@rm -rf $(RESET_CASE_DIR)
	@mkdir -p $(RESET_CASE_DIR)
	python3 tests/cases/drop_reset.py --design $(DESIGN_JSON) --file $(RESET_CASE_FILE) --register $(RESET_CASE_REGISTER) \
	  --out $(RESET_CASE_DIR) --list $(RESET_CASE_DIR)/files.txt
	@{ printf '%s\n' $(addprefix -I ,$(RTL_INCLUDES)); cat $(RESET_CASE_DIR)/files.txt; \
	  printf '%s\n' $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) $(RESET_TB); } > $(RESET_CASE_DIR)/rtl.f
	@if $(RESET_SIM) -f $(RESET_CASE_DIR)/rtl.f > $(RESET_CASE_DIR)/rtl.log 2>&1; then \
	  echo "reset x: the simulation passed RTL without the reset of $(RESET_CASE_REGISTER)"; exit 1; fi
	@grep -m 3 'unknown' $(RESET_CASE_DIR)/rtl.log
	@grep 'RESET X FAIL' $(RESET_CASE_DIR)/rtl.log

# output arbiter against mutant 29, beat by beat
# Both copies take the same FIFO beats, and each must give every beat of each
# source in the order sent. The rule fails if the edit never decides in a run.
PAIR_DIR ?= $(CHECK_DIR)/arbiter_pair
PAIR_SEEDS ?= 1 2 3
PAIR_FILES = rtl/pbc_pkg.sv $(CELL_MODEL_FILES) rtl/pbc_clock_gate.sv tb/macros/fakeram7_64x256.sv \
  rtl/pbc_sram_64x256.sv rtl/pbc_arbiter.sv
PAIR_SIM = $(SIM) sim --top arbiter_pair_tb --threads $(THREADS) --timescale $(CHECK_TIMESCALE)

.PHONY: mutant-latency mutant-latency-fails

mutant-latency:
	@rm -rf $(PAIR_DIR)/mutant
	python3 tests/mutants/arbiter_copy.py --variant mutant --out $(PAIR_DIR)/mutant
	@printf '%s\n' $(PAIR_FILES) $(PAIR_DIR)/mutant/rtl/pbc_arbiter.sv tests/mutants/arbiter_pair_tb.sv > $(PAIR_DIR)/mutant/pair.f
	@for seed in $(PAIR_SEEDS); do \
	  log=$(PAIR_DIR)/mutant/seed_$$seed.log; \
	  $(PAIR_SIM) -f $(PAIR_DIR)/mutant/pair.f --seed $$seed +seed=$$seed > $$log 2>&1 || true; \
	  grep -E '^(arbiter pair|ARBITER PAIR|ERROR)' $$log; \
	  grep -q '^ARBITER PAIR PASS' $$log && ! grep -q '^ERROR' $$log || { echo "arbiter pair: seed $$seed failed, see $$log"; exit 1; }; \
	done

# The same run must fail on a copy that also lets a third beat into the bypass
mutant-latency-fails:
	@rm -rf $(PAIR_DIR)/broken
	python3 tests/mutants/arbiter_copy.py --variant broken --out $(PAIR_DIR)/broken
	@printf '%s\n' $(PAIR_FILES) $(PAIR_DIR)/broken/rtl/pbc_arbiter.sv tests/mutants/arbiter_pair_tb.sv > $(PAIR_DIR)/broken/pair.f
	@seed=$(firstword $(PAIR_SEEDS)); log=$(PAIR_DIR)/broken/seed_$$seed.log; \
	  $(PAIR_SIM) -f $(PAIR_DIR)/broken/pair.f --seed $$seed +seed=$$seed > $$log 2>&1 || true; \
	  grep -m 3 '^ERROR' $$log || true; \
	  if ! grep -q '^ARBITER PAIR FAIL' $$log; then echo "arbiter pair: the run passed a copy that loses beats"; exit 1; fi; \
	  grep '^ARBITER PAIR FAIL' $$log
