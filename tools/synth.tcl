# Nampa-PBC synthesis

# Read the options, given as pairs of words
array set option {-top nampa_pbc -lanes {} -vts LVT -avoid {} -include {} -threads 4 -stages {} -units 0}
array set option $argv
foreach required {-files -platform -sdc -out} {
  if {![info exists option($required)]} {
    error "synth.tcl needs $required"
  }
}
set out $option(-out)
file mkdir $out
puts "synthesis of $option(-top) into $out"

set_thread_count $option(-threads)

# Read the slow corner, flops and clock gates at LVT, macros last
set platform $option(-platform)
set libraries $platform/lib/NLDM
set liberty [list $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt $option(-vts) {
  lappend liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64}
foreach master $macro_masters {
  lappend liberty $libraries/$master.lib
}
read_liberty {*}$liberty

# List the libraries for the equivalence check
set listing [open $out/liberty.txt w]
puts $listing [join $liberty "\n"]
close $listing

# Bar the flops that the scan flow can't swap for SDFH cells
# DFFHQx4 has a true output and no scan twin, and the scan flow places the scan cells itself.
set_dont_use [concat {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*} $option(-avoid)]

# Read the technology, cell and macro views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_tags {LVT L RVT R SLVT SL}
foreach vt $option(-vts) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
flow_source $platform/setRC.tcl

# Read the design
set file_list [open $option(-files)]
set sources [lsearch -all -inline -not -exact [split [read $file_list] "\n"] {}]
close $file_list
set read_options {}
foreach folder $option(-include) {
  lappend read_options -include $folder
}
if {$option(-lanes) ne ""} {
  puts "NUM_LANES = $option(-lanes)"
  lappend read_options -parameter NUM_LANES=$option(-lanes)
}
read_rtl -top $option(-top) {*}$read_options {*}$sources

# Group the cells by unit for the counts. Logic is still optimised across the units.
if {$option(-units)} {
  set_keep_hierarchy -all -across
}

# Keep every register of the source under its own name and polarity, so that the
# sign-off register checks can pair the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $option(-sdc)

# Keep every instantiated clock gate, an always-open one too
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# The port budgets count from the mean clock arrival at the registers, so the
# estimate takes no clock tree between the clock ports and the registers.
set_layout_estimate -figures {latency 0}

# Synthesize at high effort, which also builds at medium effort and keeps the better
puts "synthesizing"
set build_options {-effort high}
if {$option(-stages) ne ""} {
  file delete -force $option(-stages)
  lappend build_options -stages $option(-stages)
}
synthesize {*}$build_options

# Write the netlist and the reports
puts "writing the netlist and the reports"
if {$option(-units)} {
  write_netlist -flat -paths $out/$option(-top).v
} else {
  write_netlist $out/$option(-top).v
}
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt

# Name the unit of a cell or pin: a generated instance with its block, else the top's instance
proc unit_of {name} {
  if {[regexp {^(gen_[^/.]+\.[^/.]+)[./]} $name -> unit] || [regexp {^(u_[^/.]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Find the worst endpoint of each unit
puts "timing every endpoint"
report_checks -path_count 1000000 -format end > $out/all_endpoints.txt
set worst [dict create]
set ends [open $out/all_endpoints.txt]
while {[gets $ends line] >= 0} {
  if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> endpoint slack start]} {
    continue
  }
  set unit [unit_of $endpoint]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list $slack $endpoint $start]
  }
}
close $ends
set report [open $out/slack_by_unit.txt w]
dict for {unit found} $worst {
  puts $report [format "%-28s %10s  %s  from %s" $unit {*}$found]
}
close $report
set redirect >
dict for {unit found} $worst {
  report_checks -to [get_pins [lindex $found 1]] $redirect $out/unit_paths.txt
  set redirect >>
}

# Count cells by kind, threshold voltage and unit, from the netlist as written
set counts [dict create]
set netlist [open $out/$option(-top).v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    continue
  }
  if {[lsearch -exact $macro_masters $master] >= 0} {
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set kind register
  } elseif {[regexp {^ICG} $master]} {
    set kind clock_gate
  } elseif {[regexp {^TIE} $master]} {
    set kind tie
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } elseif {[regexp {^(INV|CKINV)} $master]} {
    set kind inverter
  } elseif {[regexp {_ASAP7_75t_} $master]} {
    set kind logic
  } else {
    continue
  }
  dict incr counts "kind $kind"
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts "vt $vt"
  }
  if {[regexp {xp33_ASAP7|^AOI333|^OAI333} $master]} {
    dict incr counts "kit_update banned"
  }
  dict incr counts "unit [unit_of $name]"
}
close $netlist
set report [open $out/counts.txt w]
foreach key [lsort [dict keys $counts]] {
  set line [format "%-12s %-32s %8d" {*}$key [dict get $counts $key]]
  puts $report $line
  puts $line
}
close $report

report_results
puts "wrote $out/$option(-top).v"
