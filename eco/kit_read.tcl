# Kit update: read the frozen layout

source [file join [file dirname [info script]] kit_setup.tcl]
read_db $::env(KIT_FROZEN)
set_wire_values
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/read
file mkdir $folder

# Count the banned instances by master
set by_master {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr by_master $master
  }
}
set handle [open $folder/banned.txt w]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts $handle [format "%-28s %7d" $master $count]
}
close $handle
set banned_before [banned_count]
puts "banned instances in the frozen layout: $banned_before"

# Time the frozen layout on global-route estimates
# The repair step works on these estimates. They come first, because extracted nets would keep their read parasitics.
set_routing_settings
global_route -start_incremental
estimate_parasitics -global_routing
set estimated [slack_line "frozen layout, global-route estimate with the updated values"]
puts $estimated
global_route -end_incremental

# Time the frozen wires with the kit update's rules
extract_parasitics -ext_model_file $kit_views/rcx_patterns.rules
write_spef $folder/frozen.spef
read_spef $folder/frozen.spef
set extracted [slack_line "frozen layout, extracted with the updated rules"]
puts $extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

# Take out the fillers
# The later steps legalize into the gaps, and the final step fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "fillers removed: $fillers"

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary "banned instances $banned_before"
puts $summary $extracted
puts $summary $estimated
puts $summary "fillers removed $fillers"
close $summary

save_stage read
