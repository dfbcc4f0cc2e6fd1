Floorplan fixes before routing
==============================

The committed flow placed cleanly but left 91 gcell edges over capacity after
global routing. The overflow sat at the mouths of the vertex-row channels (V0-V1
north and south, V2-V3 south near x = 225 um) and in the V3-O channel. The same
runs showed three layout faults that sign-off would read as shorts or as metal
outside the die:

* the south-edge pins were on M5, on top of M5 VSS straps,
* the M1 and M2 rails on the north and south die edges, the M5 straps and the
  M9 straps stuck out of the die by 9 to 23 nm, with their vias,
* the triangle frames were placed at arbitrary x, so their pins were off the
  routing tracks.

Changes
-------

* The vertex-row channels were widened from 15 um to 20 um (gap 10 um). The
  rows stay flush with the east edge, so the west column shrinks from 96 um to
  81 um. The triangle frames and the keep RAM still fit.
* The rows stop one row (0.27 um) short of the north and south die edges, so
  the edge rails and their vias lie inside the die. The macro rows still touch
  the die edges.
* The north and south edge pins, ``core_clk`` included, moved to M7, which has
  no strap.
* Every macro is placed with its pins on the M4 tracks and on the M5 track
  grid, and the die width is chosen so that the FIFO macro meets the rule while
  flush with the east edge. Runs A to H put the pin centres on M5 tracks. From
  run I the pin edge is on the track instead, see ``04_route.rst``.
* The grid stage stops on a supply shape outside the die or a signal pin that
  touches a supply shape. The placement stage stops on a constraint that names
  nothing, an unconstrained endpoint, an illegal macro or a supply pin off its
  net (``make place-fails`` shows each case once).

Reports
-------

Grid stage after the change::

    supply shapes outside the die: 0
    signal pins on supply shapes: 0

Global route, run A (wider channels, rows inset, M7 pins)::

    overflowing gcell edges 85 (first route 101)
    capacity:6 usage:7 ... bbox = (134.5200, 2.8500) - (135.0900, 3.4200)

The remaining overflow moved onto the macros' own pin edges. A gcell that a
macro covers keeps only M6 across it, about 6 tracks, while 6 to 8 pins of a
vertex frame leave each such gcell. Run A2 also moved each macro by under half
a gcell so that its pins lie in the gcell outside the macro. That changed
little (81 edges), because the router still counts the macro's sliver of that
gcell as blocked. The overflow was then closed in global routing, see
``03_global_route.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at global route (ps)
     - Hold WNS at FF (ps)
     - Overflowing edges
   * - 0
     - committed flow
     - -142.4
     - 8.0
     - 91
   * - A
     - 20 um channels, rows inset, M7 pins, checks
     - 74.8
     - 6.9
     - 85
   * - A2
     - pins in the gcell outside the macro
     - 47.4
     - 8.3
     - 81

Run 0 timed ``scan_en`` to every SE pin for setup, which was its worst path.
Runs A and later read the constraints with the setup false path from
``scan_en`` that the flow-only branch now has, so their setup figures are not
comparable with run 0.

Unchecked
---------

``core_rst_n`` has no input delay and is bounded by a ``set_max_delay`` alone,
so the first stage of ``pbc_reset_sync`` is reported as an unconstrained
endpoint. The placement check accepts exactly that endpoint, because every
path into it starts at ``core_rst_n``. No other endpoint is exempt.
