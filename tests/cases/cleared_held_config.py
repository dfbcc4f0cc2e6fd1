#!/usr/bin/env python3
"""Held configuration cleared by hresetn."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_cdc.sv",
    [
        ("    if (config_load) begin\n      config_enable_held <= cfg_ctrl_enable;\n",
         "    if (!hresetn) begin\n"
         "      config_enable_held <= 1'b0;\n"
         "      config_base_held <= 27'd0;\n"
         "      config_restart_held <= 1'b0;\n"
         "    end else if (config_load) begin\n"
         "      config_enable_held <= cfg_ctrl_enable;\n"),
    ],
    __doc__,
    "rtl/pbc_cdc.sv: hresetn clears the held configuration",
)
