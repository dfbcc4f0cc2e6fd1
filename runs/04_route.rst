Detailed route to GDS
=====================

Run H was the first layout to reach detailed routing. The router stopped with
495 violations, 460 of them along the keep RAM's pin edge::

    Violations left: 255 Metal Spacing on M4, 104 Lef58SpacingEndOfLine on M4,
      50 Corner Spacing on M4, 50 Lef58EolKeepOut on M4, 11 Short on M4, ...
      27 at ( 148.15 89.38 ) - ( 148.21 90.70 ): pins or wires hemmed in by
      obstructions or supply wires

The keep RAM and the triangle frames have their M4 supply rails 48 nm from the
pin edge, so a 24 nm pin ends 24 nm from a rail. The floorplan had put the pin
centres on M5 tracks, and the router landed each via on the pin centre, whose
M4 pad then reached within 14 nm of the rail. Run I puts the pin edge on an M5
track instead, so the via sits on the pin's outer end, clear of the rail. That
left 6 violations, one at each joint of two stacked triangle frames: the
lowest pin of a frame lies 48 nm above its edge, and the frame below it
abutted. Run J stacks the frames 0.48 um apart, and the router finished clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
     - Antenna violations
   * - H
     - pin centres on M5 tracks
     - 495
     - 0
   * - I
     - pin edges on M5 tracks
     - 6
     - 0
   * - J
     - triangle frames 0.48 um apart
     - 0
     - 0

Run J was taken on through fill, the final database, DEF, netlist and
parasitics, the GDS merge and the views (``make route finish gds views``).
Its figures, from the flow's own extraction and both corners in one session::

    setup WNS 86.4 ps, TNS 0.0 ps at SS
    hold WNS 6.8 ps, TNS 0.0 ps at FF
    cells 97112, cell area 15447.6 um2, fillers 909791
    Total wire length = 1042861 um.
    Total number of vias = 1191005.

The worst hold endpoints are scan inputs (``gen_lane[6].u_lane`` and others),
which the flow times because it leaves ``scan_en`` free. No slew, load or
fanout limit is broken. The GDS holds the three macros as empty cells, since
the kit ships no layout for them.

Run times on 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, grid and scan swap
     - 3
   * - placement and scan stitch
     - 20
   * - clock tree and hold repair
     - 65
   * - global route and repair
     - 26
   * - detailed route and antenna check
     - 41
   * - fill, database, netlist and parasitics
     - 12
   * - GDS merge and both timing views
     - 45

Unchecked here: the flow's parasitics are read once for both corners, and the
scan inputs' hold is the flow's view of it. Sign-off extracts again and times
each mode and corner on its own, see ``05_signoff.rst``.
