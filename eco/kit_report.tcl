# Kit update: report the finished layout

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(FLOW_BUILD)/report
file mkdir $folder

# Read a line of a step's summary that starts with a label
proc summary_line {step label} {
  set file $::env(FLOW_BUILD)/$step/nampa_pbc.summary
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[string match "$label*" $line]} {
      return $line
    }
  }
  error "$file has no line starting with '$label'"
}

# Check that no banned cell is left
set banned_left [banned_count]
if {$banned_left > 0} {
  error "$banned_left banned instances in the finished layout"
}

# Extract the routed wires with the kit update's rules
extract_parasitics -ext_model_file $kit_views/rcx_patterns.rules
write_spef $folder/nampa_pbc.spef
read_spef $folder/nampa_pbc.spef

# Report timing and limits
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/setup_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5 -endpoint_path_count 1 -format end > $folder/setup_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end > $folder/hold_fast.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $folder/setup_slow_path.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $folder/hold_fast_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
set slack {}
foreach corner {slow fast} {
  dict set slack setup $corner [worst_slack -max -corner $corner]
  dict set slack hold $corner [worst_slack -min -corner $corner]
  dict set slack setup_total $corner [total_negative_slack -max -corner $corner]
  dict set slack hold_total $corner [total_negative_slack -min -corner $corner]
}
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# Count cells and area as the flow does
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set cell_count 0
set cell_area 0.0
set filler_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {$name in $fillers} {
    incr filler_count
  } elseif {$name ne "TAPCELL_ASAP7_75t_L"} {
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

# Read the run time of each step from its log
set times {}
foreach {step log} {groups groups/groups.log read read/read.log replace replace/replace.log legalize legalize/legalize.log
                    repair repair/repair.log route route/route.log fix fix/fix.log final final/final.log
                    gds final/gds.log compare report/compare.log} {
  set file $::env(FLOW_BUILD)/$log
  set seconds ""
  if {[file exists $file]} {
    set handle [open $file]
    regexp -line {^== \S+ took (\d+) s} [read $handle] -> seconds
    close $handle
  }
  if {$seconds eq ""} {
    error "no run time in $file"
  }
  lappend times $step $seconds
}

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary "Kit update of the frozen layout, extracted with the updated rules"
puts $summary ""
puts $summary [format "%-26s %10s %10s" "" SS FF]
foreach {label key} {"setup WNS (ps)" setup "setup TNS (ps)" setup_total "hold WNS (ps)" hold "hold TNS (ps)" hold_total} {
  puts $summary [format "%-26s %10.1f %10.1f" $label [dict get $slack $key slow] [dict get $slack $key fast]]
}
puts $summary [format "limit violations: %d max slew, %d max capacitance, %d max fanout" {*}$limits]
puts $summary "banned instances left $banned_left"
puts $summary [format "cells %d, cell area %.1f um2, fillers %d" $cell_count $cell_area $filler_count]
puts $summary ""
puts $summary "Before the update: [summary_line read {frozen layout, extracted}]"
puts $summary "Replacement: [summary_line replace {cells swapped}]"
puts $summary "Legalization: [summary_line legalize {cells legalized}]"
puts $summary "Repair on estimates: [summary_line repair {cells added}]"
puts $summary "Routing: [summary_line route {nets touched}]"
puts $summary "Routing: [summary_line route {cells moved for relief}]"
puts $summary "Repair on extracted wires: [summary_line fix {cells added or resized}]"
puts $summary ""
set handle [open $::env(FLOW_BUILD)/report/compare.log]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(instances|nets):} $line]} {
    puts $summary "Against the frozen DEF: $line"
  }
}
close $handle
puts $summary ""
puts $summary [format "%-10s %8s" step "time (s)"]
foreach {step seconds} $times {
  puts $summary [format "%-10s %8d" $step $seconds]
}
close $summary
puts [exec cat $folder/nampa_pbc.summary]
