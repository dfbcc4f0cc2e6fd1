# Time the routed layout at one corner and mode

set platform $::env(PLATFORM_DIR)
set corner $::env(IMPACT_CORNER)
set mode $::env(IMPACT_MODE)
set reports $::env(IMPACT_REPORTS)
set_thread_count $::env(IMPACT_THREADS)
file mkdir $reports

# Read the corner's libraries, RVT first as sign-off does
# The sequential files come from a run-time copy whose clock-gate arcs have no when condition, because
# OpenSTA passes no rising edge through a gate whose enable is held at 1, which leaves its registers untimed in shift.
suppress_message STA 1212
set libraries $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(IMPACT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
foreach master $macro_masters {
  read_liberty $libraries/$master.lib
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(IMPACT_DEF)
read_spef $::env(IMPACT_SPEF)

# Read the mode's constraints on the built tree
# The constraints place their port budgets from the registers' clock arrivals, which need the wires read first.
set ::clock_tree_built 1
source $::env(IMPACT_ROOT)/constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the wires again
# A net whose delay the constraints already asked for keeps its reduced model until the parasitics are read anew.
read_spef $::env(IMPACT_SPEF)

# Report the slack
set summary [open $reports/summary.txt w]
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set line [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $mode $corner $label $worst $total $failing]
  puts $line
  puts $summary $line
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $reports/${label}_ends.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $reports/${label}_path.rpt
}
close $summary
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# Report the slew and capacitance limits
# The fanout count is left out, because counting it crashed this OpenROAD (signal 11) on this layout.
set electrical [open $reports/electrical.txt w]
puts $electrical [format "%s %s limits: %d max slew, %d max capacitance violations" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $electrical
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
