# Placement

source $::env(FLOW_DIR)/setup.tcl
load_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally
global_placement -timing_driven -density 0.60

# Stitch the chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer the monitor's feedthroughs at both ends
# The port buffering leaves an input alone when its only load is a buffer, which left each feedthrough pin driving up to 95 um of route.
# Every monitor pin gets a buffer of its own placed beside it, which repair may not remove or resize.
set lib_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set monitor_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match mon_* $port]} {
    continue
  }
  set base [string map {[ _ ] {}} $port]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block ${base}_buffered]
  set buffer [odb::dbInst_create $block $lib_buffer ${base}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Place it 1 um from its pin, inside the rows
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$lib_buffer getWidth] / 2}]
  if {[$box yMin] == 0} {
    set y [expr {round(1.0 * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round(1.0 * $dbu) - [$lib_buffer getHeight]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr monitor_buffers
}
global_connect
puts "monitor buffers: $monitor_buffers"
if {$monitor_buffers != 32} {
  error "$monitor_buffers monitor buffers, 32 expected"
}

# Buffer the ports
# Each switching port gets a buffer of its own, which also isolates the scan outputs from the chains.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, load and fanout
# This also builds the scan enable tree.
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report constraint coverage
check_setup -verbose

# Report timing at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end

# Report the worst setup slack by unit
set unit_slack {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin_name [get_full_name [$path_end pin]]
  if {![regexp {^((?:gen_\w+\[\d+\]\.)?u_\w+)} $pin_name unit]} {
    set unit ports
  }
  regsub {^gen_(frame|fifo_bank)\[\d+\]\.} $unit {} unit
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
    dict set unit_slack $unit $slack
  }
}

# Count cells and area
# Utilization counts cells and macros over the core less the keep-out, taps left out.
set cell_count 0
set tap_count 0
set fast_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr fast_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
}

# Write the summary
set summary [open $::env(FLOW_BUILD)/place/nampa_pbc.summary w]
puts $summary [format "setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "cells %d (taps %d more)" $cell_count $tap_count]
puts $summary [format "SLVT cells %d (%.1f %%)" $fast_count [expr {100.0 * $fast_count / $cell_count}]]
puts $summary [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $summary [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
foreach {unit slack} [lsort -real -stride 2 -index 1 $unit_slack] {
  puts $summary [format "worst setup slack %-22s %8.1f ps" $unit $slack]
}
close $summary
puts [exec cat $::env(FLOW_BUILD)/place/nampa_pbc.summary]

# Stop on constraint, macro or supply faults
source $::env(FLOW_DIR)/place_checks.tcl

save_stage place
write_def $::env(FLOW_BUILD)/place/nampa_pbc.def
write_verilog $::env(FLOW_BUILD)/place/nampa_pbc.v
