Global route without overflow
=============================

With the wider channels the overflow stood at the macro pin edges (runs A and
A2, see ``01_floorplan.rst``). Every overflowing edge was one track over, and
most had a capacity of 3 to 8 tracks. Along a pin edge the router counts only
M6 across the gcells that a macro touches, and 6 to 8 pins leave each of them.
M6 is also the one horizontal layer over the macro rows, where the pair read
buses run east over the frames.

The runs below each changed one thing and were judged at global route on the
overflow report and the congestion map.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first route
     - Overflow, final
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - A2
     - reserve 25 % on M2 to M7
     - 88
     - 81
     - 47.4
     - 8.3
   * - A3
     - reserve 10 % on M6 and M7
     - 3
     - 1
     - 51.0
     - 8.6
   * - B
     - scan order by clock gate (new placement)
     - 2
     - 2
     - 63.1
     - 7.8
   * - C
     - reserve 20 % on M2 to M5
     - 2
     - 1
     - 78.7
     - 7.7
   * - D
     - rows 1.5 um from macro sides (new placement)
     - 1
     - 1
     - 80.1
     - 8.0
   * - E
     - reserve 10 % on M4, the macro pin layer
     - 0
     - 3
     - 96.4
     - 8.0
   * - F
     - a full route after the repairs
     - 0
     - 2
     - 73.8
     - 7.5
   * - G
     - no reserve on M6
     - 0
     - 0
     - 82.6
     - 8.0
   * - H
     - slew repair after the full route
     - 0
     - 0
     - 82.6
     - 8.0

Setup is at SS and hold at FF, both after repair, on global-route parasitics.
The last edge in runs C to F was always beside a pin edge of a south-row
frame, capacity 8 and usage 9::

    comment: capacity:8 usage:9 congestion:1
    bbox = (210.3300, 3.4200) - (210.9000, 3.9900) on Layer -

The final settings keep a 20 % reserve on M2, M3 and M5, 10 % on M4 and M7,
and none on M6, whose tracks over the macros carry straight wires with no via.
The incremental routes after repair left a few edges over, so the stage routes
once more from scratch and then repairs the slew that the new routes cause.
Run G skipped that repair and left 5 slew violations (up to 16 ps over the
320 ps limit on ``u_gather`` pair data). Run H repaired them with 16 buffers and
12 resized cells, and the incremental route that followed stayed clean.

The row halo of run D did not clear the last edge on its own. It was kept,
because every later run was built with it and it frees the gcells at the pins.

Report lines of run J, the final layout::

    setup WNS 71.7 ps, TNS 0.0 ps at SS
    hold WNS 7.6 ps, TNS 0.0 ps at FF
    overflowing gcell edges 0 (first route 0)
    congestion map: east column mean 31.7 %, busiest bin 123.8 %, bins over 100 % 483

The congestion map divides each bin's wire demand by the die's mean track
count with a flat 25 % reserve, and it ignores straps and macros, so its bins
over 100 % are not overflow. It has not been changed to the new reserves. The
hot band in the V3-O channel remains the busiest area.
