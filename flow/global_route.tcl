# Global route

set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set folder $::env(FLOW_BUILD)/global_route
file mkdir $folder

# Count the overflow markers of a congestion report
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Set routing layers
# Signals use M2 to M7 and clocks M4 to M7. M8 and M9 carry the power grid alone.
# The keep-out's M1 to M4 obstruction comes from the floorplan.
# M4 carries the macro pins, about 8 to a gcell along a pin edge, so it keeps a smaller reserve, as M7 does.
# M6 keeps none, because it is the one horizontal layer over the macro rows and the gcells at their pin edges were a track over with a reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

# Route
set congestion $folder/congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion -verbose
set first_overflow [overflow_count $congestion]
puts "global route: $first_overflow overflowing gcell edges"
estimate_parasitics -global_routing
set setup_first [worst_slack -max -corner slow]
set hold_first [worst_slack -min -corner fast]
puts [format "global route: setup %.1f ps at SS, hold %.1f ps at FF" $setup_first $hold_first]

# Repair slew and load on routed wires
# A tenth of each limit is kept in hand, because the routes move again after each repair.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

# Repair setup and hold on routed wires
# Slew is repaired again between the two, so that hold repair comes last.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 2
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_placement -verbose

# Route again from scratch
# The incremental route reroutes only the repaired nets and left a few gcell edges beside the macro pins a track over, which a full route clears.
file delete $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion

# Repair slew on the new routes
# The full route lengthens a few long nets past the slew limit, and their buffers are routed incrementally.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_placement -verbose
estimate_parasitics -global_routing

# Report
set overflow [overflow_count $congestion]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $folder/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $folder/hold_fast.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $folder/setup_slow_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
set summary [open $folder/nampa_pbc.summary w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps at FF" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary [format "before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_first $hold_first]
puts $summary "overflowing gcell edges $overflow (first route $first_overflow)"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

write_guides $folder/nampa_pbc.guide
write_global_route_segments $folder/nampa_pbc.segments
save_stage global_route
write_def $folder/nampa_pbc.def
