# Nampa-PBC sign-off settings shared by the frozen design and the ECO

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit, simulated by the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# request and acknowledge of the configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_req*", "u_cdc.config_ack*", "u_cdc.status_req*", "u_cdc.status_ack*"]
to = ["u_cdc.u_config_req_sync.first_stage*", "u_cdc.u_config_ack_sync.first_stage*", "u_cdc.u_status_req_sync.first_stage*", "u_cdc.u_status_ack_sync.first_stage*"]
reason = "four-phase handshake levels, each into a pbc_sync"

# the AHB reset, registered in hclk and seen by the core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fabric_reset_n*"]
to = ["u_cdc.u_hresetn_sync.first_stage*"]
reason = "the fabric reset, synchronized into core_clk so that the core ignores the configuration channel while it is low"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, which enters pbc_reset_sync alone"

# held configuration and status data
[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_enable_held*", "u_cdc.config_base_held*", "u_cdc.config_restart_held*", "u_cdc.snapshot_idle*", "u_cdc.snapshot_enabled*", "u_cdc.snapshot_frames*", "u_cdc.snapshot_need*", "u_cdc.snapshot_blocks*", "u_cdc.snapshot_tiles*", "u_cdc.snapshot_beats*", "u_cdc.snapshot_errors*"]
reason = "held under a four-phase handshake, changed only while the channel is idle, and captured when the synchronized request rises"

# activity for power
[power]
workload = "test=workload"

# AHB-Lite inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]"]
reason = "SEQ and NONSEQ transfers are decoded alike, and OUT_BASE ignores bits 4 to 0 of a write (bit 0 is CTRL.ENABLE)"
