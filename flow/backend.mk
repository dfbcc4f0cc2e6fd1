# Clock tree, routing and hand-off views
# The including Makefile gives BUILD_DIR, FLOW_SDC, PNR_RUN, record_inputs and run_stage.

.PHONY: cts global_route route eco finish gds views backend-clean

# Clock tree
$(BUILD_DIR)/cts/inputs.md5: flow/setup.tcl flow/cts.tcl $(BUILD_DIR)/place/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/cts/nampa_pbc.odb: $(BUILD_DIR)/cts/inputs.md5
	$(call run_stage,cts,cts.tcl)

cts: $(BUILD_DIR)/cts/nampa_pbc.odb

# Global route
$(BUILD_DIR)/global_route/inputs.md5: flow/setup.tcl flow/global_route.tcl $(BUILD_DIR)/cts/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/global_route/nampa_pbc.odb: $(BUILD_DIR)/global_route/inputs.md5
	$(call run_stage,global_route,global_route.tcl)

$(BUILD_DIR)/global_route/nampa_pbc.def $(BUILD_DIR)/global_route/nampa_pbc.segments: $(BUILD_DIR)/global_route/nampa_pbc.odb

# Congestion map
$(BUILD_DIR)/global_route/map_inputs.md5: flow/congestion_map.py $(BUILD_DIR)/global_route/nampa_pbc.def \
  $(BUILD_DIR)/global_route/nampa_pbc.segments FORCE
	$(record_inputs)

$(BUILD_DIR)/global_route/congestion.png: $(BUILD_DIR)/global_route/map_inputs.md5
	@echo "== congestion map"
	MAP_DEF=$(FLOW_BUILD)/global_route/nampa_pbc.def MAP_SEGMENTS=$(FLOW_BUILD)/global_route/nampa_pbc.segments \
	  MAP_REPORT=$(FLOW_BUILD)/global_route/congestion.rpt MAP_PNG=$(FLOW_BUILD)/global_route/congestion.png \
	  MAP_EAST_PNG=$(FLOW_BUILD)/global_route/congestion_east.png python3 flow/congestion_map.py

global_route: $(BUILD_DIR)/global_route/nampa_pbc.odb $(BUILD_DIR)/global_route/congestion.png

# Detailed route
$(BUILD_DIR)/route/inputs.md5: flow/setup.tcl flow/route.tcl $(BUILD_DIR)/global_route/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/route/nampa_pbc.odb: $(BUILD_DIR)/route/inputs.md5
	$(call run_stage,route,route.tcl)

route: $(BUILD_DIR)/route/nampa_pbc.odb

# Hold ECO on the routed design
$(BUILD_DIR)/eco/inputs.md5: flow/setup.tcl flow/eco.tcl $(BUILD_DIR)/route/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/eco/nampa_pbc.odb: $(BUILD_DIR)/eco/inputs.md5
	$(call run_stage,eco,eco.tcl)

eco: $(BUILD_DIR)/eco/nampa_pbc.odb

# Fill, final netlist and parasitics
$(BUILD_DIR)/final/inputs.md5: flow/setup.tcl flow/finish.tcl $(BUILD_DIR)/eco/nampa_pbc.odb $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/final/nampa_pbc.odb: $(BUILD_DIR)/final/inputs.md5
	$(call run_stage,final,finish.tcl)

$(BUILD_DIR)/final/nampa_pbc.def $(BUILD_DIR)/final/nampa_pbc.v $(BUILD_DIR)/final/nampa_pbc.spef \
  $(BUILD_DIR)/final/nampa_pbc.sdc: $(BUILD_DIR)/final/nampa_pbc.odb

finish: $(BUILD_DIR)/final/nampa_pbc.odb

# GDS
$(BUILD_DIR)/final/gds_inputs.md5: flow/gds.py $(BUILD_DIR)/final/nampa_pbc.def FORCE
	$(record_inputs)

$(BUILD_DIR)/final/nampa_pbc.gds: $(BUILD_DIR)/final/gds_inputs.md5
	@echo "== gds"
	GDS_DEF=$(FLOW_BUILD)/final/nampa_pbc.def GDS_OUT=$(FLOW_BUILD)/final/nampa_pbc.gds \
	  python3 flow/gds.py 2>&1 | tee $(BUILD_DIR)/final/gds.log

gds: $(BUILD_DIR)/final/nampa_pbc.gds

# Abstract and timing views, one session for each corner
$(BUILD_DIR)/views/inputs.md5: flow/setup.tcl flow/views.tcl $(BUILD_DIR)/final/nampa_pbc.odb \
  $(BUILD_DIR)/final/nampa_pbc.spef $(FLOW_SDC) FORCE
	$(record_inputs)

$(BUILD_DIR)/views/nampa_pbc_%.lib: $(BUILD_DIR)/views/inputs.md5
	@echo "== views at the $* corner"
	VIEW_CORNER=$* VIEW_SOURCE=$(FLOW_BUILD)/final VIEW_SPEF=$(FLOW_BUILD)/final/nampa_pbc.spef VIEW_DIR=$(FLOW_BUILD)/views $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $(BUILD_DIR)/views/views_$*.log

$(BUILD_DIR)/views/nampa_pbc.lef: $(BUILD_DIR)/views/nampa_pbc_slow.lib

views: $(BUILD_DIR)/views/nampa_pbc_slow.lib $(BUILD_DIR)/views/nampa_pbc_fast.lib $(BUILD_DIR)/views/nampa_pbc.lef

backend-clean:
	rm -rf $(BUILD_DIR)/cts $(BUILD_DIR)/global_route $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/final $(BUILD_DIR)/views
