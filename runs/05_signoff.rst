First full sign-off
===================

The full sign-off was run once, on the layout of run J (``build/final``, copied
from the flow's own build folder; the DEF is byte for byte the one that a
second build from the same scripts, run K, wrote). It took 42 minutes with
8 jobs::

    SIGNOFF FAIL nampa_pbc (not signed off): 24 passed; failed: mutants,
      structure, drc, electrical, record; not applicable: frozen, antenna,
      rebuilt, levels, faults

Timing, clocks, parasitics, placement, routing, the grid, IR drop, LVS, the
bench, the gate-level simulation and equivalence all passed. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS)
     - 85.7 ps
   * - Hold slack (func and shift, SS)
     - 1.9 ps
   * - Hold slack (func, FF)
     - 6.8 ps
   * - Clock skew, port skew
     - 25.1 ps, 11.8 ps
   * - Clock latency (SS)
     - 389 ps
   * - Router violations
     - 0
   * - IR drop
     - 2.51 % (17.6 mV)
   * - Power
     - 225 mW, of which 195 mW in the macros
   * - Placed cells, cell area
     - 97,112, 15,448 um2
   * - Utilisation as sign-off counts it
     - 51.3 %

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Owner of the fix
   * - drc
     - ``rule/M7.W.2``
     - 268 markers in 141 of 704 windows, M7 pads 1.576 um wide at every
       crossing of an M6 and an M9 strap (limit 0.64 um)
     - grid, fixed in run L
   * - drc
     - ``rule/V6.S.1-2-3``
     - 2,982 markers, V6 cuts under 45 nm apart in the same via stacks
     - grid, fixed in run L
   * - electrical
     - ``port_buffers``
     - 286 ports meet logic with no buffer between (``core_rst_n``,
       ``haddr[0]`` and 284 more)
     - placement, fixed in run L
   * - structure
     - ``unread_input``
     - 5 unread inputs: ``htrans[0]``, ``hwdata[1]`` to ``hwdata[4]``
     - RTL or the configuration's allowances
   * - mutants
     - ``all``
     - 80 % caught (at least 85 %), 24 of 30
     - testbench
   * - record
     - ``run``
     - ``runs/signoff.csv`` has no row for ``nampa_pbc``
     - needs a run with ``--record``

The DRC deck ran on a sample of windows, so the marker counts cover about a
fifth of the die.

Run L
-----

Run L changes the two layout causes. The grid now has M7 straps, 0.544 um
wide, under the M9 straps, and joins M6 to M7 and M7 to M8 with cuts at a
78 nm pitch, in place of the direct M6 to M9 stack. Placement puts a
``BUFx2_ASAP7_75t_L`` on every port after the scan stitch (``buffer_ports``).
The first try of run L let the command choose the cell, which gave SLVT hold
buffers and one overflowing gcell edge beside the FIFO macro; naming the cell
cleared both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run L
   * - Setup WNS at SS (flow extraction)
     - 86.4 ps
     - 92.7 ps
   * - Hold WNS at FF (flow extraction)
     - 6.8 ps
     - 6.4 ps
   * - Overflowing gcell edges
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Widest M7 supply shape
     - 1.576 um
     - 0.544 um
   * - V6 cut pitch in the grid
     - from 34 nm spacing
     - 78 nm (46 nm spacing)
   * - Ports that meet a cell other than a buffer
     - 286 (sign-off)
     - 0 (flow query)
   * - Cells, cell area
     - 97,112, 15,448 um2
     - 98,053, 15,464 um2
   * - Hold cells (on scan inputs)
     - 2,029 (429)
     - 1,617 (566)

Run L has not been through sign-off. Its DRC and port figures above come from
queries of the database, not from the sign-off deck. Sign-off's hold slack of
1.9 ps at SS on run J is the thinnest margin, and run L's hold must be read
again at sign-off.
