# Kit update: legalize the new and resized cells

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage replace
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/legalize
file mkdir $folder

# Find the cells that the replacement changed
set changed {}
foreach name [read_names $::env(FLOW_BUILD)/replace/changed_cells.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in the database"
  }
  lappend changed $inst
}
puts "cells to legalize: [llength $changed]"

# Note where the fixed objects stand
# Macros, blockages and the power grid must come through unchanged.
proc fixed_state {} {
  set block [ord::get_db_block]
  set state {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
      lappend state [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend state [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend state [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $state
}
set fixed_before [fixed_state]

# Legalize
# The fixed state before and after shows that nothing but the listed cells moved.
set all_before [cell_locations [$block getInsts]]
set changed_before [cell_locations $changed]
set_routing_settings
global_route -start_incremental
legalize_only $changed
check_placement -verbose
if {[fixed_state] ne $fixed_before} {
  error "legalization changed a fixed cell, a blockage or an obstruction"
}
lassign [moved_since $changed_before] moved largest mean
set all_moved [lindex [moved_since $all_before] 0]
if {[llength $all_moved] != [llength $moved]} {
  error "[expr {[llength $all_moved] - [llength $moved]}] unchanged cells moved"
}

# Route the moved cells' nets globally
# Overflow is only reported here, because the repair step routes again and the route step refuses any.
set congestion $folder/congestion.rpt
file delete $congestion
clear_route_markers
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [overflow_count $congestion]

# Record the moved cells and their nets
set names {}
foreach inst $moved {
  lappend names [$inst getName]
}
write_names $folder/moved_cells.txt $names
set touched [signal_nets $moved]
write_names $folder/touched_nets.txt [lsort $touched]

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary [format "cells legalized %d, moved %d, largest move %.3f um, mean move %.3f um" [llength $changed] [llength $moved] $largest $mean]
puts $summary "nets of moved cells [llength $touched]"
puts $summary "overflowing gcell edges $overflow"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage legalize
