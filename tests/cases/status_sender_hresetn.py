#!/usr/bin/env python3
"""Status sender reset by the core reset alone."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_cdc.sv",
    [
        ("    if (!rst_n || !hresetn_sync) begin\n      status_settle <= 5'd0;\n",
         "    if (!rst_n) begin\n      status_settle <= 5'd0;\n"),
        ("    if (!rst_n || !hresetn_sync) begin\n      status_req <= 1'b0;\n",
         "    if (!rst_n) begin\n      status_req <= 1'b0;\n"),
    ],
    __doc__,
    "rtl/pbc_cdc.sv: hresetn leaves the status sender running",
)
