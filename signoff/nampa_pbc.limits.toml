# Nampa-PBC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# crossings between core_clk and hclk, and the asynchronous resets
max_delay_ns = 0.937

# core clock, 1.067 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# AHB-Lite fabric clock, 400 MHz, asynchronous to core_clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# vertex and triangle input streams, from the abutting geometry pipe
[[timing.port]]
name = ["vin_*", "tin_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# output stream, to the parameter-buffer writer across the tiling unit
[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite slave port
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port in scan shift, driven and strobed by the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the output stream's long wire to the writer
[[timing.port]]
name = ["pb_*"]
load_ff = 10.0

# any other port in the functional mode, such as the scan ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in every mode: drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 9.0, fakeram7_128x64 = 5.0, fakeregfile_128x64 = 5.0 }

# throughput with 8 lanes: one block every 256 cycles
[[goal]]
figure = "bench_block_interval_cycles"
max = 256

# the output sustains one beat per cycle while the writer is ready
[[goal]]
figure = "bench_out_idle_cycles"
max = 0

# outline fixed at RTL freeze: 317.614 x 211.680 um, the 3:2 rectangle that
# gives 52 % utilization to the frozen scan netlist and macros
[[goal]]
figure = "die_area_um2"
min = 67232
max = 67233
