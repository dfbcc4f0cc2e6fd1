# Hand-off constraints check

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "$mode $corner"

# Stop on any file that is missing
set inputs [concat $::env(CHECK_LIBERTY) [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_REPORT)]]
if {[llength $::env(CHECK_LIBERTY)] == 0} {
  puts "HANDOFF SDC FAIL $label: no Liberty file"
  exit 1
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "HANDOFF SDC FAIL $label: $file is missing"
    exit 1
  }
}

# Read sign-off's figures of this mode and corner
# The report gives them in ns.
set handle [open $::env(CHECK_REPORT)]
set report [read $handle]
close $handle
set expected {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner}_ns
  set pattern "\"$key\"\\s*:\\s*\\x7b\\s*\"value\"\\s*:\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)"
  if {![regexp $pattern $report -> value]} {
    puts "HANDOFF SDC FAIL $label: $::env(CHECK_REPORT) has no figure $key"
    exit 1
  }
  dict set expected $side [expr {1000.0 * $value}]
}

# Load the block as the top level would
puts "reading the block at $corner"
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design nampa_pbc
read_spef $::env(CHECK_SPEF)
puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Compare the worst slacks, in ps
set limit $::env(CHECK_LIMIT_PS)
set failed 0
foreach side {setup hold} delay {max min} {
  set slack [worst_slack -$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "HANDOFF SDC FAIL $label $side: no timed path"
    set failed 1
    continue
  }
  set gap [expr {$slack - [dict get $expected $side]}]
  set verdict [expr {abs($gap) <= $limit ? "PASS" : "FAIL"}]
  puts [format "HANDOFF SDC %s %s %s: %.3f ps, sign-off %.3f ps, difference %.3f ps" \
    $verdict $label $side $slack [dict get $expected $side] $gap]
  if {$verdict ne "PASS"} {
    set failed 1
  }
}
exit $failed
