# Power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 straps are the block's supply pins.
# Each M8 strap sits in the middle of a gap between M6 pairs, which keeps it clear of the M6 straps' vias.
# M7 to M9 stand at a 10.8 um pitch: at 21.6 um the static drop at the triangle frames was 3.49 %,
# since every path from M6 up passes the cut arrays under a 0.544 um M7 strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 3.1

# Join the layers
# M6 reaches M8 and M9 through M7 straps under the M9 straps, 0.544 um wide, the widest M7 that the rules allow.
# A direct stack from M6 to M9 left 1.6 um M7 pads, over the 0.64 um limit.
# The default cut arrays from M6 up stand too close for the kit's spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the macro grid
# The core's M5 straps cross every macro and take its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} \
  -halo {0.5 1.0 0.5 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Draw the grid
pdngen

# Keep supply pins on M8 and M9
# The grid also marks lower straps that meet the die edge as pins, since the core is the die.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set kept {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in {M8 M9}} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
    puts "$net_name pin: [llength $kept] shapes on M8 and M9"
  }
}

# Expose the M5 straps over the keep-out as supply pins
# The monitor inside the keep-out lands its V4 vias on them.
# Each shape is the strap clipped to the keep-out, so that no pin lies over the block's own cells.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages $blockage
  }
}
if {[llength $hard_blockages] != 1} {
  error "[llength $hard_blockages] hard placement blockages, where the keep-out should be the only one"
}
set keepout [[lindex $hard_blockages 0] getBBox]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x0 [expr {max([$box xMin], [$keepout xMin])}]
      set x1 [expr {min([$box xMax], [$keepout xMax])}]
      set y0 [expr {max([$box yMin], [$keepout yMin])}]
      set y1 [expr {min([$box yMax], [$keepout yMax])}]
      if {$x1 - $x0 == [$box getDX] && $y1 - $y0 == [$keepout getDY]} {
        odb::dbBox_create $pin [$box getTechLayer] $x0 $y0 $x1 $y1
        incr count
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "$net_name pin: $count M5 straps over the keep-out"
  if {$count < 10} {
    error "$net_name has $count M5 straps over the keep-out"
  }
}

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Refuse supply shapes outside the die and signal pins on supply shapes
set die [$block getDieArea]
set outside 0
set supply_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
      }
      if {![$box isVia]} {
        dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set touching {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $supply_shapes $layer]} {
        continue
      }
      foreach shape [dict get $supply_shapes $layer] {
        lassign $shape x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          lappend touching "[$bterm getName] on $layer"
        }
      }
    }
  }
}
puts "supply shapes outside the die: $outside"
puts "signal pins on supply shapes: [llength $touching]"
if {$outside > 0 || [llength $touching] > 0} {
  error "grid faults: $outside supply shapes outside the die, pins on supply shapes [lrange $touching 0 4]"
}

save_stage pdn
