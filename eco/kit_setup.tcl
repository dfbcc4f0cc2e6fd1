# Kit update setup

set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set kit_views $::env(KIT_VIEWS)

# Take the kit update's wire values
# M8 and M9 keep the extraction rules' values that the flow gives them.
proc set_wire_values {} {
  global kit_views
  source $kit_views/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Read the banned masters
set handle [open $kit_views/banned_masters.txt]
set banned_masters [split [string trim [read $handle]]]
close $handle
if {[llength $banned_masters] == 0} {
  error "$kit_views/banned_masters.txt lists no master"
}
set banned {}
foreach master $banned_masters {
  dict set banned $master 1
}

# Keep the banned masters out of every repair
# The flow reads no RVT library, so only the LVT and SLVT masters are found.
set banned_found 0
foreach master $banned_masters {
  set cells [get_lib_cells -quiet */$master]
  if {[llength $cells] > 0} {
    set_dont_use $cells
    incr banned_found
  }
}
puts "dont-use: $banned_found of [llength $banned_masters] banned masters are in the libraries read"

# Count the instances of banned masters
proc banned_count {} {
  global banned
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Stop on any banned instance
proc require_no_banned {after} {
  set count [banned_count]
  puts "banned instances after $after: $count"
  if {$count > 0} {
    error "$count banned instances after $after"
  }
}

# Write and read lists of names, one a line
proc write_names {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

proc read_names {file} {
  set handle [open $file]
  set names [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {$names eq {{}}} {
    return {}
  }
  return $names
}

# Signal nets on a list of instances
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Legalize only the listed instances
# Every other placed cell is LOCKED during detailed placement and PLACED again after it.
proc legalize_only {movable} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "legalizing [llength $movable] cells around [llength $locked] locked ones"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Locations of a list of instances
proc cell_locations {insts} {
  set locations {}
  foreach inst $insts {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return $locations
}

# Instances that left their noted locations, with the largest and mean move
proc moved_since {locations} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set largest 0.0
  set total 0.0
  dict for {name location} $locations {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x1 != $x0 || $y1 != $y0} {
      lappend moved $inst
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set largest [expr {max($largest, $distance)}]
      set total [expr {$total + $distance}]
    }
  }
  set mean [expr {[llength $moved] > 0 ? $total / [llength $moved] : 0.0}]
  puts [format "cells moved %d, largest move %.3f um, mean move %.3f um" [llength $moved] $largest $mean]
  return [list $moved $largest $mean]
}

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

# Largest number of tracks by which a gcell edge of a congestion report is over its capacity
proc overflow_excess {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set excess 0
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    set excess [expr {max($excess, $usage - $capacity)}]
  }
  return $excess
}

# Report setup and hold at both corners
proc slack_line {label} {
  return [format "%s: setup WNS %.1f ps at SS, %.1f ps at FF; hold WNS %.1f ps at SS, %.1f ps at FF; setup TNS %.1f ps at SS, hold TNS %.1f ps at FF" \
    $label [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [total_negative_slack -max -corner slow] [total_negative_slack -min -corner fast]]
}

# Set the flow's global routing layers and reserves
# These are the values of the flow's global route, so that the incremental routes see the same capacity.
proc set_routing_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M3 0.20
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.10
}

# Clear the markers of an earlier global route
# The database keeps them, and a route that finds no overflow stores none of its own, so old ones would be counted.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Route nets in detail, and count what is left
# Each listed net loses what is left of its wires, so that the router draws it again whole.
proc route_nets {folder names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "wires destroyed on $destroyed listed nets; nets to route: $unwired"

  # Route with the flow's layers
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  # Count antenna and router violations
  set antenna_violations [check_antennas -report_file $folder/antenna.rpt]
  set violations 0
  if {[file exists $folder/drc.rpt]} {
    set handle [open $folder/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "after detailed routing: $violations router violations, $antenna_violations antenna violations"
  return [list $destroyed $unwired $violations $antenna_violations]
}

# Boxes of a congestion or violation report, widened by reach microns
proc report_boxes {report reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
      expr {round($value * $dbu)}
    }]
  }
  return $boxes
}

# Instances of a list that overlap any of the boxes
proc cells_near {insts boxes} {
  set near {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend near $inst
        break
      }
    }
  }
  return $near
}

# Give changed cells room at a hot spot
# Each gets a site of padding on either side and is legalized again alone, which spreads its pins over more tracks.
proc relieve {insts} {
  set names [lmap inst $insts {$inst getName}]
  set before [cell_locations $insts]
  set_placement_padding -instances $names -left 1 -right 1
  legalize_only $insts
  set_placement_padding -instances $names -left 0 -right 0
  check_placement -verbose
  return [lindex [moved_since $before] 0]
}
