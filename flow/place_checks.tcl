# Placed design checks

set block [ord::get_db_block]
set faults {}

# Find unconstrained endpoints
# core_rst_n is bounded by a set_max_delay alone and has no input delay, so the first stage of its synchronizer is the one endpoint that may stay untimed.
set asynchronous_inputs {core_rst_n}
set report $::env(FLOW_BUILD)/place/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set unconstrained {}
foreach line [lrange $lines 1 end] {
  set pin_name [string trim $line]
  if {$pin_name eq ""} {
    continue
  }
  set sources {}
  foreach start [get_fanin -to [get_pins -quiet $pin_name] -startpoints_only] {
    lappend sources [get_full_name $start]
  }
  set asynchronous [expr {[llength $sources] > 0}]
  foreach source $sources {
    if {$source ni $asynchronous_inputs} {
      set asynchronous 0
    }
  }
  if {!$asynchronous} {
    lappend unconstrained $pin_name
  }
}
puts "unconstrained endpoints: [llength $unconstrained]"
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}

# Check the macros
# Each must lie inside the die, on the manufacturing grid, fixed, R0 or MY, and clear of the other macros and the keep-out.
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name turned to [$inst getOrient]"
  }
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      lappend illegal "$name in the keep-out"
    }
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
puts "macro faults: [llength $illegal]"
if {[llength $illegal] > 0} {
  lappend faults "illegal macros: [join [lrange $illegal 0 3] {; }]"
}

# Check every supply pin
# The grid check sees only shapes, so a cell whose supply pin is on no net, or on the wrong one, is found here.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "supply pins off their net: [llength $unconnected]"
if {[llength $unconnected] > 0} {
  lappend faults "[llength $unconnected] supply pins off their net, such as [lrange $unconnected 0 2]"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "$net_name grid: $message"
  }
}

# Stop on any fault
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  error "placed design checks: [llength $faults] faults"
}
puts "placed design checks: pass"
