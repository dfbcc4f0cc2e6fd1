#!/usr/bin/env python3
"""Output that skips a cycle after every beat it loads."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_arbiter.sv",
    [
        (
            "  assign push = ~spare_valid & (request != '0);\n",
            "  logic push_gap;\n"
            "  always_ff @(posedge clk) push_gap <= rst_n & push;\n"
            "  assign push = ~spare_valid & (request != '0) & ~push_gap;\n",
        ),
    ],
    __doc__,
    "rtl/pbc_arbiter.sv: no beat enters the output register in the cycle after one did",
)
