# Kit update: route the changed nets

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage repair
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/route
file mkdir $folder

# Gather the nets that the earlier steps touched
set touched {}
foreach step {replace legalize repair} {
  foreach name [read_names $::env(FLOW_BUILD)/$step/touched_nets.txt] {
    dict set touched $name 1
  }
}
puts "nets touched by the earlier steps: [dict size $touched]"

# Find the cells that the earlier steps changed
set changed {}
foreach step {replace repair} {
  foreach name [read_names $::env(FLOW_BUILD)/$step/changed_cells.txt] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend changed $inst
    }
  }
}

# Route globally again from scratch
# The incremental routes of the earlier steps leave gcell edges a track over their reserve, which a full
# route mostly clears, as in the flow's global route. Nets that keep their wires keep them through detailed routing.
set_routing_settings
set congestion $folder/congestion.rpt
file delete $congestion
clear_route_markers
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion
set overflow [overflow_count $congestion]
set first_overflow $overflow
puts "global route: $overflow overflowing gcell edges"

# Relieve the gcells that stay over their reserve
# The changed cells in and beside each such gcell are spread, and the full route runs again.
set relieved {}
for {set round 1} {$overflow > 0 && $round <= 3} {incr round} {
  set cells [cells_near $changed [report_boxes $congestion 0.57]]
  puts "relief round $round: $overflow gcell edges, [llength $cells] changed cells beside them"
  foreach inst [relieve $cells] {
    dict set relieved [$inst getName] $inst
  }
  file delete $congestion
  clear_route_markers
  global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion
  set overflow [overflow_count $congestion]
  puts "global route: $overflow overflowing gcell edges"
}

# Go on to detailed routing over a track of excess at most
# The global router counts capacity without the share of each layer that the layer adjustments hold back for
# the detailed router, so an edge a track over still has free tracks. A larger excess stops the stage, and
# the detailed route must end with no violation.
set excess [overflow_excess $congestion]
if {$overflow > 0 && $excess > 1} {
  error "global route left $overflow overflowing gcell edges, up to $excess tracks over, so detailed routing is not started"
}
if {$overflow > 0} {
  puts "global route: $overflow gcell edges at most $excess track over their capacity, inside the layers' reserve"
}
foreach name [signal_nets [dict values $relieved]] {
  dict set touched $name 1
}

# Route in detail
lassign [route_nets $folder [dict keys $touched]] destroyed routed violations antenna_violations

# Relieve the places that the router leaves in violation
# Changed cells within a micron of a violation are spread, and their nets routed again, globally and in detail.
set repeats 0
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set cells [cells_near $changed [report_boxes $folder/drc.rpt 1.0]]
  puts "violation relief round $round: $violations violations, [llength $cells] changed cells beside them"
  if {[llength $cells] == 0} {
    break
  }
  global_route -start_incremental
  set moved [relieve $cells]
  file delete $congestion
  clear_route_markers
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  set overflow [overflow_count $congestion]
  if {$overflow > 0 && [overflow_excess $congestion] > 1} {
    error "the incremental global route left $overflow overflowing gcell edges"
  }
  foreach inst $moved {
    dict set relieved [$inst getName] $inst
  }
  lassign [route_nets $folder [signal_nets $moved]] - - violations antenna_violations
  incr repeats
}
if {$violations > 0 || $antenna_violations > 0} {
  error "after detailed routing: $violations router violations, $antenna_violations antenna violations"
}

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary "nets touched [dict size $touched], wires destroyed $destroyed, nets routed again $routed"
puts $summary "overflowing gcell edges $overflow, at most [overflow_excess $congestion] track over (first route $first_overflow)"
puts $summary "cells moved for relief [dict size $relieved], detailed routes repeated $repeats"
puts $summary "router violations $violations"
puts $summary "antenna violations $antenna_violations"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage route
