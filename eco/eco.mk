# Kit update ECO on the frozen routed layout
# The including Makefile gives BUILD_DIR, PLATFORM_DIR, FLOW_SDC, THREADS, PNR_RUN and record_inputs.

.PHONY: kit-update kit-impact eco-kit eco-kit-fails eco-kit-equiv eco-kit-clean handoff eco-picture

KIT_DIR := $(BUILD_DIR)/eco_kit
KIT_VIEWS ?= $(BUILD_DIR)/kit_update
KIT_FROZEN ?= $(BUILD_DIR)/final/nampa_pbc.odb
KIT_FROZEN_DEF ?= $(BUILD_DIR)/final/nampa_pbc.def
KIT_GROUPS := $(KIT_DIR)/groups/kit_groups.txt
KIT_LIBS := $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz)))
KIT_RULES := $(KIT_VIEWS)/setRC.tcl $(KIT_VIEWS)/rcx_patterns.rules $(KIT_VIEWS)/banned_masters.txt

# The flow's own dont-use patterns that are not banned, for the groups
KIT_AVOID := 'SDF*' 'ICG*' 'DFFHQx4*' 'DHL*' 'DLL*'

# Views of the kit update, derived from the installed platform
$(KIT_VIEWS)/inputs.md5: eco/kit_update.py eco/rules_ratio.py FORCE
	$(record_inputs)

$(KIT_RULES) &: $(KIT_VIEWS)/inputs.md5
	python3 eco/kit_update.py --platform $(PLATFORM_DIR) $(KIT_VIEWS)
	python3 eco/rules_ratio.py $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_VIEWS)/rcx_patterns.rules | tee $(KIT_VIEWS)/rules_ratio.log

kit-update: $(KIT_RULES)

# Timing of the frozen layout with the updated rules, and its banned cells
kit-impact: $(KIT_RULES) $(KIT_FROZEN_DEF)
	KIT_BUILD=$(BUILD_DIR) sh eco/impact.sh $(KIT_VIEWS)

# Run a kit update script with its log and time
# Each stage reads the step before it from the ECO's own build folder.
define run_kit_stage
	@mkdir -p $(KIT_DIR)/$(1)
	@echo "== $(1)"; start=$$(date +%s); \
	  FLOW_BUILD=$(abspath $(KIT_DIR)) KIT_VIEWS=$(abspath $(KIT_VIEWS)) KIT_FROZEN=$(abspath $(KIT_FROZEN)) \
	  KIT_GROUPS=$(abspath $(KIT_GROUPS)) $(PNR_RUN) eco/$(2) 2>&1 | tee $(KIT_DIR)/$(1)/$(1).log; \
	  echo "== $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(KIT_DIR)/$(1)/$(1).log
endef

# Replacements from the Liberty functions
$(KIT_DIR)/groups/inputs.md5: eco/kit_groups.py $(KIT_VIEWS)/banned_masters.txt $(KIT_LIBS) FORCE
	$(record_inputs)

$(KIT_GROUPS): $(KIT_DIR)/groups/inputs.md5
	@echo "== groups"; start=$$(date +%s); \
	  python3 eco/kit_groups.py --liberty $(KIT_LIBS) --banned $(KIT_VIEWS)/banned_masters.txt --avoid $(KIT_AVOID) \
	    --out $@ 2>&1 | tee $(KIT_DIR)/groups/groups.log; \
	  echo "== groups took $$(( $$(date +%s) - start )) s" | tee -a $(KIT_DIR)/groups/groups.log

# Read the frozen layout, time it with the new rules and take out the fillers
$(KIT_DIR)/read/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_read.tcl $(KIT_FROZEN) $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/read/nampa_pbc.odb: $(KIT_DIR)/read/inputs.md5
	$(call run_kit_stage,read,kit_read.tcl)

# Replace the banned cells
$(KIT_DIR)/replace/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_replace.tcl $(KIT_DIR)/read/nampa_pbc.odb \
  $(KIT_GROUPS) $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/replace/nampa_pbc.odb: $(KIT_DIR)/replace/inputs.md5
	$(call run_kit_stage,replace,kit_replace.tcl)

# Legalize the new and resized cells
$(KIT_DIR)/legalize/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_legalize.tcl $(KIT_DIR)/replace/nampa_pbc.odb \
  $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/legalize/nampa_pbc.odb: $(KIT_DIR)/legalize/inputs.md5
	$(call run_kit_stage,legalize,kit_legalize.tcl)

# Repair on global-route estimates
$(KIT_DIR)/repair/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_repair.tcl $(KIT_DIR)/legalize/nampa_pbc.odb \
  $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/repair/nampa_pbc.odb: $(KIT_DIR)/repair/inputs.md5
	$(call run_kit_stage,repair,kit_repair.tcl)

# Route the changed nets
$(KIT_DIR)/route/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_route.tcl $(KIT_DIR)/repair/nampa_pbc.odb \
  $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/route/nampa_pbc.odb: $(KIT_DIR)/route/inputs.md5
	$(call run_kit_stage,route,kit_route.tcl)

# Repair on the extracted wires
$(KIT_DIR)/fix/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_fix.tcl $(KIT_DIR)/route/nampa_pbc.odb \
  $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/fix/nampa_pbc.odb: $(KIT_DIR)/fix/inputs.md5
	$(call run_kit_stage,fix,kit_fix.tcl)

# Fill and write the layout and netlist
$(KIT_DIR)/final/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_finish.tcl $(KIT_DIR)/fix/nampa_pbc.odb \
  $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/final/nampa_pbc.odb: $(KIT_DIR)/final/inputs.md5
	$(call run_kit_stage,final,kit_finish.tcl)

$(KIT_DIR)/final/nampa_pbc.def $(KIT_DIR)/final/nampa_pbc.v $(KIT_DIR)/final/nampa_pbc.sdc: $(KIT_DIR)/final/nampa_pbc.odb

# GDS, as the flow makes it
$(KIT_DIR)/final/gds_inputs.md5: flow/gds.py $(KIT_DIR)/final/nampa_pbc.def FORCE
	$(record_inputs)

$(KIT_DIR)/final/nampa_pbc.gds: $(KIT_DIR)/final/gds_inputs.md5
	@echo "== gds"; start=$$(date +%s); \
	  GDS_DEF=$(abspath $(KIT_DIR))/final/nampa_pbc.def GDS_OUT=$(abspath $(KIT_DIR))/final/nampa_pbc.gds \
	    python3 flow/gds.py 2>&1 | tee $(KIT_DIR)/final/gds.log; \
	  echo "== gds took $$(( $$(date +%s) - start )) s" | tee -a $(KIT_DIR)/final/gds.log

# Instances that changed against the frozen layout
$(KIT_DIR)/report/compare_inputs.md5: eco/changed_instances.py eco/def_stream.py $(KIT_FROZEN_DEF) \
  $(KIT_DIR)/final/nampa_pbc.def FORCE
	$(record_inputs)

$(KIT_DIR)/report/changed_instances.tsv: $(KIT_DIR)/report/compare_inputs.md5
	@echo "== compare"; start=$$(date +%s); \
	  python3 eco/changed_instances.py $(KIT_FROZEN_DEF) $(KIT_DIR)/final/nampa_pbc.def -o $@.new 2>&1 \
	    | tee $(KIT_DIR)/report/compare.log; \
	  echo "== compare took $$(( $$(date +%s) - start )) s" | tee -a $(KIT_DIR)/report/compare.log; \
	  mv $@.new $@

# Timing on the extracted wires, counts and run times
$(KIT_DIR)/report/inputs.md5: flow/setup.tcl eco/kit_setup.tcl eco/kit_report.tcl $(KIT_DIR)/final/nampa_pbc.odb \
  $(KIT_DIR)/report/changed_instances.tsv $(KIT_DIR)/final/nampa_pbc.gds $(KIT_RULES) $(FLOW_SDC) FORCE
	$(record_inputs)

$(KIT_DIR)/report/nampa_pbc.summary: $(KIT_DIR)/report/inputs.md5
	@mkdir -p $(KIT_DIR)/report
	FLOW_BUILD=$(abspath $(KIT_DIR)) KIT_VIEWS=$(abspath $(KIT_VIEWS)) $(PNR_RUN) eco/kit_report.tcl 2>&1 | tee $(KIT_DIR)/report/report.log

eco-kit: $(KIT_DIR)/report/nampa_pbc.summary $(KIT_DIR)/final/nampa_pbc.gds

# Equivalence of the updated netlist with the RTL
eco-kit-equiv: $(KIT_DIR)/final/nampa_pbc.v
	$(MAKE) equiv EQUIV_NETLIST=$(KIT_DIR)/final/nampa_pbc.v EQUIV_REMOVE_PORTS=scan_out EQUIV_DIR=$(KIT_DIR)/equiv

# The group check must fail on a wrong group and a wrong swap, and the banned count on the frozen layout
eco-kit-fails: $(KIT_DIR)/read/nampa_pbc.odb $(KIT_DIR)/final/nampa_pbc.def
	@mkdir -p $(KIT_DIR)/fails
	if python3 eco/kit_groups.py --liberty $(KIT_LIBS) --banned $(KIT_VIEWS)/banned_masters.txt \
	  --check tests/cases/kit_wrong_group.txt > $(KIT_DIR)/fails/groups.log 2>&1; then \
	  echo "the group check passed a wrong group"; exit 1; fi
	grep "^FAIL" $(KIT_DIR)/fails/groups.log
	test $$(grep -c "^FAIL" $(KIT_DIR)/fails/groups.log) -eq 2
	if FLOW_BUILD=$(abspath $(KIT_DIR)) KIT_VIEWS=$(abspath $(KIT_VIEWS)) $(PNR_RUN) tests/cases/kit_banned_left.tcl \
	  > $(KIT_DIR)/fails/banned.log 2>&1; then echo "the banned count passed the frozen layout"; exit 1; fi
	grep -E "^Error: .* [1-9][0-9]* banned instances after reading the frozen layout" $(KIT_DIR)/fails/banned.log

eco-kit-clean:
	rm -rf $(KIT_DIR)

# ECO checks against the frozen routed layout
ECO_FROZEN := $(BUILD_DIR)/final/nampa_pbc.def
ECO_DEF ?= $(BUILD_DIR)/eco_kit/final/nampa_pbc.def
ECO_BANNED ?= $(BUILD_DIR)/kit_update/banned_masters.txt
ECO_CHECK_DIR ?= $(BUILD_DIR)/eco_kit/check
ECO_FAULT_DIR := $(BUILD_DIR)/eco_kit/faults
ECO_FAULTS := macro-moved:macros vdd-via-removed:power-grid keepout-wire:keep-out-metal \
  keepout-cell:keep-out-cells pin-moved:pins notch-widened:keep-out truncated:read

.PHONY: eco-check eco-check-fails

eco-check: $(ECO_FROZEN) $(ECO_DEF) $(ECO_BANNED)
	@mkdir -p $(ECO_CHECK_DIR)
	python3 eco/eco_checks.py $(ECO_FROZEN) $(ECO_DEF) --banned $(ECO_BANNED) 2>&1 | tee $(ECO_CHECK_DIR)/eco_checks.log

# The checks must fail on the frozen layout's banned cells alone, and on each fault alone
eco-check-fails: $(ECO_FROZEN) $(ECO_BANNED)
	@mkdir -p $(ECO_FAULT_DIR)
	if python3 eco/eco_checks.py $(ECO_FROZEN) $(ECO_FROZEN) --banned $(ECO_BANNED) > $(ECO_FAULT_DIR)/frozen.log 2>&1; then \
	  echo "the ECO checks passed the frozen layout's banned cells"; exit 1; fi
	grep "^FAIL" $(ECO_FAULT_DIR)/frozen.log | cut -c 1-100
	test "$$(grep -c '^FAIL' $(ECO_FAULT_DIR)/frozen.log)" = 1 && grep -q "^FAIL  banned " $(ECO_FAULT_DIR)/frozen.log
	@for pair in $(ECO_FAULTS); do \
	  fault=$${pair%%:*}; item=$${pair##*:}; \
	  echo "ECO checks with one fault: $$fault"; \
	  python3 tests/cases/eco_faults.py --$$fault $(ECO_FROZEN) $(ECO_FAULT_DIR)/$$fault.def; \
	  if python3 eco/eco_checks.py $(ECO_FROZEN) $(ECO_FAULT_DIR)/$$fault.def --banned $(ECO_BANNED) \
	    > $(ECO_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "the ECO checks passed the $$fault fault"; exit 1; fi; \
	  grep "^FAIL  $$item " $(ECO_FAULT_DIR)/$$fault.log; \
	  if grep "^FAIL" $(ECO_FAULT_DIR)/$$fault.log | grep -v -e "^FAIL  banned " -e "^FAIL  $$item "; then \
	    echo "the $$fault fault failed other items too"; exit 1; fi; \
	done
	@# The widened notch must fail the notch rule itself, not only the comparison with the frozen blockages
	grep "^FAIL  keep-out .*routing blockages missing on M3" $(ECO_FAULT_DIR)/notch-widened.log | grep -o "routing blockages.*"
	if python3 eco/changed_instances.py $(ECO_FROZEN) $(ECO_FAULT_DIR)/truncated.def -o $(ECO_FAULT_DIR)/truncated.tsv \
	  > $(ECO_FAULT_DIR)/truncated_changes.log 2>&1; then \
	  echo "the instance list read a truncated DEF"; exit 1; fi
	grep "cannot read" $(ECO_FAULT_DIR)/truncated_changes.log
	rm -f $(addprefix $(ECO_FAULT_DIR)/,$(addsuffix .def,$(foreach pair,$(ECO_FAULTS),$(firstword $(subst :, ,$(pair))))))

# Hand-off views from the ECO's database
# Each timing view is written in a session of its own, since with several corners loaded
# the fast view takes the slow corner's clock-to-output.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff/eco
HANDOFF_CORNERS := slow:ss typical:tt fast:ff

# The SPEF that hands off is sign-off's own extraction of each corner, on which its figures rest.
# The ECO's report extraction reads the same rules but gives the nets about 14 % more capacitance.
HANDOFF_PARASITICS ?= $(HANDOFF_SIGNOFF)/parasitics

# Sign-off figures that the hand-off constraints are held to, from a whole run or one of --only slack
HANDOFF_SLACK_REPORT ?= $(HANDOFF_SIGNOFF)/report.json
HANDOFF_MODES := func shift
HANDOFF_CHECK_CORNERS := SS FF
HANDOFF_CHECK_DIR := $(BUILD_DIR)/handoff_check
HANDOFF_LIMIT_PS := 1
STA ?= sta

# Write the constraints of each mode at each corner: output folder, log folder
define handoff_sdc
	@for mode in $(HANDOFF_MODES); do for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; suffix=$${pair##*:}; \
	  echo "== hand-off constraints of the $$mode mode at the $$corner corner"; \
	  HANDOFF_DB=$(abspath $(KIT_DIR))/final/nampa_pbc.odb HANDOFF_SPEF=$(abspath $(HANDOFF_PARASITICS))/$${suffix^^}.spef \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_CONSTRAINTS=constraints/$$mode.sdc \
	    HANDOFF_OUT=$(abspath $(1))/$${mode}_$$suffix.sdc \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(2)/handoff_sdc_$${mode}_$$suffix.log 2>&1 \
	    || { tail -n 20 $(2)/handoff_sdc_$${mode}_$$suffix.log; exit 1; }; \
	  grep "^$$mode: " $(2)/handoff_sdc_$${mode}_$$suffix.log; \
	done; done
endef

# Timer views of the clock gates for the check
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, because the true condition of its
# falling-only arc disables the default arc, and the gated registers of the shift mode go untimed. Sign-off
# times them with the condition taken off, so the check reads the sequential cells with that arc unconditioned.
HANDOFF_SEQ_LIBS := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach vt,LVT SLVT,$(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_2*.lib)))
HANDOFF_SEQ_VIEWS := $(addprefix $(HANDOFF_CHECK_DIR)/liberty/,$(notdir $(HANDOFF_SEQ_LIBS)))

$(HANDOFF_CHECK_DIR)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.new
	test "$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.new)" -lt "$$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<)"
	mv $@.new $@

# Liberty of one corner: the kit's cells with those views, and the macros
handoff_liberty = $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_2*.lib*))) \
  $(filter %_$(1)_nldm_220123.lib,$(HANDOFF_SEQ_VIEWS)) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram7_128x64.lib fakeregfile_128x64.lib)
handoff_lower = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))

# Time one mode at one corner in a plain session: mode, corner, constraints folder, log folder
handoff_check_one = echo "== hand-off constraints check: $(1) at $(2)"; \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBERTY="$(strip $(call handoff_liberty,$(2)))" \
    CHECK_NETLIST=$(HANDOFF_DIR)/nampa_pbc.v CHECK_SPEF=$(HANDOFF_DIR)/nampa_pbc_$(call handoff_lower,$(2)).spef \
    CHECK_SDC=$(3)/$(1)_$(call handoff_lower,$(2)).sdc CHECK_REPORT=$(HANDOFF_SLACK_REPORT) CHECK_LIMIT_PS=$(HANDOFF_LIMIT_PS) \
    $(STA) -no_splash -exit -threads $(THREADS) flow/check_handoff_sdc.tcl > $(4)/check_$(1)_$(2).log 2>&1 || failed=1; \
  grep "^HANDOFF SDC" $(4)/check_$(1)_$(2).log \
    || { tail -n 5 $(4)/check_$(1)_$(2).log; echo "HANDOFF SDC FAIL $(1) $(2): no result"; failed=1; };

# Check every mode at SS and FF: constraints folder, log folder
define handoff_sdc_check
	@failed=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	  $(call handoff_check_one,$(mode),$(corner),$(1),$(2)))) \
	if [ $$failed = 0 ]; then echo "hand-off constraints: every mode at $(HANDOFF_CHECK_CORNERS) within $(HANDOFF_LIMIT_PS) ps of sign-off"; \
	else echo "hand-off constraints: FAIL"; exit 1; fi
endef

handoff: $(KIT_DIR)/final/nampa_pbc.odb $(KIT_DIR)/final/nampa_pbc.gds $(KIT_DIR)/report/nampa_pbc.summary \
  $(KIT_DIR)/report/changed_instances.tsv $(HANDOFF_SEQ_VIEWS)
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR)/work
	@for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; suffix=$${pair##*:}; spef=$(abspath $(HANDOFF_PARASITICS))/$${suffix^^}.spef; \
	  echo "== hand-off views at the $$corner corner"; \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(abspath $(KIT_DIR))/final VIEW_SPEF=$$spef \
	    VIEW_DIR=$(abspath $(HANDOFF_DIR))/work $(PNR_RUN) flow/views.tcl > $(HANDOFF_DIR)/work/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/work/views_$$corner.log; exit 1; }; \
	  mv $(HANDOFF_DIR)/work/nampa_pbc_$$corner.lib $(HANDOFF_DIR)/nampa_pbc_$$suffix.lib; \
	  cp $$spef $(HANDOFF_DIR)/nampa_pbc_$$suffix.spef; \
	done
	mv $(HANDOFF_DIR)/work/nampa_pbc.lef $(HANDOFF_DIR)/nampa_pbc.lef
	cp $(KIT_DIR)/final/nampa_pbc.gds $(KIT_DIR)/final/nampa_pbc.v $(HANDOFF_DIR)/
	$(call handoff_sdc,$(HANDOFF_DIR),$(HANDOFF_DIR)/work)
	$(call handoff_sdc_check,$(HANDOFF_DIR),$(HANDOFF_DIR)/work)
	cp $(KIT_DIR)/report/changed_instances.tsv $(HANDOFF_DIR)/
	python3 flow/handoff_power.py --report $(HANDOFF_SIGNOFF)/report.json --limits signoff/nampa_pbc.limits.toml \
	  --out $(HANDOFF_DIR)
	mv $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	python3 flow/check_views.py $(foreach c,ss tt ff,$(HANDOFF_DIR)/nampa_pbc_$(c).lib) | tee $(HANDOFF_DIR)/logs/check_views.log
	ls -l $(HANDOFF_DIR)

# The hand-off constraints and their check alone, on a hand-off folder that holds the netlist and SPEF
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-fails
handoff-sdc: $(KIT_DIR)/final/nampa_pbc.odb
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_sdc,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

handoff-sdc-check: $(HANDOFF_SEQ_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_sdc_check,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

# The constraints check, seen failing on port budgets that count from the clock source
handoff-sdc-fails: $(HANDOFF_SEQ_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR)/fails
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_DIR)/func_ss.sdc > $(HANDOFF_CHECK_DIR)/fails/func.sdc
	test "$$(grep -c -- '-reference_pin' $(HANDOFF_CHECK_DIR)/fails/func.sdc)" = 0
	if CHECK_MODE=func CHECK_CORNER=SS CHECK_LIBERTY="$(strip $(call handoff_liberty,SS))" \
	  CHECK_NETLIST=$(HANDOFF_DIR)/nampa_pbc.v CHECK_SPEF=$(HANDOFF_DIR)/nampa_pbc_ss.spef \
	  CHECK_SDC=$(HANDOFF_CHECK_DIR)/fails/func.sdc CHECK_REPORT=$(HANDOFF_SLACK_REPORT) CHECK_LIMIT_PS=$(HANDOFF_LIMIT_PS) \
	  $(STA) -no_splash -exit -threads $(THREADS) flow/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/fails/check.log 2>&1; then \
	  echo "the constraints check passed port budgets counted from the clock source"; exit 1; fi
	grep "^HANDOFF SDC" $(HANDOFF_CHECK_DIR)/fails/check.log
	grep -q "^HANDOFF SDC FAIL func SS" $(HANDOFF_CHECK_DIR)/fails/check.log

# The corner-order check of the timing views, seen failing on a fast view that holds the slow delays
.PHONY: handoff-fails
handoff-fails: handoff-sdc-fails
	@mkdir -p $(HANDOFF_DIR)/fails
	if python3 flow/check_views.py $(foreach c,ss tt ss,$(HANDOFF_DIR)/nampa_pbc_$(c).lib) > $(HANDOFF_DIR)/fails/check_views.log 2>&1; then \
	  echo "the view check passed a fast view with the slow delays"; exit 1; fi
	grep "^VIEWS FAIL" $(HANDOFF_DIR)/fails/check_views.log

# Picture of the ECO's layout
eco-picture: $(KIT_DIR)/final/nampa_pbc.def
	PICTURE_DEF=$(abspath $(KIT_DIR))/final/nampa_pbc.def PICTURE_PNG=$(abspath $(KIT_DIR))/final/nampa_pbc.png \
	  python3 flow/picture.py
