# Hand-off abstract check

set platform $::env(PLATFORM_DIR)
set block_lef $::env(ABSTRACT_LEF)
set monitor_lef $::env(ABSTRACT_MONITOR_LEF)
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
set failures {}

proc fail {reason} {
  foreach failure [lrange $::failures 0 19] {
    puts "  $failure"
  }
  if {[llength $::failures] > 20} {
    puts "  ... [expr {[llength $::failures] - 20}] more"
  }
  puts "ABSTRACT CHECK FAIL: $reason"
  exit 1
}

proc note {text} {
  puts "abstract check: $text"
}

# Rectangle helpers, in database units
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc touches {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc inside {a b} {
  expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 1] >= [lindex $b 1] &&
        [lindex $a 2] <= [lindex $b 2] && [lindex $a 3] <= [lindex $b 3]}
}

proc common {a b} {
  list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]
}

proc bloat {box distance} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

# Return box less hole, as rectangles
proc subtract {box hole} {
  if {![overlaps $box $hole]} {
    return [list $box]
  }
  lassign $box x0 y0 x1 y1
  lassign [common $box $hole] hx0 hy0 hx1 hy1
  set pieces {}
  foreach piece [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] [list $x0 $hy0 $hx0 $hy1] [list $hx1 $hy0 $x1 $hy1]] {
    if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc um {box} {
  format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $box {expr {$value / 1000.0}}]
}

# Shapes of an instance's pin or obstructions, as {layer box} pairs
proc placed_shapes {inst boxes} {
  lassign [$inst getLocation] x y
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
  }
  return $shapes
}

proc pin_shapes {inst name} {
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  placed_shapes $inst $boxes
}

# Read the kit's technology and both abstracts
note "technology $platform/lef/asap7_tech_1x_201209.lef"
note "block abstract $block_lef"
note "monitor abstract $monitor_lef"
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $block_lef $monitor_lef] {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
set db [ord::get_db]
set tech [$db getTech]
set block_master [$db findMaster nampa_pbc]
set monitor_master [$db findMaster pt_monitor]
if {$block_master eq "NULL" || $monitor_master eq "NULL"} {
  fail "the abstracts hold no nampa_pbc or no pt_monitor"
}

# Make the top level on the block's outline
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip abstract_top]
$top setDefUnits [$tech getDbUnitsPerMicron]
set width [$block_master getWidth]
set height [$block_master getHeight]
$top setDieArea [odb::new_Rect 0 0 $width $height]
note [format "top level %.3f x %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]

# Place the block at the origin
set block [odb::dbInst_create $top $block_master u_block]
$block setOrient R0
$block setLocation 0 0
$block setPlacementStatus FIRM

# Place the monitor in the middle of the keep-out
# Its x snaps to the M3 pitch, so that its M3 pins stand on the top level's M3 tracks.
set keepout [lmap value $::env(ABSTRACT_KEEPOUT) {expr {round($value * 1000)}}]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set m3_pitch [[$tech findLayer M3] getPitch]
set monitor_x [expr {int(ceil(($keepout_x0 + $keepout_x1 - [$monitor_master getWidth]) / 2.0 / $m3_pitch)) * $m3_pitch}]
set monitor_y [expr {($keepout_y0 + $keepout_y1 - [$monitor_master getHeight]) / 2}]
set monitor [odb::dbInst_create $top $monitor_master u_monitor]
$monitor setOrient R0
$monitor setLocation $monitor_x $monitor_y
$monitor setPlacementStatus FIRM
set monitor_box [list $monitor_x $monitor_y [expr {$monitor_x + [$monitor_master getWidth]}] [expr {$monitor_y + [$monitor_master getHeight]}]]
note "keep-out [um $keepout], monitor at [um $monitor_box]"

# Check the monitor's outline against the keep-out
if {![inside $monitor_box $keepout]} {
  lappend failures "monitor outline [um $monitor_box] leaves the keep-out"
}

# Read the block's obstructions
# Below M5 they must cover the whole block outside the keep-out, or the top level could wire over the block.
set block_obstructions [placed_shapes $block [$block_master getObstructions]]
foreach layer {M1 M2 M3 M4 M5} {
  set count 0
  set open [subtract [list 0 0 $width $height] $keepout]
  foreach shape $block_obstructions {
    if {[lindex $shape 0] eq $layer} {
      incr count
      set open [concat {*}[lmap piece $open {subtract $piece [lindex $shape 1]}]]
    }
  }
  note "block obstruction on $layer: $count rectangles"
  if {$layer ne "M5" && [llength $open] > 0} {
    lappend failures "the block's $layer is open outside the keep-out at [um [lindex $open 0]]"
  }
}

# Check the monitor's own shapes against the block's obstructions
set monitor_shapes [placed_shapes $monitor [$monitor_master getObstructions]]
foreach mterm [$monitor_master getMTerms] {
  lappend monitor_shapes {*}[pin_shapes $monitor [$mterm getName]]
}
set covered 0
foreach shape $monitor_shapes {
  foreach obstruction $block_obstructions {
    if {[lindex $shape 0] eq [lindex $obstruction 0] && [overlaps [lindex $shape 1] [lindex $obstruction 1]]} {
      incr covered
      break
    }
  }
}
if {$covered > 0} {
  lappend failures "$covered of the monitor's own shapes lie under block obstructions"
}
note "monitor shapes under block obstructions: $covered of [llength $monitor_shapes]"

# Connect each monitor signal pin to the block pin of its name
set signal_nets {}
foreach mterm [$monitor_master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$block_master findMTerm $name] eq "NULL"} {
    fail "the block abstract has no pin $name"
  }
  set net [odb::dbNet_create $top $name]
  [$monitor findITerm $name] connect $net
  [$block findITerm $name] connect $net
  lappend signal_nets $name
}
if {[llength $signal_nets] == 0} {
  fail "the monitor has no signal pins"
}
note "[llength $signal_nets] signal nets from the monitor to the block"

# Connect the supplies
# The global router takes a two-pin net whose pins overlap in plan view, on any layers, as joined
# by abutment and leaves it unrouted, and both supplies overlap so. Each V4 via therefore goes
# where a monitor M4 rail crosses a block M5 supply shape of its net, as the top level's power
# connection puts it, and the route of the signals then sees these vias as fixed shapes.
set via45 NULL
foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
    set via45 $via
    break
  }
}
if {$via45 eq "NULL"} {
  fail "the technology has no M4 to M5 via"
}
set supply_vias {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block_master findMTerm $name] eq "NULL" || [$monitor_master findMTerm $name] eq "NULL"} {
    fail "supply $name is not a pin of both abstracts"
  }
  set net [odb::dbNet_create $top $name]
  $net setSigType $type
  $net setSpecial
  [$monitor findITerm $name] connect $net
  [$block findITerm $name] connect $net
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach rail [pin_shapes $monitor $name] {
    if {[lindex $rail 0] ne "M4"} {
      continue
    }
    foreach strap [pin_shapes $block $name] {
      if {[lindex $strap 0] ne "M5" || ![inside [lindex $strap 1] $keepout] || ![overlaps [lindex $rail 1] [lindex $strap 1]]} {
        continue
      }
      lassign [common [lindex $rail 1] [lindex $strap 1]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      odb::dbSBox_create $wire $via45 $x $y NONE
      lappend supply_vias [list $name $x $y]
      incr count
    }
  }
  note "$name: $count V4 vias from the monitor's M4 rails to the block's M5 supply shapes"
  if {$count == 0} {
    lappend failures "no block $name shape on M5 over the monitor's $name rails"
  }
}

# Route the signals
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M4
note "global route"
if {[catch {global_route -verbose -allow_congestion} message]} {
  fail "global route stopped: $message"
}
note "detailed route"
if {[catch {detailed_route -output_drc $folder/drc.rpt -verbose 1} message]} {
  fail "detailed route stopped: $message"
}
set violations [detailed_route_num_drvs]
note "detailed route violations: $violations"
if {$violations > 0} {
  lappend failures "$violations routing violations, see $folder/drc.rpt"
}
write_def $folder/abstract_top.def
note "routed top level: $folder/abstract_top.def"

# Read the routed wires back from the DEF
# Each net becomes a list of {layer box via} shapes, where via numbers the via that a shape belongs to.
proc via_master {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set via [[[ord::get_db] getTech] findVia $name]
  }
  if {$via eq "NULL"} {
    error "unknown via $name"
  }
  return $via
}

proc add_via {name x y via_number} {
  upvar shapes shapes
  foreach box [[via_master $name] getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $via_number]
  }
}

set handle [open $folder/abstract_top.def]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  fail "the routed DEF has no NETS section"
}
array set routed {}
set via_count 0
foreach statement [split [string range $text $start $end] ";"] {
  set words [regexp -all -inline {\S+} $statement]
  if {[lindex $words 0] eq "NETS"} {
    set words [lrange $words 3 end]
  }
  if {[llength $words] == 0} {
    continue
  }
  if {[lindex $words 0] ne "-"} {
    fail "cannot read DEF statement: [string range $statement 0 80]"
  }
  set net [lindex $words 1]
  set shapes {}
  set index [lsearch -exact $words ROUTED]
  if {$index < 0} {
    set routed($net) {}
    continue
  }
  set layer ""
  set last {}
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word in {ROUTED NEW}} {
      set layer [lindex $words [expr {$index + 1}]]
      set last {}
      incr index 2
    } elseif {$word eq "("} {
      set close [lsearch -exact -start $index $words ")"]
      set values [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
      set x [lindex $values 0]
      set y [lindex $values 1]
      if {$x eq "*"} {
        set x [lindex $last 0]
      }
      if {$y eq "*"} {
        set y [lindex $last 1]
      }
      set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
      set extension [expr {[llength $values] > 2 ? [lindex $values 2] : $half}]
      if {[llength $last] > 0} {
        lassign $last lx ly lext
        if {$ly == $y} {
          if {$lx <= $x} {
            set box [list [expr {$lx - $lext}] [expr {$y - $half}] [expr {$x + $extension}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $extension}] [expr {$y - $half}] [expr {$lx + $lext}] [expr {$y + $half}]]
          }
        } elseif {$lx == $x} {
          if {$ly <= $y} {
            set box [list [expr {$x - $half}] [expr {$ly - $lext}] [expr {$x + $half}] [expr {$y + $extension}]]
          } else {
            set box [list [expr {$x - $half}] [expr {$y - $extension}] [expr {$x + $half}] [expr {$ly + $lext}]]
          }
        } else {
          fail "diagonal wire in net $net"
        }
        lappend shapes [list $layer $box -1]
      }
      set last [list $x $y $extension]
      set index [expr {$close + 1}]
    } elseif {$word eq "RECT"} {
      lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] dx0 dy0 dx1 dy1
      lassign $last x y
      lappend shapes [list $layer [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]] -1]
      incr index 7
    } elseif {[regexp {^[A-Za-z_]} $word] && ![catch {via_master $word} via]} {
      lassign $last x y
      add_via $word $x $y [incr via_count]
      set other [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      set layer $other
      set last [list $x $y [expr {[[$tech findLayer $layer] getWidth] / 2}]]
      incr index
    } else {
      fail "cannot read DEF word $word in net $net"
    }
  }
  set routed($net) $shapes
}

# Add the supply vias
set routed(VDD) {}
set routed(VSS) {}
foreach entry $supply_vias {
  lassign $entry name x y
  set shapes $routed($name)
  add_via [$via45 getName] $x $y [incr via_count]
  set routed($name) $shapes
}
set shape_count 0
foreach net [array names routed] {
  incr shape_count [llength $routed($net)]
}
note "read [llength [array names routed]] nets with $shape_count wire and via shapes"
foreach net [concat $signal_nets VDD VSS] {
  if {![info exists routed($net)]} {
    fail "net $net is missing from the routed DEF"
  }
}

# Trace each net through its wires, vias and pin shapes
# Node 0 is the block's pin and node 1 the monitor's. A via's shapes are joined by the via itself.
proc root {i} {
  upvar parent parent
  while {$parent($i) != $i} {
    set i $parent($i)
  }
  return $i
}

set opens 0
foreach net [concat $signal_nets VDD VSS] {
  set nodes [list [list block [pin_shapes $block $net]] [list monitor [pin_shapes $monitor $net]]]
  foreach shape $routed($net) {
    lappend nodes [list wire [list [lrange $shape 0 1]] [lindex $shape 2]]
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined [expr {[lindex $nodes $i 2] ne "" && [lindex $nodes $i 2] >= 0 && [lindex $nodes $i 2] == [lindex $nodes $j 2]}]
      if {!$joined} {
        foreach a [lindex $nodes $i 1] {
          foreach b [lindex $nodes $j 1] {
            if {[lindex $a 0] eq [lindex $b 0] && [touches [lindex $a 1] [lindex $b 1]]} {
              set joined 1
              break
            }
          }
          if {$joined} {
            break
          }
        }
      }
      if {$joined} {
        set parent([root $i]) [root $j]
      }
    }
  }
  set loose 0
  for {set i 2} {$i < $count} {incr i} {
    if {[root $i] != [root 0]} {
      incr loose
    }
  }
  if {[root 0] != [root 1]} {
    lappend failures "net $net is open between the block and the monitor"
    incr opens
  } elseif {$loose > 0} {
    lappend failures "net $net has $loose wire or via shapes joined to neither pin"
    incr opens
  }
  array unset parent
}
note "connectivity traced on [expr {[llength $signal_nets] + 2}] nets, $opens open"

# Check the wires against the block's obstructions and the keep-out
# Outside the keep-out a wire may only sit on the block pin of its own net, and inside it
# a shape on the supply layer must keep the spacing of that layer from every obstruction.
set crossings 0
set outside 0
set crowded 0
set below_m5 {M1 M2 M3 M4 V1 V2 V3 V4}
foreach net [concat $signal_nets VDD VSS] {
  set pins [pin_shapes $block $net]
  foreach shape $routed($net) {
    lassign $shape layer box
    foreach piece [subtract $box $keepout] {
      set landed 0
      foreach pin $pins {
        if {[lindex $pin 0] eq $layer && [inside $piece [lindex $pin 1]]} {
          set landed 1
        }
      }
      if {!$landed && $layer in $below_m5} {
        incr outside
        lappend failures "net $net has a $layer shape outside the keep-out at [um $piece]"
      }
    }
    foreach obstruction $block_obstructions {
      if {[lindex $obstruction 0] ne $layer || ![overlaps $box [lindex $obstruction 1]]} {
        continue
      }
      set part [common $box [lindex $obstruction 1]]
      set landed 0
      if {![overlaps $part $keepout]} {
        foreach pin $pins {
          if {[lindex $pin 0] eq $layer && [inside $part [lindex $pin 1]]} {
            set landed 1
          }
        }
      }
      if {!$landed} {
        incr crossings
        lappend failures "net $net crosses the block's $layer obstruction at [um $part]"
      }
    }
    if {$layer eq "M5"} {
      set tech_layer [$tech findLayer M5]
      foreach pin $pins {
        if {[lindex $pin 0] ne "M5" || ![inside $box [lindex $pin 1]]} {
          continue
        }
        lassign [lindex $pin 1] x0 y0 x1 y1
        set spacing [$tech_layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
        foreach obstruction $block_obstructions {
          if {[lindex $obstruction 0] eq "M5" && [overlaps [bloat $box $spacing] [lindex $obstruction 1]]} {
            incr crowded
            lappend failures "net $net lands on M5 at [um $box] within [expr {$spacing / 1000.0}] um of the block's M5 obstruction"
            break
          }
        }
      }
    }
  }
}
note "wire shapes crossing block obstructions: $crossings"
note "wire shapes below M5 outside the keep-out: $outside"
note "M5 landings within spacing of an obstruction: $crowded"

# Report
if {[llength $failures] > 0} {
  fail "[llength $failures] problems, the first: [lindex $failures 0]"
}
if {$shape_count == 0 || [llength $supply_vias] == 0} {
  fail "nothing was routed"
}
puts "ABSTRACT CHECK PASS"
