# Scan stitch by location

set block [ord::get_db_block]

# Split flops by clock
set core_flops {}
set bus_flops {}
foreach inst [scan_flops] {
  switch -- [clock_port [$inst findITerm CLK]] {
    core_clk {
      lappend core_flops $inst
    }
    hclk {
      lappend bus_flops $inst
    }
    default {
      error "[$inst getName] has no clock port"
    }
  }
}

# Find a flop's clock gate
# The walk goes back through buffers and inverters to the first gate, or to the port for an ungated flop.
proc clock_gate_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order flops along a serpentine
# Columns 10 um wide are walked up and down in turn.
proc serpentine {insts} {
  set column_width [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $column_width)}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $height $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Order flops by clock gate, then by place
# Consecutive flops behind one gate end up on nearby leaves of one subtree, so the short scan path between them sees little skew and needs no hold cell.
# Each gate's flops follow a serpentine, and the next gate is the one whose first flop lies nearest the last flop so far.
proc gate_order {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_gate_group $inst] $inst
  }
  set runs {}
  dict for {gate members} $groups {
    dict set runs $gate [serpentine $members]
  }
  set ordered {}
  set last_x 0
  set last_y 0
  while {[dict size $runs] > 0} {
    set nearest ""
    set best 1e18
    dict for {gate run} $runs {
      lassign [[lindex $run 0] getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $gate
      }
    }
    set run [dict get $runs $nearest]
    lappend ordered {*}$run
    lassign [[lindex $run end] getLocation] last_x last_y
    dict unset runs $nearest
  }
  puts "scan order: [llength $insts] flops behind [dict size $groups] clock gates or ports"
  return $ordered
}

# Cut the core order into balanced chains
set core_chains 15
set ordered [gate_order $core_flops]
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [list core_clk [lrange $ordered $first $last]]
}
lappend chains [list hclk [gate_order $bus_flops]]

# Report whether a net drives anything
proc net_used {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Stitch each chain
# A chain that would end on a first stage ends instead on the last flop before it, moved to the tail.
set chain 0
set released {}
foreach entry $chains {
  lassign $entry clock flops
  set tail [expr {[llength $flops] - 1}]
  while {$tail >= 0 && [first_stage [lindex $flops $tail] $clock]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "chain $chain holds only first stages"
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set head [$block findBTerm "scan_in\[$chain\]"]
  set previous [$head getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $head connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL"} {
    lappend released [$old_net getName]
  }
  puts "chain $chain: $clock, [llength $flops] flops"
  incr chain
}

# Remove the logic that tied the scan outputs low
# Drivers of the released nets go back through their inputs while nothing else uses them.
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [net_used $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    set released [concat $released $inputs]
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
