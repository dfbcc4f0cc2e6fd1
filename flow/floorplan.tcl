# Floorplan

source $::env(FLOW_DIR)/setup.tcl
read_views
set_wire_values
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros
# The netlist keeps hierarchy in escaped names, so matching drops the escapes first.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] instances"
  }
  return [lindex $found 0]
}

# Put a macro's pin edge on track
# The pin edge goes on an M5 track, so that a via lands on the outer end of an M4 pin, clear of the macro's own M4 rails 24 nm behind the pins.
# The pins also lie wholly in the gcell outside the macro (the router's gcells are 0.57 um square from the die origin).
proc on_track {inst x orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set pin_width 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_width [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getDX]
      break
    }
  }
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  set gcell [expr {round(0.57 * $dbu)}]
  if {$orientation eq "MY"} {
    set edge [expr {round($x * $dbu) + [$master getWidth]}]
    set line [expr {round(double($edge - $pin_width / 2) / $gcell) * $gcell}]
    set track [expr {int(ceil(double($line + $pin_width - $offset) / $pitch)) * $pitch + $offset}]
    set origin [expr {$track - [$master getWidth]}]
  } else {
    set edge [expr {round($x * $dbu)}]
    set line [expr {round(double($edge + $pin_width / 2) / $gcell) * $gcell}]
    set track [expr {int(floor(double($line - $pin_width - $offset) / $pitch)) * $pitch + $offset}]
    set origin $track
  }
  return [expr {double($origin) / $dbu}]
}

# Take the frozen outline
source $::env(FLOW_DIR)/outline.tcl
set width [lindex $die_area 2]
set height [lindex $die_area 3]
set keepout_share 0.06
set vertex_width 33.25
puts "outline: $width x $height um"

# Make the die and rows
# The rows stop one row short of the north and south edges.
# A rail on the die edge would put half of its width and its vias outside the die.
set row_height 0.27
set site_width 0.054
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Size the keep-out
# Its edges snap outward to sites and rows.
set keepout_side [expr {sqrt($keepout_share * $width * $height)}]
set keepout_x0 [expr {floor(($width / 3.0 - $keepout_side / 2.0) / $site_width) * $site_width}]
set keepout_x1 [expr {ceil(($width / 3.0 + $keepout_side / 2.0) / $site_width) * $site_width}]
set keepout_y0 [expr {floor(($height / 2.0 - $keepout_side / 2.0) / $row_height) * $row_height}]
set keepout_y1 [expr {ceil(($height / 2.0 + $keepout_side / 2.0) / $row_height) * $row_height}]
puts [format "keep-out: %.3f %.3f %.3f %.3f um" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

proc put_macro {pattern master x y orientation} {
  set inst [find_macro $pattern]
  if {[[$inst getMaster] getName] ne $master} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
  }
  set x [on_track $inst $x $orientation]

  # Place in the database, which allows a macro past the core's north and south edges
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-18s %8.3f %8.3f %s" [$inst getName] $master $x $y $orientation]
}

proc on_pin_track {y} {
  return [expr {round($y / 0.048) * 0.048}]
}

# Place the vertex and FIFO rows
# Each row runs west from the east edge: O, channel, V3, channel, V2, gap, V1, channel, V0.
# Pins face each other across the channels, and core_clk comes in through the gap.
# The channels are 20 um wide, because at 15 um their mouths overflowed by one or two tracks in global routing.
set vertex_height 46.8
set channel 20.0
set gap 10.0
set fifo_x [expr {$width - $vertex_width}]
set pair_x3 [expr {$fifo_x - $channel - $vertex_width}]
set pair_x2 [expr {$pair_x3 - $channel - $vertex_width}]
set pair_x1 [expr {$pair_x2 - $gap - $vertex_width}]
set pair_x0 [expr {$pair_x1 - $channel - $vertex_width}]
set north_y [expr {$height - $vertex_height}]
set vertex_ram {gen_frame\[%d\]\.u_vertex_ram\.u_macro}
set fifo_ram {gen_fifo_bank\[%d\]\.u_fifo_ram\.u_macro}
foreach {row y first fifo} [list north $north_y 0 0 south 0.0 4 1] {
  put_macro [format $vertex_ram [expr {$first + 0}]] fakeram7_64x256 $pair_x0 $y MY
  put_macro [format $vertex_ram [expr {$first + 1}]] fakeram7_64x256 $pair_x1 $y R0
  put_macro [format $vertex_ram [expr {$first + 2}]] fakeram7_64x256 $pair_x2 $y MY
  put_macro [format $vertex_ram [expr {$first + 3}]] fakeram7_64x256 $pair_x3 $y R0
  put_macro [format $fifo_ram $fifo] fakeram7_64x256 $fifo_x $y R0
}

# Place the triangle frames west of the keep-out
# Two columns of four face each other across a 10 um channel that holds the broadcast reads.
# Frames in a column stand 0.48 um apart, because the lowest pin lies 48 nm above a frame's edge and the router can't reach it next to an abutting frame.
set triangle_width 16.72
set triangle_height 21.6
set triangle_step [expr {$triangle_height + 0.48}]
set triangle_channel 10.0
set keepout_margin 2.0
set right_x [expr {$keepout_x0 - $keepout_margin - $triangle_width}]
set left_x [expr {$right_x - $triangle_channel - $triangle_width}]
set block_height [expr {3.0 * $triangle_step + $triangle_height}]
set block_y [on_pin_track [expr {($height - $block_height) / 2.0}]]

# Stop if the frames do not fit between the rows
# A smaller netlist shrinks the outline, and then the rows must be rearranged rather than overlapped.
if {$left_x < 0.0 || $block_y < $vertex_height + 1.0 || $block_y + $block_height > $north_y - 1.0} {
  error [format "triangle frames at x %.2f, y %.2f to %.2f do not fit west of the keep-out between the rows" \
    $left_x $block_y [expr {$block_y + $block_height}]]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set y [expr {$block_y + (3 - $pair) * $triangle_step}]
  put_macro [format {gen_frame\[%d\]\.u_triangle_ram\.u_macro} [expr {2 * $pair}]] fakeram7_128x64 $left_x $y MY
  put_macro [format {gen_frame\[%d\]\.u_triangle_ram\.u_macro} [expr {2 * $pair + 1}]] fakeram7_128x64 $right_x $y R0
}

# Place the keep RAM east of the keep-out, pins east
set keep_height 33.6
set keep_y [on_pin_track [expr {$height / 2.0 - $keep_height / 2.0}]]
put_macro {u_keep_ram\.u_macro} fakeregfile_128x64 [expr {$keepout_x1 + $keepout_margin}] $keep_y MY

# Block the keep-out
# Rows are removed outright, so no rail, tap or filler can land there.
# One more row goes above and below, because a row's rail straddles its edge.
# M3 is blocked with the monitor's pins, further down.
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer {M1 M2 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}
set cut_x0 [expr {round($keepout_x0 * $dbu)}]
set cut_x1 [expr {round($keepout_x1 * $dbu)}]
set cut_y0 [expr {round(($keepout_y0 - $row_height) * $dbu)}]
set cut_y1 [expr {round(($keepout_y1 + $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_y1 || [$box yMax] <= $cut_y0} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_y [$box yMin]
  set west_sites [expr {($cut_x0 - $row_x0) / $step}]
  set east_x [expr {$row_x0 + (($cut_x1 - $row_x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_x) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
}

# Cut rows at macros and add taps
# Rows keep 1.5 um from a macro's side, so that no cell competes with the macro pins' wires for the first gcells beside them.
# With 0.5 um, one gcell beside the south row's pins stayed a track over in global routing.
# Pieces under 2 um, as between the triangle frames and the keep-out, are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.5 -halo_width_y 1.0 -row_min_width 2.0

# Set routing layers
# Signals stay on M2 to M7, and M8 and M9 are left to the power grid.
set_routing_layers -signal M2-M7

# Place the frozen pins
# Every pin of release 1.1 goes back exactly where its layout put it, from a table of that layout.
# The pin placer's choice follows the netlist's names, and the renumbered netlist of the monitor's release moved 717 of the 730 pins.
# The table holds what it made of the rules: the streams on M4 in the middle band of the west edge, pb_* likewise east,
# core_clk at the south gap and the bus, reset and scan pins along the west column's south edge, both on M7.
set table [open $::env(FLOW_DIR)/pins_release11.tsv]
set frozen_pins 0
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x0 y0 x1 y1 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pin $name is not a port of the netlist"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus [string map {PLACED PLACED FIXED FIRM} $status]
  incr frozen_pins
}
close $table
puts "frozen pins: $frozen_pins"

# Check the clock pin against the south gap
set clock_x [expr {round(($pair_x1 + $vertex_width + $gap / 2.0) * $dbu)}]
set clock_box [[$block findBTerm core_clk] getBBox]
if {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $clock_x) > round(0.064 * $dbu)} {
  error "core_clk stands at x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}], not in the south gap at $clock_x"
}

# Place the monitor's fabric pins at the south edge
# They take the east end of the stretch that the bus pins leave free, 0.64 um west of core_rst_n and nearest the keep-out, four M7 tracks apart.
set monitor_south_x 57.104
set monitor_south_pitch 0.256
set monitor_south [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat "mon_ctrl_in\[$bit\]"}] \
  [lmap bit {0 1 2 3 4 5 6 7} {string cat "mon_status_out\[$bit\]"}]]
foreach name $monitor_south {
  place_pin -pin_name $name -layer M7 -location [list $monitor_south_x 0] -force_to_die_boundary
  set monitor_south_x [expr {$monitor_south_x + $monitor_south_pitch}]
}

# Place the monitor's own pins on the keep-out's south edge
# Each is an M3 stub on a track below the keep-out, over the row that was removed there, ending on the keep-out's edge so that the monitor's M3 wires meet it end on.
# They start 1.9 um in from the keep-out's west edge, above the south vertex row and clear of its first channel, 16 tracks apart.
set monitor_inner [concat [lmap bit {0 1 2 3 4 5 6 7} {string cat "mon_ctrl_out\[$bit\]"}] \
  [lmap bit {0 1 2 3 4 5 6 7} {string cat "mon_status_in\[$bit\]"}]]
set m3 [[$db getTech] findLayer M3]
set m3_pitch [expr {round(0.036 * $dbu)}]
set m3_offset [expr {round(0.009 * $dbu)}]
set half_width [expr {round(0.009 * $dbu)}]
set stub [expr {round($row_height * $dbu)}]
set inner_x [expr {int(ceil(double(round(($keepout_x0 + 1.9) * $dbu) - $m3_offset) / $m3_pitch)) * $m3_pitch + $m3_offset}]
set inner_top [expr {round($keepout_y0 * $dbu)}]
set notch_side [expr {round(0.036 * $dbu)}]
set notch_depth [expr {round(0.036 * $dbu)}]
set notches {}
foreach name $monitor_inner {
  set bterm [$block findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m3 [expr {$inner_x - $half_width}] [expr {$inner_top - $stub}] [expr {$inner_x + $half_width}] $inner_top
  $pin setPlacementStatus FIRM
  puts [format "monitor pin %-18s M3 x %.3f y %.3f to %.3f" $name [expr {double($inner_x) / $dbu}] \
    [expr {double($inner_top - $stub) / $dbu}] [expr {double($inner_top) / $dbu}]]
  lappend notches [expr {$inner_x - $half_width - $notch_side}] [expr {$inner_x + $half_width + $notch_side}]
  set inner_x [expr {$inner_x + 16 * $m3_pitch}]
}

# Block M3 over the keep-out, with a notch above each stub
# The router draws its wire to the end of a stub, and where that end touched the obstruction it marked a short on every stub.
# Each notch is one M3 pitch deep and a pitch wider than the stub on each side, which clears the line-end keep-out (31 nm ahead,
# 12.5 nm aside) and the 20 nm corner spacing of M3. A wire of its own would end too close to the obstruction above it.
set m3_x0 [expr {round($keepout_x0 * $dbu)}]
set m3_x1 [expr {round($keepout_x1 * $dbu)}]
set m3_y1 [expr {round($keepout_y1 * $dbu)}]
odb::dbObstruction_create $block $m3 $m3_x0 [expr {$inner_top + $notch_depth}] $m3_x1 $m3_y1
set piece_x0 $m3_x0
foreach {notch_x0 notch_x1} $notches {
  odb::dbObstruction_create $block $m3 $piece_x0 $inner_top $notch_x0 [expr {$inner_top + $notch_depth}]
  set piece_x0 $notch_x1
}
odb::dbObstruction_create $block $m3 $piece_x0 $inner_top $m3_x1 [expr {$inner_top + $notch_depth}]

# Stop on a port without a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage floorplan
