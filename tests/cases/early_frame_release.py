#!/usr/bin/env python3
"""Frame released before its last triangle is read."""

from rtl_edit import write_copy

# Queue each pass for completion at its first record and let any freed lane
# entry finish the lane, so the lane part goes once every lane has written a beat.
write_copy(
    "rtl/pbc_broadcast.sv",
    [
        ("assign done_push = pop & head.last;", "assign done_push = pop & head.first;"),
        ("+ DONE_BITS'(lane_done[l])", "+ DONE_BITS'(lane_credit[l])"),
        ("(lane_done != '0) | done_push", "(lane_credit != '0) | done_push"),
    ],
    __doc__,
    "rtl/pbc_broadcast.sv: passes complete at a lane beat, not after their last record",
)
