#!/usr/bin/env python3
"""Ingress that opens a block from the configuration a capture replaces."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_ingress.sv",
    [
        ("  assign open_next = enable & ~cfg_capture & alloc_valid & ~alloc_take;\n",
         "  assign open_next = enable & alloc_valid & ~alloc_take;\n"),
    ],
    __doc__,
    "rtl/pbc_ingress.sv: the readies rise from the copy that a capture replaces",
)
