#!/usr/bin/env python3
"""Remap fill of ceil(V / 8) groups."""

from rtl_edit import write_copy

write_copy(
    "rtl/pbc_union.sv",
    [
        ("done_group_count <= GROUP_COUNT_BITS'(top_index[VERTEX_INDEX_BITS-1:3]) + 1'b1;",
         "done_group_count <= GROUP_COUNT_BITS'((done_vertex_count + 7) / 8);"),
    ],
    __doc__,
    "rtl/pbc_union.sv: group count from the vertex count, not the highest kept index",
)
