#!/usr/bin/env python3
"""Ingress without the reset of vertex_done."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_ingress.sv",
    [
        ("    if (!rst_n) begin\n      started <= 1'b0;\n      vertex_done <= 1'b0;\n",
         "    if (!rst_n) begin\n      started <= 1'b0;\n"),
    ],
    __doc__,
    "rtl/pbc_ingress.sv: vertex_done keeps its value through a core reset",
)
