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
# The tool's abstract covers the whole block on every layer that holds a shape, the keep-out included.
# It is kept as a side file, and flow/abstract.py opens the keep-out in the hand-off copy.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/nampa_pbc_bloated.lef
  puts "bloated abstract: $folder/nampa_pbc_bloated.lef"

  # Take the keep-out from its placement blockage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "[llength $blockages] placement blockages, expected the keep-out alone"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

  # Check it against the M1 obstruction
  set matched 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
      set matched 1
    }
  }
  if {!$matched} {
    error "no M1 obstruction matches the keep-out's placement blockage $keepout_box"
  }

  # Find the spacing that M5 asks beside a supply strap
  # A strap is wider than a plain wire, so the layer's spacing table asks more than its minimum spacing.
  set strap_width 0
  foreach bterm [[$block findNet VDD] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          set strap_width [$box getDX]
        }
      }
    }
  }
  if {$strap_width == 0} {
    error "VDD has no M5 pin shape over the keep-out"
  }
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set spacing [$m5 getSpacing $strap_width [$keepout getDY]]
  puts [format "keep-out: %s um, M5 spacing beside a %.3f um strap: %.3f um" \
    [lmap value $keepout_box {format %.3f [expr {double($value) / $dbu}]}] \
    [expr {double($strap_width) / $dbu}] [expr {double($spacing) / $dbu}]]

  # Open the keep-out
  exec python3 $::env(FLOW_DIR)/abstract.py $folder/nampa_pbc_bloated.lef $folder/nampa_pbc.lef \
    --keepout {*}[lmap value $keepout_box {expr {double($value) / $dbu}}] \
    --supply-spacing [expr {double($spacing) / $dbu}] >@ stdout 2>@ stderr
  puts "abstract: $folder/nampa_pbc.lef"
}
