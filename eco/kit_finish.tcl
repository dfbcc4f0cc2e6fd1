# Kit update: fill and write the layout

source [file join [file dirname [info script]] kit_setup.tcl]
load_stage fix
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set folder $::env(FLOW_BUILD)/final
file mkdir $folder

# Fill the rows with the flow's fillers
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose
require_no_banned "filling"

# Write the layout and netlist as the flow does
save_stage final
write_def $folder/nampa_pbc.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $folder/nampa_pbc.v
write_sdc $folder/nampa_pbc.sdc
