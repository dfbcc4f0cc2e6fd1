# Clock tree

set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(FLOW_BUILD)/cts
file mkdir $folder
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Arrival of a clock pin's rising edge, midway between early and late, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Latest and earliest arrival over a list of pins
proc latest_arrival {pins corner} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [clock_arrival $pin $corner])}]
  }
  return $latest
}

proc earliest_arrival {pins corner} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [clock_arrival $pin $corner])}]
  }
  return $earliest
}

# Centre of a list of pins, in microns
proc pin_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $pins]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

# Find the macros and their clock pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set macro_clock_pins [get_pins -of_objects $macros -filter "is_clock==1"]
set macro_data_pins [get_pins -of_objects $macros -filter "direction==input && is_clock==0"]
puts "macros: [llength $macros], clock pins [llength $macro_clock_pins], data inputs [llength $macro_data_pins]"

# Take the macro clock pins off the clock
# The tree builder would put them on a tree of their own, balanced with the registers, so they are hung on a separate branch once the register tree stands.
set core_clock_net [[$block findBTerm core_clk] getNet]
foreach pin $macro_clock_pins {
  [sta::sta_to_db_pin $pin] disconnect
}

# Build the register trees
# Clock wires are priced on M5, the layer that the trunks use.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable

# Give a clock without a tree its own buffer
# The tree builder may leave a clock of ten registers or fewer on its port net.
foreach port {core_clk hclk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] == 0 && [[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "$port: $direct registers on the port net, buffered"
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name ${port}_root -net_name ${port}_root
  }
}
estimate_parasitics -placement

# Pair the macro clock pins
# Each clock pin loads 25 fF, so every leaf buffer drives one macro or the facing pair across a channel.
set leaves {}
foreach pin $macro_clock_pins {
  lassign [pin_centre [list $pin]] x y
  set joined 0
  dict for {leaf pins} $leaves {
    lassign [pin_centre [lrange $pins 0 0]] leaf_x leaf_y
    if {[llength $pins] < 2 && abs($x - $leaf_x) + abs($y - $leaf_y) < 20.0} {
      dict lappend leaves $leaf $pin
      set joined 1
      break
    }
  }
  if {!$joined} {
    dict set leaves [dict size $leaves] [list $pin]
  }
}

# Group the leaves by region
# The vertex and FIFO rows and the triangle frames each get a driver, and the keep RAM hangs on the branch centre.
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set regions [dict create north {} south {} triangle {} keep {}]
dict for {leaf pins} $leaves {
  set master [get_property [get_property [lindex $pins 0] instance] ref_name]
  set y [lindex [pin_centre $pins] 1]
  switch -- $master {
    fakeram7_64x256 {
      set region [expr {$y > $height / 2.0 ? "north" : "south"}]
    }
    fakeram7_128x64 {
      set region triangle
    }
    default {
      set region keep
    }
  }
  dict lappend regions $region $leaf
}
dict for {region members} $regions {
  puts "macro region $region: [llength $members] leaves"
}

# Hang the macro clock pins on their own branch
# The branch leaves the clock port ahead of the register tree.
# Its root at the port feeds the south driver and a centre buffer by the keep RAM, which feeds the north and triangle drivers and the keep RAM's leaf.
foreach pin $macro_clock_pins {
  [sta::sta_to_db_pin $pin] connect $core_clock_net
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set root [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $macro_clock_pins \
  -location [list $port_x 2.0] -buffer_name sram_clock_root -net_name sram_clock]]
set leaf_inputs {}
set leaf_places {}
dict for {leaf pins} $leaves {
  set place [pin_centre $pins]
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location $place \
    -buffer_name sram_clock_leaf -net_name sram_clock_leaf]]
  dict set leaf_inputs $leaf [get_pins $buffer/A]
  dict set leaf_places $leaf $place
}
set drivers {}
foreach region {north south triangle} {
  set inputs {}
  set x 0.0
  set y 0.0
  foreach leaf [dict get $regions $region] {
    lappend inputs [dict get $leaf_inputs $leaf]
    set x [expr {$x + [lindex [dict get $leaf_places $leaf] 0]}]
    set y [expr {$y + [lindex [dict get $leaf_places $leaf] 1]}]
  }
  set count [llength $inputs]
  set buffer [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $inputs \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name sram_clock_$region -net_name sram_clock_$region]]
  dict set drivers $region [get_pins $buffer/A]
}
set keep_input [dict get $leaf_inputs [lindex [dict get $regions keep] 0]]
set keep_place [dict get $leaf_places [lindex [dict get $regions keep] 0]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [list [dict get $drivers north] [dict get $drivers triangle] $keep_input] \
  -location $keep_place -buffer_name sram_clock_centre -net_name sram_clock_centre
detailed_placement
estimate_parasitics -placement

# Even out the branch
# A region that the branch reaches early would lose setup on its long write paths for nothing, so it gets delay buffers ahead of its driver until it arrives within one buffer of the latest region.
set ::clock_tree_built 1
dict set drivers keep $keep_input
for {set round 0} {$round < 8} {incr round} {
  set arrivals {}
  dict for {region members} $regions {
    set pins {}
    foreach leaf $members {
      lappend pins {*}[dict get $leaves $leaf]
    }
    dict set arrivals $region [latest_arrival $pins slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set evened 1
  dict for {region arrival} $arrivals {
    if {$latest - $arrival > 20.0} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [dict get $drivers $region] \
        -buffer_name sram_clock_${region}_delay -net_name sram_clock_${region}_delay]
      dict set drivers $region [get_pins [get_full_name $buffer]/A]
      puts [format "macro region %s arrives %.1f ps before the latest at SS, so it gets a delay buffer" $region [expr {$latest - $arrival}]]
      set evened 0
    }
  }
  if {$evened} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Size the macro clock offset
# The macros are clocked early so that their inputs, about 55 ps of hold each, need no hold cells.
# The branch alone reaches the far macros about as late as the register tree reaches the registers, so the offset is made by delay buffers between the port and the register tree's root.
# It is sized at the fast corner, where clock buffers are fastest, with 5 ps over the 50 ps needed there for the routed wires.
# Every buffer also widens the derate gap on port paths, which get no credit for a common clock path, so no more are added than needed.
set offset_target 55.0
set register_roots {}
foreach iterm [$core_clock_net getITerms] {
  if {[[$iterm getInst] getName] ne $root} {
    lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set delay_cells {}
for {set round 0} {$round < 20} {incr round} {
  set offset_fast [expr {[mean_clock_arrival core_clk fast] - [latest_arrival $macro_clock_pins fast]}]
  set offset_slow [expr {[mean_clock_arrival core_clk slow] - [latest_arrival $macro_clock_pins slow]}]
  puts [format "macro clock offset with %d delay buffers: %.1f ps at SS, %.1f ps at FF" [llength $delay_cells] $offset_slow $offset_fast]
  if {$offset_fast >= $offset_target} {
    break
  }
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_roots -location [list $port_x 4.0] \
    -buffer_name core_clock_delay -net_name core_clock_delay]
  set register_roots [get_pins [get_full_name $buffer]/A]
  lappend delay_cells [get_full_name $buffer]
  detailed_placement
  estimate_parasitics -placement
}
if {$offset_fast < $offset_target} {
  puts [format "WARNING: macro clock offset %.1f ps at FF is short of %.0f ps" $offset_fast $offset_target]
}
set_dont_touch [get_cells sram_clock_*]
set_dont_touch [get_cells core_clock_delay*]

# Read the constraints again
# Port budgets now count from the registers' mean clock arrival.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow > $folder/latency_slow.rpt
report_clock_latency -corner fast > $folder/latency_fast.rpt
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
puts [format "after the tree: setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# Count macro inputs that miss hold
proc macro_hold_misses {pins} {
  set misses 0
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0.0} {
      incr misses
    }
  }
  return [list $misses $worst]
}
lassign [macro_hold_misses $macro_data_pins] macro_misses_before macro_hold_before

# Repair setup, then hold, at both corners
# Hold gets no margin here, because padding near misses put hold cells on the port paths that setup needs, and global routing repairs hold again on better wires.
repair_timing -setup -setup_margin 10
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    dict set hold_cells [$inst getName] 1
  }
}

# Count hold cells in front of some pins
# A cell counts if a chain of new cells leads from it to one of the pins.
proc hold_cells_before {iterms hold_cells} {
  set found {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![dict exists $hold_cells [$driver getName]]} {
        break
      }
      dict set found [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  return $found
}
set macro_iterms {}
foreach pin $macro_data_pins {
  lappend macro_iterms [sta::sta_to_db_pin $pin]
}
set macro_hold_cells [hold_cells_before $macro_iterms $hold_cells]
set scan_iterms {}
foreach inst [scan_flops] {
  lappend scan_iterms [$inst findITerm SI]
}
set scan_hold_cells [hold_cells_before $scan_iterms $hold_cells]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Measure the tree
set latency {}
foreach corner {slow fast} {
  dict set latency $corner [mean_clock_arrival core_clk $corner]
  dict set offset $corner [expr {[dict get $latency $corner] - [latest_arrival $macro_clock_pins $corner]}]
  dict set largest_offset $corner [expr {[dict get $latency $corner] - [earliest_arrival $macro_clock_pins $corner]}]
}

# Measure skew at the port registers
# The scan ports are left out, because scan_en reaches every register.
set data_inputs {}
foreach port [get_ports [all_inputs -no_clocks]] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports [all_outputs]] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_property [get_property $path_end endpoint] instance]] 1
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_property [get_property $path_end startpoint] instance]] 1
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock==1"]
  if {[llength $clock_pin] == 1 && ![[[sta::sta_to_db_inst [get_cells $name]] getMaster] isBlock]} {
    lappend port_clock_pins $clock_pin
  }
}
puts "port registers: [llength $port_clock_pins]"
set port_skew {}
foreach corner {slow fast} {
  set means [dict create core_clk [mean_clock_arrival core_clk $corner] hclk [mean_clock_arrival hclk $corner]]
  set worst 0.0
  foreach pin $port_clock_pins {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set worst [expr {max($worst, abs([clock_arrival $pin $corner] - [dict get $means $clock]))}]
  }
  dict set port_skew $corner $worst
}

# Report
lassign [macro_hold_misses $macro_data_pins] macro_misses_after macro_hold_after
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $folder/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $folder/hold_fast.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $folder/setup_slow_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
report_cts -out_file $folder/cts.rpt
set summary [open $folder/nampa_pbc.summary w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps at FF" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary [format "setup WNS %.1f ps at SS before repair, hold WNS %.1f ps at FF before repair" $setup_before $hold_before]
foreach corner {slow fast} {
  puts $summary [format "core_clk mean insertion delay %.1f ps at %s" [dict get $latency $corner] $corner]
  puts $summary [format "macro clock offset %.1f to %.1f ps at %s (latest and earliest macro against the register mean)" \
    [dict get $offset $corner] [dict get $largest_offset $corner] $corner]
  puts $summary [format "port register skew %.1f ps at %s (largest distance from the mean)" [dict get $port_skew $corner] $corner]
}
puts $summary [format "hclk mean insertion delay %.1f ps at slow" [mean_clock_arrival hclk slow]]
puts $summary "delay buffers ahead of the register tree [llength $delay_cells]"
puts $summary [format "macro inputs missing hold before repair %d of %d (worst %.1f ps), after %d (worst %.1f ps)" \
  $macro_misses_before [llength $macro_data_pins] $macro_hold_before $macro_misses_after $macro_hold_after]
puts $summary [format "hold cells %d, of which on macro inputs %d and on scan inputs %d" [dict size $hold_cells] [dict size $macro_hold_cells] [dict size $scan_hold_cells]]
close $summary
puts [exec cat $folder/nampa_pbc.summary]

save_stage cts
