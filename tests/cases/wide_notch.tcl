# Placed design with one M3 piece of the keep-out's south edge removed

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Remove the strip piece between the first two stubs, which widens their notches into one gap
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M3" && [$box getDY] < 100 && [$box getDX] < 1000 && !$removed} {
    puts "removed M3 obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    odb::dbObstruction_destroy $obstruction
    set removed 1
  }
}

write_db $::env(CHECK_DB)
