# Floorplan and scan check

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CHECK_DB)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set failures 0

# Print one result
proc result {item passed detail} {
  puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Convert database units to microns
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Test a box against a rectangle
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Check the outline against the frozen figures
source $::env(FLOW_DIR)/outline.tcl
set core [$block getCoreArea]
set built {}
foreach box [list $die $core] {
  lappend built [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set frozen_die [lmap value $die_area {expr {round($value * $dbu)}}]
set frozen_core [lmap value $core_area {expr {round($value * $dbu)}}]
set same [expr {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] eq $frozen_die}]

# The rows end on a whole site, so the core may stop up to one site short of the frozen east edge.
set east_gap [expr {[lindex $frozen_core 2] - [$core xMax]}]
set core_same [expr {[list [$core xMin] [$core yMin] [$core yMax]] eq [lmap index {0 1 3} {lindex $frozen_core $index}]}]
set core_same [expr {$core_same && $east_gap >= 0 && $east_gap < round(0.054 * $dbu)}]
result outline [expr {$same && $core_same}] [format "die %s, core %s um, frozen die %s, core %s" {*}[lmap box $built {join [lmap value $box {format %.3f $value}] " "}] $die_area $core_area]

# Find the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  result keep-out 0 "no hard placement blockage"
  set kx0 0
  set ky0 0
  set kx1 0
  set ky1 0
} else {
  set kx0 [$keepout xMin]
  set ky0 [$keepout yMin]
  set kx1 [$keepout xMax]
  set ky1 [$keepout yMax]
  set side_x [microns [expr {$kx1 - $kx0}]]
  set side_y [microns [expr {$ky1 - $ky0}]]
  set share [expr {$side_x * $side_y / ($width * $height)}]
  set center_x [microns [expr {($kx0 + $kx1) / 2.0}]]
  set center_y [microns [expr {($ky0 + $ky1) / 2.0}]]
  set placed [expr {abs($center_x - $width / 3.0) <= 0.3 && abs($center_y - $height / 2.0) <= 0.3}]
  set sized [expr {$share >= 0.06 && $share <= 0.065 && abs($side_x - $side_y) <= 0.6}]
  result keep-out [expr {$placed && $sized}] [format "%.2f x %.2f um at (%.2f, %.2f), %.2f %% of the outline" $side_x $side_y $center_x $center_y [expr {100.0 * $share}]]
}

# Look for cells and rows in the keep-out
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside [$inst getName]
  }
}
result keep-out-cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 2]"
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    incr rows_inside
  }
}
result keep-out-rows [expr {$rows_inside == 0}] "$rows_inside rows inside"

# Look for metal below M5 in the keep-out
# M3 may leave a notch one pitch deep above each of the monitor's stubs, at most a pitch wider on each side.
set covered {}
set notch_depth [expr {round(0.036 * $dbu)}]
set notch_width [expr {round(0.090 * $dbu)}]
set strip {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend covered $layer
  } elseif {$layer eq "M3" && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 + $notch_depth && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend covered M3_upper
  } elseif {$layer eq "M3" && [$box yMin] <= $ky0 && [$box yMax] >= $ky0 + $notch_depth} {
    lappend strip [list [$box xMin] [$box xMax]]
  }
}
set notch_faults {}
if {"M3" ni $covered && "M3_upper" in $covered} {
  set reach $kx0
  foreach piece [lsort -integer -index 0 $strip] {
    lassign $piece x0 x1
    if {$x0 > $reach} {
      set notch_pins 0
      foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMax] == $ky0 && [$box xMin] >= $reach && [$box xMax] <= $x0} {
          incr notch_pins
        }
      }
      if {$x0 - $reach > $notch_width || $notch_pins != 1} {
        lappend notch_faults "[microns $reach] to [microns $x0]"
      }
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < $kx1} {
    lappend notch_faults "[microns $reach] to [microns $kx1]"
  }
  if {[llength $notch_faults] == 0} {
    lappend covered M3
  }
}
set missing {}
foreach layer {M1 M2 M3 M4} {
  if {$layer ni $covered} {
    lappend missing $layer
  }
}
if {[llength $notch_faults]} {
  lappend missing "(M3 gaps at the south edge not above one pin or too wide: [lrange $notch_faults 0 3])"
}
result keep-out-blocked [expr {[llength $missing] == 0}] "routing obstructions missing on: [expr {[llength $missing] ? $missing : {none}}]"
set low_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level <= 4 && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr low_shapes
      }
    }
  }
}
# Look for routed signal wires below M5 in the keep-out
# Only nets whose wires reach into the keep-out are walked shape by shape.
set wired 0
set low_wires 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  if {![overlaps [$wire getBBox] $kx0 $ky0 $kx1 $ky1]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level <= 4 && [$shape xMin] < $kx1 && [$shape xMax] > $kx0 && [$shape yMin] < $ky1 && [$shape yMax] > $ky0} {
      incr low_wires
    }
  }
}
result keep-out-metal [expr {$low_shapes == 0 && $low_wires == 0}] "$low_shapes supply shapes and $low_wires signal shapes on M1 to M4 inside ($wired nets routed)"

# Check utilization
# Cells and macros over the die less the keep-out, taps, fill and decaps left out.
# The outline is sized to 52 % on the scan netlist, and rounding it to sites and rows moves that by under 0.5 points.
# Repair in placement may then grow the cell area by up to 10 %, about 2.5 points here, where cells are under half of the sum.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$width * $height - [microns [expr {$kx1 - $kx0}]] * [microns [expr {$ky1 - $ky0}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
result utilization [expr {$utilization >= 51.5 && $utilization <= 54.5}] [format "%.1f %% (cells %.0f um2, macros %.0f um2, allowed 51.5 to 54.5)" $utilization $cell_area $macro_area]

# Find the macros
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $pattern} {
      return $inst
    }
  }
  return ""
}

# Check macro orientation
set expected {}
for {set k 0} {$k < 8} {incr k} {
  dict set expected "gen_frame\[$k\].u_vertex_ram.u_macro" [expr {$k % 2 == 0 ? "MY" : "R0"}]
  dict set expected "gen_frame\[$k\].u_triangle_ram.u_macro" [expr {$k % 2 == 0 ? "MY" : "R0"}]
}
dict set expected "gen_fifo_bank\[0\].u_fifo_ram.u_macro" R0
dict set expected "gen_fifo_bank\[1\].u_fifo_ram.u_macro" R0
dict set expected "u_keep_ram.u_macro" MY
set wrong {}
set found 0
dict for {name orientation} $expected {
  set inst [macro $name]
  if {$inst eq ""} {
    lappend wrong "$name missing"
    continue
  }
  incr found
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "$name [$inst getOrient] (table: $orientation)"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] turned [$inst getOrient]"
  }
}
result macro-orient [expr {[llength $wrong] == 0 && $found == 19}] "$found of 19 found; [expr {[llength $wrong] ? [join $wrong {; }] : {all R0 or MY as tabled}}]"

# Check macro rows and grid
# Pins are on M4 at 60 nm above a 48 nm step, so an origin on that step puts them on the M4 tracks.
# The pin edge must also lie on an M5 track, 12 nm above a 48 nm step.
set faults {}
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getOrigin] x y
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
  if {$x % $grid != 0 || $y % $grid != 0 || $y % 48 != 0 || ($pin_edge - 12) % 48 != 0} {
    lappend faults "[$inst getName] off grid or track"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
}
foreach {row fifo first y_edge} {north 0 0 top south 1 4 bottom} {
  set names [list "gen_frame\[$first\].u_vertex_ram.u_macro" "gen_frame\[[expr {$first + 1}]\].u_vertex_ram.u_macro" \
    "gen_frame\[[expr {$first + 2}]\].u_vertex_ram.u_macro" "gen_frame\[[expr {$first + 3}]\].u_vertex_ram.u_macro" \
    "gen_fifo_bank\[$fifo\].u_fifo_ram.u_macro"]
  set boxes {}
  foreach name $names {
    set inst [macro $name]
    if {$inst eq ""} {
      lappend faults "$name missing"
      continue
    }
    set box [$inst getBBox]
    lappend boxes $box
    if {($y_edge eq "top" && [$box yMax] != [$die yMax]) || ($y_edge eq "bottom" && [$box yMin] != [$die yMin])} {
      lappend faults "$name is not flush with the $row edge"
    }
  }
  if {[llength $boxes] == 5} {
    set gaps {}
    for {set k 1} {$k < 5} {incr k} {
      lappend gaps [microns [expr {[[lindex $boxes $k] xMin] - [[lindex $boxes [expr {$k - 1}]] xMax]}]]
    }
    if {[[lindex $boxes 4] xMax] != [$die xMax]} {
      lappend faults "$row row is not flush with the east edge"
    }
    foreach gap $gaps target {20 10 20 20} {
      if {abs($gap - $target) > 0.7} {
        lappend faults "$row row spacings $gaps (planned 20 10 20 20)"
        break
      }
    }
  }
}
set triangle_east 0
for {set k 0} {$k < 8} {incr k} {
  set inst [macro "gen_frame\[$k\].u_triangle_ram.u_macro"]
  if {$inst ne ""} {
    set triangle_east [expr {max($triangle_east, [[$inst getBBox] xMax])}]
  }
}
if {$triangle_east > $kx0} {
  lappend faults "triangle frames reach past the keep-out's west edge"
}
set keep [macro "u_keep_ram.u_macro"]
if {$keep ne "" && ([[$keep getBBox] xMin] < $kx1 || [[$keep getBBox] xMin] > $kx1 + 5 * $dbu)} {
  lappend faults "keep RAM is not just east of the keep-out"
}
result macro-place [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults {; }] : "rows flush north, south and east with 20/10/20/20 um spacing, frames beside the keep-out, pins on M4 tracks and pin edges on M5 tracks"}]

# Check pin sides
# Stream pins take the west band between the macro rows, output pins the east band, the rest the south-west.
# The monitor's fabric pins join the south-west, and its own pins stand on the keep-out's south edge.
set band_low 46.8
set band_high [expr {$height - 46.8}]
set south_row [macro "gen_frame\[4\].u_vertex_ram.u_macro"]
set southwest_end [expr {$south_row eq "" ? 0 : [microns [[$south_row getBBox] xMin]]}]
set gap_west 0
set gap_east 0
set left_pair [macro "gen_frame\[5\].u_vertex_ram.u_macro"]
set right_pair [macro "gen_frame\[6\].u_vertex_ram.u_macro"]
if {$left_pair ne "" && $right_pair ne ""} {
  set gap_west [microns [[$left_pair getBBox] xMax]]
  set gap_east [microns [[$right_pair getBBox] xMin]]
}
set misplaced {}
set counted 0
set supply_faults {}
set monitor_supply 0
set monitor_fabric {}
set monitor_side {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend monitor_fabric "mon_ctrl_in\[$bit\]" "mon_status_out\[$bit\]"
  lappend monitor_side "mon_ctrl_out\[$bit\]" "mon_status_in\[$bit\]"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {[$net isSpecial]} {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {$layer eq "M5" && [$pin_box xMin] >= $kx0 && [$pin_box xMax] <= $kx1 \
            && [$pin_box yMin] >= $ky0 && [$pin_box yMax] <= $ky1} {
          incr monitor_supply
        } elseif {$layer ni {M8 M9}} {
          lappend supply_faults "$name on $layer"
        }
      }
    }
    continue
  }

  # Refuse any signal pin below M5 inside the keep-out
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] <= 4 && [$pin_box xMax] > $kx0 && [$pin_box xMin] < $kx1 \
          && [$pin_box yMax] > $ky0 && [$pin_box yMin] < $ky1} {
        lappend misplaced "$name inside the keep-out on [[$pin_box getTechLayer] getName]"
      }
    }
  }
  incr counted
  set edge none
  if {$x0 <= 0.0} {
    set edge west
  } elseif {$x1 >= $width} {
    set edge east
  } elseif {$y0 <= 0.0} {
    set edge south
  } elseif {$y1 >= $height} {
    set edge north
  }
  set y [expr {($y0 + $y1) / 2.0}]
  set x [expr {($x0 + $x1) / 2.0}]
  if {[string match vin_* $name] || [string match tin_* $name]} {
    set fits [expr {$edge eq "west" && $y >= $band_low && $y <= $band_high}]
  } elseif {[string match pb_* $name]} {
    set fits [expr {$edge eq "east" && $y >= $band_low && $y <= $band_high}]
  } elseif {$name eq "core_clk"} {
    set fits [expr {$edge eq "south" && $x > $gap_west && $x < $gap_east}]
  } elseif {[string match h* $name] || $name eq "core_rst_n" || [string match scan_* $name]} {
    set fits [expr {$edge eq "south" && $x < $southwest_end}]
  } elseif {$name in $monitor_fabric} {
    set fits [expr {$edge eq "south" && $x < $southwest_end}]
  } elseif {$name in $monitor_side} {
    # The monitor's own pins stand on M3 below the keep-out's south edge and end on it.
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set fits [expr {$edge eq "none" && $layer eq "M3" && [$box yMax] == $ky0 && [$box xMin] >= $kx0 && [$box xMax] <= $kx1}]
  } else {
    set fits 0
  }
  if {!$fits} {
    lappend misplaced [format "%s (%s, %.1f %.1f)" $name $edge $x $y]
  }
}
result pin-sides [expr {[llength $misplaced] == 0 && $counted > 0}] "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
result supply-pins [expr {[llength $supply_faults] == 0 && $monitor_supply > 0}] \
  "supply pins on M8 and M9, and $monitor_supply M5 shapes inside the keep-out for the monitor[expr {[llength $supply_faults] ? ", others: [lrange $supply_faults 0 3]" : ""}]"

# Check routing layers
set low [$block getMinRoutingLayer]
# Check the SLVT share
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
result slvt-share [expr {$logic_cells > 0 && $slvt_share <= 32.0}] [format "%.1f %% (%d of %d cells, at most 32)" $slvt_share $slvt_cells $logic_cells]

set high [$block getMaxRoutingLayer]
set low_name [expr {$low > 0 ? [[$tech findRoutingLayer $low] getName] : "unset"}]
set high_name [expr {$high > 0 ? [[$tech findRoutingLayer $high] getName] : "unset"}]
result routing-layers [expr {$low >= 1 && $high == 7}] "signals on $low_name to $high_name (allowed M1 to M7, top M7)"

# Trace the scan chains
# Each chain is traced from its scan_in port through SI and QN to its scan_out port.
# Repair may have put buffers on a chain net, so the trace walks through them.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI"} {
        lappend flops [$iterm getInst]
      } elseif {$pin eq "A" && [regexp {^(CK)?(BUF|INV)|^HB} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}
set flops [scan_flops]
set visited {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? "hclk" : "core_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended ""
  while {$length <= [llength $flops]} {
    lassign [chain_loads $net] next ports
    if {[llength $ports] > 0} {
      set ended [lindex $ports 0]
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "[$inst getName] on two chains"
      break
    }
    dict set visited [$inst getName] $chain
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      lappend chain_faults "chain $chain holds [$inst getName] of another clock"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended'"
  }
  if {$last ne "" && [first_stage $last $clock]} {
    lappend chain_faults "chain $chain ends on first stage [$last getName]"
  }
  lappend lengths $length
}
set core_lengths [lsort -integer [lrange $lengths 0 14]]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] > 1} {
  lappend chain_faults "core chains unbalanced ([lindex $core_lengths 0] to [lindex $core_lengths end])"
}
if {[dict size $visited] != [llength $flops]} {
  lappend chain_faults "[expr {[llength $flops] - [dict size $visited]}] scan flops on no chain"
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  lappend chain_faults "$plain flops without scan"
}
result scan-chains [expr {[llength $chain_faults] == 0}] "lengths $lengths[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"

# Check the scan enable
set unreached 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} {
    continue
  }
  if {[clock_port $pin] ne "scan_en"} {
    incr unreached
  }
}
result scan-enable [expr {$unreached == 0}] "$unreached SE pins not driven from scan_en"

puts "floorplan check: $failures failed"
if {$failures > 0} {
  exit 1
}
