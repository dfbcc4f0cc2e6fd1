# Power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 straps are the block's supply pins.
# Each M8 strap sits in the middle of a gap between M6 pairs, so the M8 pads of the M9 vias keep their spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 3.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 3.1

# Join the layers
# M9 drops straight to M6 through M7 and M8 pads, because M6 and M8 run the same way.
# The default cut arrays from M6 up stand too close for the kit's spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.322 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the macro grid
# The core's M5 straps cross every macro and take its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} \
  -halo {0.5 1.0 0.5 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Draw the grid
pdngen

# Keep supply pins on M8 and M9
# The grid also marks lower straps that meet the die edge as pins, since the core is the die.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set kept {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] in {M8 M9}} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
    puts "$net_name pin: [llength $kept] shapes on M8 and M9"
  }
}

# Check both supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
