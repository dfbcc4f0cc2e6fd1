#!/usr/bin/env python3
"""Read after write answered from the stored register."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_regs.sv",
    [
        ("CTRL: read_value = {31'd0, ctrl_value};", "CTRL: read_value = {31'd0, cfg_ctrl_enable};"),
        ("OUT_BASE: read_value = {base_value, 5'd0};", "OUT_BASE: read_value = {cfg_out_base_h, 5'd0};"),
    ],
    __doc__,
    "rtl/pbc_regs.sv: CTRL and OUT_BASE read the stored value, never hwdata",
)
