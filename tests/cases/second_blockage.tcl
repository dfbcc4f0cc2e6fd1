# Floorplan with a second hard placement blockage

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Block a square west of the keep-out's south-west corner
set dbu [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {10 * $dbu}] [expr {10 * $dbu}] [expr {20 * $dbu}] [expr {20 * $dbu}]
puts "hard placement blockages: [llength [$block getBlockages]]"

write_db $::env(CHECK_DB)
