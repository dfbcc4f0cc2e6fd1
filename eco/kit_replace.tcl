# Kit update: replace the banned cells

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage read
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/replace
file mkdir $folder

# Find a master of the database, or stop
proc db_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the database"
  }
  return $master
}

# Signal pin names of a master
proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# Read the replacements
# A swap line names the allowed master, and group lines name each cell of a group with its pins' nets.
set swaps {}
set groups {}
set handle [open $::env(KIT_GROUPS)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line]
  switch [lindex $words 0] {
    swap {
      dict set swaps [lindex $words 1] [lindex $words 2]
    }
    group {
      lassign $words - master role cell
      set pins {}
      foreach connection [lrange $words 4 end] {
        lassign [split $connection =] pin net
        dict set pins $pin $net
      }
      dict lappend groups $master [list $role $cell $pins]
    }
    default {
      error "$::env(KIT_GROUPS): line not understood: $line"
    }
  }
}
close $handle
puts "replacements read: [dict size $swaps] swaps, [dict size $groups] groups"

# Check every replacement master
# A swap keeps the pin names, and every cell used must be allowed.
dict for {old new} $swaps {
  if {[signal_pins [db_master $old]] ne [signal_pins [db_master $new]]} {
    error "$old and $new have different pins: [signal_pins [db_master $old]] and [signal_pins [db_master $new]]"
  }
}
set used [dict values $swaps]
dict for {master members} $groups {
  foreach member $members {
    lappend used [lindex $member 1]
  }
}
foreach name [lsort -unique $used] {
  db_master $name
  if {[dict exists $banned $name]} {
    error "the replacement master $name is banned"
  }
  foreach cell [get_lib_cells */$name] {
    if {[get_property $cell dont_use]} {
      error "the replacement master $name is dont-use"
    }
  }
}

# List the banned instances
set targets {}
foreach inst [$block getInsts] {
  if {[dict exists $banned [[$inst getMaster] getName]]} {
    lappend targets $inst
  }
}
puts "banned instances: [llength $targets]"

# Replace them, with the incremental global route following
set_routing_settings
global_route -start_incremental
set swapped {}
set grouped {}
set resized {}
set added {}
set removed 0
set touched {}
foreach inst $targets {
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $master]} {

    # Swap in place
    set new [dict get $swaps $master]
    if {![$inst swapMaster [db_master $new]]} {
      error "swapMaster refused $new for [$inst getName]"
    }
    dict incr swapped "$master $new"
    lappend resized $inst
    continue
  }
  if {![dict exists $groups $master]} {
    error "no replacement for [$inst getName] ($master)"
  }

  # Build the group at the old cell's place
  # Internal nets are named after the cell that drives them.
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach member [dict get $groups $master] {
    lassign $member role cell pins
    set cell_inst [odb::dbInst_create $block [db_master $cell] ${name}_$role]
    if {$cell_inst eq "NULL"} {
      error "could not create ${name}_$role"
    }
    $cell_inst setOrient $orient
    $cell_inst setLocation $x $y
    $cell_inst setPlacementStatus PLACED
    dict for {pin net_name} $pins {
      if {[string index $net_name 0] eq "@"} {
        set net_name ${name}_[string range $net_name 1 end]_out
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      } else {
        set net [dict get $nets $net_name]
      }
      if {$net ne "NULL"} {
        [$cell_inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
      }
    }
    lappend added $cell_inst
  }
  dict incr grouped $master
}
global_connect
foreach net [signal_nets $resized] {
  dict set touched $net 1
}

# Check the result
require_no_banned "replacement"
set floating 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating pins of the new cells are left unconnected"
}
set congestion $folder/congestion.rpt
file delete $congestion
clear_route_markers
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [overflow_count $congestion]

# Record the changed cells and nets for the later steps
set changed {}
foreach inst [concat $resized $added] {
  lappend changed [$inst getName]
}
write_names $folder/changed_cells.txt $changed
write_names $folder/touched_nets.txt [lsort [dict keys $touched]]

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary [format "%-28s %-28s %7s" "banned master" "allowed master" swaps]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $swapped] {
  puts $summary [format "%-28s %-28s %7d" {*}$pair $count]
}
puts $summary ""
puts $summary [format "%-28s %-44s %7s" "banned master" "group" groups]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $grouped] {
  set cells {}
  foreach member [dict get $groups $master] {
    lappend cells [lindex $member 1]
  }
  puts $summary [format "%-28s %-44s %7d" $master [join $cells " + "] $count]
}
puts $summary ""
puts $summary "cells swapped [llength $resized], cells removed $removed, cells added [llength $added]"
puts $summary "nets touched [dict size $touched]"
puts $summary "overflowing gcell edges $overflow"
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage replace
