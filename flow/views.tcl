# Abstract and timing views

set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set source_folder $::env(VIEW_SOURCE)
read_db $source_folder/nampa_pbc.odb
set_wire_values
set folder $::env(VIEW_DIR)
file mkdir $folder

# Read the constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the view and hide hold at the next level.
set source [open $::env(FLOW_SDC)]
set constraints [open $folder/nampa_pbc_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $folder/nampa_pbc_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Write the timing view of this corner
write_timing_model -corner $corner -library_name nampa_pbc_$corner $folder/nampa_pbc_$corner.lib
puts "timing view: $folder/nampa_pbc_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/nampa_pbc.lef
  puts "abstract: $folder/nampa_pbc.lef"
}
