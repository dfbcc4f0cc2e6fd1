# Detailed route

set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/route
file mkdir $folder

# Refuse a congested global route
# Detailed routing starts only from a global route that left no gcell edge over capacity.
set congestion $::env(FLOW_BUILD)/global_route/congestion.rpt
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
if {$overflow > 0} {
  error "global route left $overflow overflowing gcell edges, so detailed routing is not started"
}

# Route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Check antennas
# The technology LEF has no antenna rules and the library no diode cell, so the router's own bridges are the only repair and any violation left stops the flow.
set antenna_violations [check_antennas -report_file $folder/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after detailed routing"
}

# Count router violations
set violations 0
if {[file exists $folder/drc.rpt]} {
  set handle [open $folder/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# Check the routing blockages
# The floorplan blocks M1 to M4 over the keep-out, and no signal wire or via may touch a blocked layer there.
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intrusions 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {![dict exists $blocked $layer]} {
        continue
      }
      foreach box [dict get $blocked $layer] {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          incr intrusions
        }
      }
    }
  }
}
if {$intrusions > 0} {
  error "$intrusions signal shapes on blocked layers"
}

# Report
set summary [open $folder/nampa_pbc.summary w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antenna_violations"
puts $summary "signal shapes on blocked layers $intrusions"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage route
write_def $folder/nampa_pbc.def
