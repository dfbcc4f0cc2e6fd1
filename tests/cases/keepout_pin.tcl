# Placed design with a monitor pin moved into the keep-out

read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set bterm [$block findBTerm {mon_ctrl_out[0]}]

# Move its M3 stub 1 um north, across the keep-out's edge
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set shape [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$shape
$pin setPlacementStatus FIRM
puts "moved [$bterm getName] to $shape on [$layer getName]"

write_db $::env(CHECK_DB)
