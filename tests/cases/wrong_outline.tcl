# Routed design with a wider outline

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# Widen the die by one site to the east
set die [$block getDieArea]
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
set die [$block getDieArea]
puts "die now [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

write_db $::env(CHECK_DB)
