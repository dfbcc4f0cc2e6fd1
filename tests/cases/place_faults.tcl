# Placed design with one fault

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(CHECK_SOURCE)
set_wire_values
set block [ord::get_db_block]
set fault $::env(CHECK_FAULT)
file mkdir $::env(FLOW_BUILD)/place
puts "fault: $fault"

# Add a constraint that names a missing flop
if {$fault eq "sdc"} {
  set constraints $::env(FLOW_BUILD)/unmatched.sdc
  file copy -force $::env(FLOW_SDC) $constraints
  set handle [open $constraints a]
  puts $handle "set_false_path -hold -to \[get_pins u_missing_register/D\]"
  close $handle
  read_constraints $constraints
  puts "the constraints were read"
  exit 0
}

# Add an output port without an output delay
if {$fault eq "endpoint"} {
  set net [[[$block findInst {u_cdc.st_frames[0]$_SDFF_PP0_}] findITerm QN] getNet]
  set port [odb::dbBTerm_create $net extra_status_out]
  $port setIoType OUTPUT
}
read_constraints $::env(FLOW_SDC)

# Put one vertex frame on top of its neighbour
if {$fault eq "macro"} {
  set neighbour [$block findInst {gen_frame[0].u_vertex_ram.u_macro}]
  set inst [$block findInst {gen_frame[1].u_vertex_ram.u_macro}]
  $inst setPlacementStatus PLACED
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus FIRM
}

# Take one cell off its ground net
if {$fault eq "supply"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm VSS] disconnect
      puts "disconnected [$inst getName]/VSS"
      break
    }
  }
}

source $::env(FLOW_DIR)/place_checks.tcl
