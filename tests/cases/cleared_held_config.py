#!/usr/bin/env python3
"""Held configuration cleared by hresetn."""

from rtl_edit import write_copy

# The held data's gate opens on the load alone, so the clear needs an hresetn
# term in the enable as well to reach the registers.
write_copy(
    "rtl/pbc_cdc.sv",
    [
        ("    .enable     (config_load),\n",
         "    .enable     (config_load | ~hresetn),\n"),
        ("  always_ff @(posedge held_clk) begin\n"
         "    config_enable_held <= cfg_ctrl_enable;\n"
         "    config_base_held <= cfg_out_base_h;\n"
         "    config_restart_held <= config_restart_pending | (cfg_send & cfg_restart);\n"
         "  end\n",
         "  always_ff @(posedge held_clk) begin\n"
         "    if (!hresetn) begin\n"
         "      config_enable_held <= 1'b0;\n"
         "      config_base_held <= 27'd0;\n"
         "      config_restart_held <= 1'b0;\n"
         "    end else begin\n"
         "      config_enable_held <= cfg_ctrl_enable;\n"
         "      config_base_held <= cfg_out_base_h;\n"
         "      config_restart_held <= config_restart_pending | (cfg_send & cfg_restart);\n"
         "    end\n"
         "  end\n"),
    ],
    __doc__,
    "rtl/pbc_cdc.sv: hresetn clears the held configuration",
)
