# Fill, write and extract

set flow_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(FLOW_BUILD)/final
file mkdir $folder

# Fill the rows
# Plain fillers only, because decap cells added after routing can break spacing to the wires.
# Each threshold voltage has its own fillers, which match the implant of their neighbours.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout and netlist
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_def $folder/nampa_pbc.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $folder/nampa_pbc.v
write_sdc $folder/nampa_pbc.sdc

# Extract parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/nampa_pbc.spef
read_spef $folder/nampa_pbc.spef

# Report timing on the extracted wires
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $folder/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $folder/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -format end > $folder/hold_slow.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded > $folder/setup_slow_path.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $folder/hold_fast_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt

# Count cells and area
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

# Write the summary
set summary [open $folder/nampa_pbc.summary w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps at FF" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -min -corner slow] [total_negative_slack -min -corner slow]]
puts $summary [format "cells %d, cell area %.1f um2, fillers %d" $cell_count $cell_area $filler_count]
close $summary
puts [exec cat $folder/nampa_pbc.summary]
