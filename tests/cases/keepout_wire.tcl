# Routed design with one signal wire drawn on M2 across the keep-out

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the keep-out as the check does: the hard placement blockage
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "no hard placement blockage to draw into"
}

# Draw a horizontal M2 wire through its middle on a net of its own
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set x0 [expr {[$keepout xMin] + ([$keepout xMax] - [$keepout xMin]) / 4}]
set x1 [expr {[$keepout xMax] - ([$keepout xMax] - [$keepout xMin]) / 4}]
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder end
puts "drew [$net getName] on M2 from $x0 to $x1 at $y"

write_db $::env(CHECK_DB)
