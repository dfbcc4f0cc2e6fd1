# Kit update: repair on the extracted wires

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/fix
file mkdir $folder

# Set the margins in ps, as in the repair step
set hold_margin 4
set setup_margin 5

# Read the routed wires with the kit update's rules
extract_parasitics -ext_model_file $kit_views/rcx_patterns.rules
write_spef $folder/routed.spef
read_spef $folder/routed.spef
set slack_before [slack_line "routed"]
puts $slack_before
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/setup_slow_before.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_slow_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_fast_before.rpt
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "limit violations on the routed wires: $limits"

# Note each cell's master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair what misses its limit or margin
# Only what misses is repaired, as in the repair step, and each repair is followed by a count of banned cells.
set_routing_settings
global_route -start_incremental
if {$limits > 0} {
  repair_design -slew_margin 10 -cap_margin 10
  require_no_banned "repair_design"
}
set worst_setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  require_no_banned "setup repair"
}
set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$worst_hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  require_no_banned "hold repair"
}
puts [format "repairs on extracted wires: limits %s, setup %s, hold %s" \
  [expr {$limits > 0 ? "repaired" : "met"}] \
  [expr {$worst_setup < $setup_margin ? "repaired" : [format "met by %.1f ps" $worst_setup]}] \
  [expr {$worst_hold < $hold_margin ? "repaired" : [format "met by %.1f ps" $worst_hold]}]]

# Find the added and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "repair on extracted wires: [llength $changed] cells added or resized, $removed removed"

# Place and route what changed
set congestion $folder/congestion.rpt
file delete $congestion
set touched {}
set routed 0
if {[llength $changed] > 0} {
  set changed_before [cell_locations $changed]
  legalize_only $changed
  check_placement -verbose
  moved_since $changed_before
  clear_route_markers
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  set overflow [overflow_count $congestion]
  if {$overflow > 0} {
    error "the incremental global route left $overflow overflowing gcell edges"
  }
  set touched [signal_nets $changed]
  lassign [route_nets $folder $touched] - routed violations antenna_violations
  if {$violations > 0 || $antenna_violations > 0} {
    error "after detailed routing: $violations router violations, $antenna_violations antenna violations"
  }
} else {
  global_route -end_incremental -allow_congestion
}
write_names $folder/changed_cells.txt [lmap inst $changed {$inst getName}]
write_names $folder/touched_nets.txt [lsort $touched]

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary $slack_before
puts $summary "limit violations on the routed wires $limits"
puts $summary "cells added or resized [llength $changed], removed $removed, nets routed again $routed"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage fix
