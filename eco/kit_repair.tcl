# Kit update: repair timing and limits

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage legalize
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/repair
file mkdir $folder

# Set the margins in ps
# Hold keeps the margin of the flow's hold ECO, and setup a few ps for the step from estimated to extracted wires.
set hold_margin 4
set setup_margin 5

# Count the limit violations
proc limit_line {label} {
  return [format "%s: %d max slew, %d max capacitance, %d max fanout violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Estimate the wires from the global routes
set_routing_settings
global_route -start_incremental
estimate_parasitics -global_routing
set slack_before [slack_line "before repair"]
set limits_before [limit_line "before repair"]
puts $slack_before
puts $limits_before
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/setup_slow_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_fast_before.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_slow_before.rpt

# Note each cell's master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair limits, then setup, then hold
# Each repair is followed by a count of banned cells, which must stay at zero. Setup and hold are repaired
# only where an end misses, so that cells on paths that meet stay as they are. On these estimates hold is
# repaired only where it fails, and the hold margin is applied on extracted wires after routing, because
# the estimate read SS hold 11 ps low on the frozen layout (5.4 against 16.6 ps).
repair_design -slew_margin 10 -cap_margin 10
require_no_banned "repair_design"
puts [slack_line "after repair_design"]
set worst_setup [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast])}]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  require_no_banned "setup repair"
  puts [slack_line "after setup repair"]
} else {
  puts [format "setup repair skipped: worst setup slack %.1f ps" $worst_setup]
}
set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
if {$worst_hold < 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  require_no_banned "hold repair"
  puts [slack_line "after hold repair"]
} else {
  puts [format "hold repair skipped: worst hold slack %.1f ps" $worst_hold]
}

# Find the added, resized and removed cells
set added {}
set resized {}
set resized_masters {}
set added_masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    dict incr added_masters $master
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized $inst
    dict incr resized_masters "[dict get $masters $name] $master"
  }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "repair: [llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize the added and resized cells alone
set changed [concat $added $resized]
set all_before [cell_locations [$block getInsts]]
set changed_before [cell_locations $changed]
legalize_only $changed
check_placement -verbose
lassign [moved_since $changed_before] moved largest mean
set all_moved [lindex [moved_since $all_before] 0]
if {[llength $all_moved] != [llength $moved]} {
  error "[expr {[llength $all_moved] - [llength $moved]}] unchanged cells moved"
}

# Route the changed nets globally
set congestion $folder/congestion.rpt
file delete $congestion
clear_route_markers
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [overflow_count $congestion]

# Time the result on the new routes
estimate_parasitics -global_routing
set slack_after [slack_line "after repair"]
set limits_after [limit_line "after repair"]
puts $slack_after
puts $limits_after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

# Record the changed cells and their nets
set names {}
foreach inst $changed {
  lappend names [$inst getName]
}
write_names $folder/changed_cells.txt $names
set touched [signal_nets $changed]
write_names $folder/touched_nets.txt [lsort $touched]

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary $slack_before
puts $summary $limits_before
puts $summary $slack_after
puts $summary $limits_after
puts $summary "cells added [llength $added], resized [llength $resized], removed $removed"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] {
  puts $summary [format "  added   %-28s %7d" $master $count]
}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $resized_masters] {
  puts $summary [format "  resized %-28s to %-28s %7d" {*}$pair $count]
}
puts $summary [format "cells moved %d, largest move %.3f um, mean move %.3f um" [llength $moved] $largest $mean]
puts $summary "nets of changed cells [llength $touched]"
puts $summary "overflowing gcell edges $overflow"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage repair
