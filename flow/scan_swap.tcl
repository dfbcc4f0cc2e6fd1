# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Refuse registers without a scan twin
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    continue
  }
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_} $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  lappend plain_flops $inst
}
puts "scan swap: [llength $plain_flops] flops"

# Swap each flop for its twin
# The masters differ in pins, so each flop is made again under its own name.
foreach inst $plain_flops {
  set name [$inst getName]
  regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin_name
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
}

# Join new supply pins
global_connect

# Report flops by clock
set domains {}
foreach inst [scan_flops] {
  dict incr domains [clock_port [$inst findITerm CLK]]
}
dict for {clock count} $domains {
  puts "scan flops on $clock: $count"
}
if {[dict exists $domains ""]} {
  error "[dict get $domains {}] scan flops have no clock port"
}

save_stage scan
