=================
Integration notes
=================

``nampa_pbc`` is a hard block, placed once in each tiling unit. The geometry
pipe abuts its west edge, and the parameter-buffer writer sits across the
tiling unit from its east edge. The block is a 3:2 rectangle of about 293 x
196 um. That size rests on an estimated cell area and is fixed at RTL freeze,
which is not yet declared.

Ports and budgets
=================

The ports and their behaviour are given in the Interface specification. The
budgets below are the time that the top level may use outside the block, in
the ``func`` mode. They count from the mean clock arrival at the block's port
registers, and the block's Liberty views carry the matching arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 18 28

   * - Interface
     - Edge
     - Ports
     - Outside budget
     - Output load
   * - Vertex and triangle input
     - west
     - ``vin_*``, ``tin_*``
     - 375 ps
     - 4 fF
   * - Output
     - east
     - ``pb_*``
     - 470 ps
     - 10 fF
   * - AHB-Lite
     - south
     - ``h*``, ``hresetn``
     - 1.25 ns
     - 4 fF
   * - Test
     - south
     - ``scan_*``
     - 2.5 ns in ``shift``
     - 4 fF
   * - Clocks and core reset
     - south
     - ``core_clk``, ``hclk``, ``core_rst_n``
     - ``core_rst_n`` is asynchronous
     -

Every input is timed as driven by ``BUFx2_ASAP7_75t_L``, and every output
comes from a flop. ``core_clk`` enters near the middle of the
south edge. All other south pins are at its west end.

Clocks
======

``core_clk`` runs at 1.067 GHz (0.937 ns) and ``hclk``, the AHB-Lite fabric's
clock, at 400 MHz. The two clocks are asynchronous, and every crossing between
them is inside the block, so you need no phase relation between them. In the
``shift`` mode both run at 100 MHz from their own ports.

Resets
======

``core_rst_n`` may be asserted and released at any time, because it is
synchronized inside. The core's flops are reset synchronously, so
``core_clk`` must run for at least 4 cycles while ``core_rst_n`` is low. The
same reset must also reset the geometry pipe's two senders, so that both
streams restart with the first beat of the same block. A core reset drops every
block in flight, and ``pb_valid`` can fall without its beat being taken, which
the writer must accept.

``hresetn`` is the AHB-Lite fabric's reset. It is asserted asynchronously and
must be released on an ``hclk`` edge, as AHB-Lite requires, because the block
uses it without a synchronizer. ``hclk`` must run for at least one cycle while
it is low.

At power-up, hold both resets low while both clocks start, then release them in
either order. The block takes no geometry until software sets ENABLE. Either
reset alone may be used later, and what each does is given in the Interface
specification, section Resets.

Software
========

Software sees seven registers at offsets 0x00 to 0x18 of the block's AHB-Lite
window. ``OUT_BASE`` holds a byte address whose bits [4:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Task
     - Steps
   * - Start
     - Write ``OUT_BASE``, then write ``CTRL`` = 1. ``STATUS`` ENABLED reads 1
       once the core holds both.
   * - Move the output
     - Write ``OUT_BASE``. The new address applies from the next block that
       starts, and blocks already started keep theirs.
   * - Start a new image
     - Write ``CTRL`` = 0 and wait until ``STATUS`` reads ENABLED = 0 and
       IDLE = 1. Write ``OUT_BASE``, then ``CTRL`` = 1.
   * - Stop
     - Write ``CTRL`` = 0 and wait until ``STATUS`` reads ENABLED = 0 and
       IDLE = 1. Every block taken has then been written out.
   * - Check input
     - Read ``ERRORS``, which counts dropped beats and malformed triangles.

A write of ``CTRL`` alone never moves the output address. After a reset of the
register file, ``OUT_BASE`` is 0 and must be written again before ENABLE is
set.

Macros and power
================

The block holds 19 SRAM macros of the PDK. They come as abstracts with a
typical timing view only, and no layout. The GDS carries them as empty cells,
and every timing and power figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Power each
     - Power
   * - ``fakeram7_64x256``
     - vertex frames, output FIFO
     - 10
     - 9 mW
     - 90 mW
   * - ``fakeram7_128x64``
     - triangle frames
     - 8
     - 5 mW
     - 40 mW
   * - ``fakeregfile_128x64``
     - keep RAM
     - 1
     - 5 mW
     - 5 mW
   * - Total
     -
     - 19
     -
     - 135 mW

The cells' own power comes from the testbench's workload run. The block is held to a static drop of 3 % of 0.7 V (21 mV) per
rail at the typical corner, measured from its own supply pins. It is one flat
level and uses that budget alone. The top level's drop to those pins adds to
the block's, so the shares of the two levels must be agreed against the
measured figure.

Supply
======

There is one always-on supply. ``VDD`` and ``VSS`` are the block's M8 and M9
straps, which are its supply pins, and the top level joins its grid to them.
The block's signals use M1 to M7 only.

Keep-out
========

A square of 58.7 um centered at (97.8, 97.8) um from the block's lower-left
corner is reserved for the GPU's process and thermal monitor. These figures are
at the estimated outline. Inside it the block has no cell, macro, row or M1 to
M4 shape, power included, and no top-level M1 to M4 routing may cross it. The
block's own wires cross it on M5 to M7, and its straps on M5, M6, M8 and M9.

The monitor's signal and supply connections are not yet planned. Tracks for
them above the keep-out must be reserved before the outline is frozen.

Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 0 to 14 hold the ``core_clk`` flops, balanced in length, and chain 15
holds the ``hclk`` flops. Every scan flop has a QN output only, so a chain of
odd length inverts its data. In the ``shift`` mode ``scan_en`` is 1 and both
clocks run at 100 MHz. ``scan_en`` must be held at 0 in functional operation.
The chain lengths and order come with the netlist.

Views
=====

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the block's layout, with the memories as empty cells
   * - LEF
     - the abstract, with the outline, signal pins on M4 and M5, supply pins
       on M8 and M9, and obstructions
   * - Liberty
     - timing of the block's ports at the slow (SS, 0.63 V, 100 C) and fast
       (FF, 0.77 V) corners
   * - Netlist
     - the routed Verilog netlist, with the scan chains stitched
   * - SPEF
     - parasitics of the routed block, one file per corner
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

After the kit update the same views come from the ECO, with the macro power
figures above and a list of the instances that changed against the frozen
database.
