name,figure,value
nampa_pbc,bench_block_interval_cycles,256
nampa_pbc,bench_out_idle_cycles,0
nampa_pbc,cell_area_um2,15020.3
nampa_pbc,core_area_um2,67052.6
nampa_pbc,die_area_um2,67232.5
nampa_pbc,excepted_endpoints,744
nampa_pbc,exceptions,20
nampa_pbc,hold_slack_ns,0.009111
nampa_pbc,max_delays_ns,1.437
nampa_pbc,period_ns,0.937
nampa_pbc,power_mw,213.817
nampa_pbc,setup_slack_ns,0.102957
nampa_pbc,synth_cells,77463
nampa_pbc,timed_endpoints,108342
nampa_pbc,wire_length_um,1.02287e+06
nampa_pbc_eco,bench_block_interval_cycles,256
nampa_pbc_eco,bench_out_idle_cycles,0
nampa_pbc_eco,cell_area_um2,15356.9
nampa_pbc_eco,core_area_um2,67052.6
nampa_pbc_eco,die_area_um2,67232.5
nampa_pbc_eco,excepted_endpoints,744
nampa_pbc_eco,exceptions,20
nampa_pbc_eco,hold_slack_ns,0.007592
nampa_pbc_eco,max_delays_ns,1.437
nampa_pbc_eco,period_ns,0.937
nampa_pbc_eco,power_mw,214.477
nampa_pbc_eco,setup_slack_ns,0.069924
nampa_pbc_eco,synth_cells,77463
nampa_pbc_eco,timed_endpoints,108342
nampa_pbc_eco,wire_length_um,1.02882e+06
