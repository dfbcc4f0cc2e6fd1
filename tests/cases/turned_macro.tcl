# Placed design with one macro turned

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set inst [$block findInst {gen_frame\[1\].u_vertex_ram.u_macro}]

# Turn it in place
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "turned [$inst getName] to [$inst getOrient]"

write_db $::env(CHECK_DB)
