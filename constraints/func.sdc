# Nampa-PBC functional mode

# core clock
set core_period 937
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB-Lite fabric clock
set fabric_period 2500
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan shift is off in this mode, so scan_en is held low. The layout flow sets
# scan_en_free to 1 to leave it unheld, so that shift paths also get hold repair.
if {![info exists scan_en_free] || !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en free, its setup paths to the scan and clock-gate enables are
  # not functional paths at this period. Setup is left untimed from it so that
  # repair spends nothing there; shift timing is the shift mode's.
  set_false_path -setup -from [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {pb_valid pb_addr[*] pb_data[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival hclk]

# vertex and triangle input streams
set stream_inputs [get_ports {vin_valid vin_last vin_data[*] tin_valid tin_last tin_data[*]}]
set_input_delay {*}$core_reference -max 375 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 375 [get_ports {vin_ready tin_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {vin_ready tin_ready}]

# output stream to the parameter-buffer writer
set_input_delay {*}$core_reference -max 470 [get_ports pb_ready]
set_input_delay {*}$core_reference -min 0 [get_ports pb_ready]
set writer_outputs [get_ports {pb_valid pb_addr[*] pb_data[*]}]
set_output_delay {*}$core_reference -max 470 $writer_outputs
set_output_delay {*}$core_reference -min 0 $writer_outputs

# AHB-Lite slave, hresetn included
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_reference -max 1250 $bus_inputs
set_input_delay {*}$fabric_reference -min 0 $bus_inputs
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_reference -max 1250 $bus_outputs
set_output_delay {*}$fabric_reference -min 0 $bus_outputs

# Scan ports get half a period of their chain's clock. Chain 15 holds the hclk registers.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric_reference -max [expr {0.5 * $fabric_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_reference -max [expr {0.5 * $fabric_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[15]}]

# The clocks are asynchronous. Every path between them ends at a pbc_sync first
# stage or carries held data behind a four-phase handshake, so it is bounded to one
# core period and has no hold check. A clock group would drop the bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_rst_n is asynchronous and feeds pbc_reset_sync alone, so it gets the same
# bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The monitor's feedthroughs are asynchronous to both clocks and pass no register.
# Each pin-to-pin path gets the plan's bound of a fifth of the fabric period and no hold check.
set monitor_bound 500
set_max_delay $monitor_bound -ignore_clock_latency -from [get_ports {mon_ctrl_in[*]}] -to [get_ports {mon_ctrl_out[*]}]
set_max_delay $monitor_bound -ignore_clock_latency -from [get_ports {mon_status_in[*]}] -to [get_ports {mon_status_out[*]}]
set_false_path -hold -from [get_ports {mon_ctrl_in[*] mon_status_in[*]}]
