#!/usr/bin/env python3
"""Status snapshot cleared by the core reset."""

from rtl_edit import write_copy

# The snapshot's clock gate is shut at most reset edges, so only an asynchronous
# clear reaches the registers while a capture is in flight.
write_copy(
    "rtl/pbc_cdc.sv",
    [
        ("  always_ff @(posedge snapshot_clk) begin\n"
         "    snapshot_idle <= idle;\n"
         "    snapshot_enabled <= enable;\n"
         "    snapshot_frames <= frames_in_use;\n"
         "    snapshot_need <= !configured;\n"
         "    snapshot_blocks <= block_count;\n"
         "    snapshot_tiles <= tile_count;\n"
         "    snapshot_beats <= beat_count;\n"
         "    snapshot_errors <= error_count;\n"
         "  end\n",
         "  always_ff @(posedge snapshot_clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      snapshot_idle <= 1'b0;\n"
         "      snapshot_enabled <= 1'b0;\n"
         "      snapshot_frames <= 4'd0;\n"
         "      snapshot_need <= 1'b0;\n"
         "      snapshot_blocks <= 32'd0;\n"
         "      snapshot_tiles <= 32'd0;\n"
         "      snapshot_beats <= 32'd0;\n"
         "      snapshot_errors <= 32'd0;\n"
         "    end else begin\n"
         "      snapshot_idle <= idle;\n"
         "      snapshot_enabled <= enable;\n"
         "      snapshot_frames <= frames_in_use;\n"
         "      snapshot_need <= !configured;\n"
         "      snapshot_blocks <= block_count;\n"
         "      snapshot_tiles <= tile_count;\n"
         "      snapshot_beats <= beat_count;\n"
         "      snapshot_errors <= error_count;\n"
         "    end\n"
         "  end\n"),
    ],
    __doc__,
    "rtl/pbc_cdc.sv: the core reset clears the status snapshot",
)
