# Nampa-PBC scan shift mode

# Both clocks come from the tester at 100 MHz, each on its own port.
set shift_period 10000
set port_budget 2500

# core clock
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB-Lite fabric clock
create_clock -name hclk -period $shift_period [get_ports hclk]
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

# Every scan flop takes its scan input, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {pb_valid pb_addr[*] pb_data[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival hclk]

# core clock ports and chains 0 to 14
set core_inputs {vin_valid vin_last vin_data[*] tin_valid tin_last tin_data[*] pb_ready}
set core_outputs {vin_ready tin_ready pb_valid pb_addr[*] pb_data[*]}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max $port_budget [get_ports $core_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_reference -max $port_budget [get_ports $core_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_outputs]

# hclk ports and chain 15
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[15]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[15]}]
set_input_delay {*}$fabric_reference -max $port_budget $fabric_inputs
set_input_delay {*}$fabric_reference -min 0 $fabric_inputs
set_output_delay {*}$fabric_reference -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_reference -min 0 $fabric_outputs

# The tester runs the clocks independently, and no chain crosses between them. The
# functional crossings keep the bound of the functional mode and have no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_rst_n is asynchronous and feeds pbc_reset_sync alone, so it gets the same
# bound and no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The monitor's feedthroughs keep the bound of the functional mode and have no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports {mon_ctrl_in[*]}] -to [get_ports {mon_ctrl_out[*]}]
set_max_delay 500 -ignore_clock_latency -from [get_ports {mon_status_in[*]}] -to [get_ports {mon_status_out[*]}]
set_false_path -hold -from [get_ports {mon_ctrl_in[*] mon_status_in[*]}]
