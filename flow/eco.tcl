# Hold ECO on the routed design
# Global-route parasitics read hold a few ps better than extracted wires at the macro outputs,
# where the early macro clock leaves the least hold margin at SS. This stage extracts the routed
# wires, repairs hold at both corners with a margin, and routes the touched nets again.

set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/eco
file mkdir $folder

# Hold margin in ps at each corner
# Sign-off read hold 0.9 ps worse than the flow at SS on the first routed layout with the 10.8 um grid (-2.4 against -1.5 ps).
# A margin of 10 ps added 3,561 hold cells; 4 ps added 458 and left 16.5 ps at SS and 9.0 ps at FF.
set hold_margin 4

# Read the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/routed.spef
read_spef $folder/routed.spef
set setup_before [worst_slack -max -corner slow]
set hold_before_slow [worst_slack -min -corner slow]
set hold_before_fast [worst_slack -min -corner fast]
puts [format "routed: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $setup_before $hold_before_slow $hold_before_fast]
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_slow_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_fast_before.rpt

# Repair hold
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin 5
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "hold cells added: [llength $added]"

# Place and route what changed
# Each touched net loses its wires, so that the router draws it again whole.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[llength $added] > 0} {
  detailed_placement
  check_placement -verbose
  set congestion $folder/congestion.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  set overflow 0
  if {[file exists $congestion]} {
    set handle [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  if {$overflow > 0} {
    error "the ECO's global route left $overflow overflowing gcell edges"
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again: [dict size $touched]"
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
} else {
  global_route -end_incremental -allow_congestion
}

# Check the result
set antenna_violations [check_antennas -report_file $folder/antenna.rpt]
set violations 0
if {[file exists $folder/drc.rpt]} {
  set handle [open $folder/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$antenna_violations > 0 || $violations > 0} {
  error "after the ECO: $violations router violations, $antenna_violations antenna violations"
}

# Report on extracted wires again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/eco.spef
read_spef $folder/eco.spef
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_fast.rpt
set summary [open $folder/nampa_pbc.summary w]
puts $summary [format "before the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
  $setup_before $hold_before_slow $hold_before_fast]
puts $summary "hold cells added [llength $added], nets routed again [dict size $touched]"
puts $summary "router violations $violations"
puts $summary "antenna violations $antenna_violations"
puts $summary [format "setup WNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
  [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage eco
