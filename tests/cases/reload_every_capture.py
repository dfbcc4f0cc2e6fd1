#!/usr/bin/env python3
"""Write address reloaded at every capture."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_cdc.sv",
    [
        ("cfg_base_load <= config_capture && (config_restart_held || !configured);",
         "cfg_base_load <= config_capture;"),
    ],
    __doc__,
    "rtl/pbc_cdc.sv: every configuration capture loads the write address",
)
