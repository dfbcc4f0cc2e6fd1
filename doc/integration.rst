=================
Integration notes
=================

``nampa_pbc`` is a hard block, placed once in each tiling unit. The geometry
pipe abuts its west edge, and the parameter-buffer writer sits across the
tiling unit from its east edge. The block is a 317.614 x 211.680 um rectangle
(67,232.5 um2), fixed since RTL freeze. The views that you receive come from
the kit-update ECO of the frozen layout (section Kit update), and they are
built as section Views describes. The figures below are those of release 1.3,
from its sign-off runs ``full13`` and ``eco13`` (``runs/13_crossings.rst``).

Ports and budgets
=================

The ports and their behaviour are given in the Interface specification. The
budgets below are the time that the top level may use outside the block, in
the ``func`` mode. They count from the mean clock arrival at the block's port
registers, which is the reference that the block's Liberty views use, so you
time the top against the views with no further offset. Every input is timed
as driven by ``BUFx2_ASAP7_75t_L``, and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 22 18 14

   * - Interface
     - Edge
     - Layer
     - Ports
     - Outside budget
     - Output load
   * - Vertex and triangle input
     - west
     - M4
     - ``vin_*``, ``tin_*`` (326)
     - 375 ps
     - 4 fF
   * - Output
     - east
     - M4
     - ``pb_*`` (285)
     - 470 ps
     - 10 fF
   * - AHB-Lite
     - south
     - M7
     - ``h*`` (82), ``hresetn``
     - 1.25 ns
     - 4 fF
   * - Test
     - south
     - M7
     - ``scan_*`` (33)
     - 2.5 ns in ``shift``
     - 4 fF
   * - Clocks and core reset
     - south
     - M7
     - ``core_clk``, ``hclk``, ``core_rst_n``
     - ``core_rst_n`` is asynchronous
     -

The west and east pins lie in the middle band of their edge, from y = 48.8 to
162.9 um. The south pins lie at the west end of the south edge, from x = 2 to
79.4 um, except ``core_clk``, which enters at x = 172.9 um between the vertex
frames. The abstract gives every pin's shape.

Clocks
======

``core_clk`` runs at 1.067 GHz (0.937 ns) and ``hclk``, the AHB-Lite fabric's
clock, at 400 MHz. The two clocks are asynchronous, and every crossing between
them is inside the block, so you need no phase relation between them. In the
``shift`` mode both run at 100 MHz from their own ports. The block's own trees
give ``core_clk`` a mean arrival at the registers of about 387 ps at SS and
231 ps at FF, and ``hclk`` about 110 ps at SS (sign-off of release 1.3's
frozen layout, full13). After the ECO ``core_clk`` arrives at 393 ps at SS and
235 ps at FF, and ``hclk`` at 111 ps at SS (eco13). The Liberty views carry
these as the clock's latency to the port registers.

Inside the block the worst hold slack after the ECO is 7.6 ps at FF and
14.0 ps at SS (eco13). The Liberty views carry only the ports' arcs, so a flat
timing run of the top level, which reads the block's netlist and SPEF with the
top's own clock arrival and on-chip variation, judges those internal paths
again and can find less margin than the block's own sign-off. The sign-off
command's closing notes (section asap7, at 20,000 cells and more) report hold
inside a block 4 to 6 ps worse in flat timing than alone, which would take
most of this margin. Hold inside the block has not been timed flat with a
top level, so run that check, with the internal paths, before tape-out.

Resets
======

``core_rst_n`` may be asserted and released at any time, because it is
synchronized inside. The core's flops are reset synchronously, so hold
``core_rst_n`` low for at least two ``core_clk`` periods while ``core_clk``
runs. The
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

Power and supply
================

There is one always-on supply. ``VDD`` and ``VSS`` are the block's M8 and M9
straps, at a 10.8 um pitch, which are its supply pins, and the top level joins
its grid to them. The block's signals use M2 to M7.

The block holds 19 SRAM macros of the PDK. They come as abstracts with a
typical timing view only, and no layout. The GDS carries them as empty cells,
and every timing and power figure that rests on them is an estimate. Sign-off
adds the fixed power below to each macro's Liberty power (195.1 mW for the 19
macros in all, run eco13), and the hand-off's ``macro_power.csv`` gives both
parts for each instance.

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

The block's power comes from the testbench's workload run at the signed-off
period, with the macros' power counted as sign-off's model of them gives it.
The block is held to a static drop of 3 % of 0.7 V (21 mV) per rail, measured
from its own M9 supply pins with ideal supplies there. The top level's drop to
those pins adds to the block's, so share out the budget against the block's
measured figures in ``block_power.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (full13)
     - ECO layout (eco13)
   * - Power at the workload
     - 213.8 mW
     - 214.5 mW
   * - Static drop, VDD
     - 1.69 % (11.8 mV)
     - 1.69 %
   * - Static drop, VSS
     - 1.69 % (11.8 mV)
     - 1.69 %

Keep-out
========

A square of 63.56 x 63.72 um, from (74.088, 73.980) to (137.646, 137.700) um
from the block's lower-left corner, is reserved for the GPU's process and
thermal monitor. Inside it the block has no cell, macro, row or M1 to M4
shape, power included, so the monitor may use M1 to M4 there. The block's own
wires cross it on M5 to M7, and its straps on M5 and above. No top-level wire
may enter it below M5 except the monitor's own.

Monitor
=======

The block carries the monitor's 16 signals between the keep-out and the top
level and gives it supply from its own grid. Each feedthrough is buffers
alone: ``mon_ctrl_out[i]`` follows ``mon_ctrl_in[i]`` and ``mon_status_out[i]``
follows ``mon_status_in[i]`` at all times, in every mode and through both
resets (Interface specification, section Monitor feedthroughs). Locations
below are in um from the block's lower-left corner, and each pin is one
rectangle.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 54

   * - Pin
     - Direction
     - Layer
     - Rectangle
   * - ``mon_ctrl_in[0]``
     - input
     - M7
     - 57.088, 0.000 to 57.120, 0.070
   * - ``mon_ctrl_in[1]``
     - input
     - M7
     - 57.344, 0.000 to 57.376, 0.070
   * - ``mon_ctrl_in[2]``
     - input
     - M7
     - 57.600, 0.000 to 57.632, 0.070
   * - ``mon_ctrl_in[3]``
     - input
     - M7
     - 57.856, 0.000 to 57.888, 0.070
   * - ``mon_ctrl_in[4]``
     - input
     - M7
     - 58.112, 0.000 to 58.144, 0.070
   * - ``mon_ctrl_in[5]``
     - input
     - M7
     - 58.368, 0.000 to 58.400, 0.070
   * - ``mon_ctrl_in[6]``
     - input
     - M7
     - 58.624, 0.000 to 58.656, 0.070
   * - ``mon_ctrl_in[7]``
     - input
     - M7
     - 58.880, 0.000 to 58.912, 0.070
   * - ``mon_ctrl_out[0]``
     - output
     - M3
     - 75.996, 73.710 to 76.014, 73.980
   * - ``mon_ctrl_out[1]``
     - output
     - M3
     - 76.572, 73.710 to 76.590, 73.980
   * - ``mon_ctrl_out[2]``
     - output
     - M3
     - 77.148, 73.710 to 77.166, 73.980
   * - ``mon_ctrl_out[3]``
     - output
     - M3
     - 77.724, 73.710 to 77.742, 73.980
   * - ``mon_ctrl_out[4]``
     - output
     - M3
     - 78.300, 73.710 to 78.318, 73.980
   * - ``mon_ctrl_out[5]``
     - output
     - M3
     - 78.876, 73.710 to 78.894, 73.980
   * - ``mon_ctrl_out[6]``
     - output
     - M3
     - 79.452, 73.710 to 79.470, 73.980
   * - ``mon_ctrl_out[7]``
     - output
     - M3
     - 80.028, 73.710 to 80.046, 73.980
   * - ``mon_status_in[0]``
     - input
     - M3
     - 80.604, 73.710 to 80.622, 73.980
   * - ``mon_status_in[1]``
     - input
     - M3
     - 81.180, 73.710 to 81.198, 73.980
   * - ``mon_status_in[2]``
     - input
     - M3
     - 81.756, 73.710 to 81.774, 73.980
   * - ``mon_status_in[3]``
     - input
     - M3
     - 82.332, 73.710 to 82.350, 73.980
   * - ``mon_status_in[4]``
     - input
     - M3
     - 82.908, 73.710 to 82.926, 73.980
   * - ``mon_status_in[5]``
     - input
     - M3
     - 83.484, 73.710 to 83.502, 73.980
   * - ``mon_status_in[6]``
     - input
     - M3
     - 84.060, 73.710 to 84.078, 73.980
   * - ``mon_status_in[7]``
     - input
     - M3
     - 84.636, 73.710 to 84.654, 73.980
   * - ``mon_status_out[0]``
     - output
     - M7
     - 59.136, 0.000 to 59.168, 0.070
   * - ``mon_status_out[1]``
     - output
     - M7
     - 59.392, 0.000 to 59.424, 0.070
   * - ``mon_status_out[2]``
     - output
     - M7
     - 59.648, 0.000 to 59.680, 0.070
   * - ``mon_status_out[3]``
     - output
     - M7
     - 59.904, 0.000 to 59.936, 0.070
   * - ``mon_status_out[4]``
     - output
     - M7
     - 60.160, 0.000 to 60.192, 0.070
   * - ``mon_status_out[5]``
     - output
     - M7
     - 60.416, 0.000 to 60.448, 0.070
   * - ``mon_status_out[6]``
     - output
     - M7
     - 60.672, 0.000 to 60.704, 0.070
   * - ``mon_status_out[7]``
     - output
     - M7
     - 60.928, 0.000 to 60.960, 0.070

The south pins lie among the AHB-Lite pins, so wire them with the fabric. The
keep-out pins are M3 stubs that end on the keep-out's south edge, on M3 tracks
16 apart. Bring each of the monitor's wires onto its stub end on, on M3 at the
stub's x, so that it overlaps the stub's end. The abstract leaves a notch in
its M3 obstruction around each stub's end for that.

Supply
------

The monitor takes ``VDD`` and ``VSS`` from the block's M5 straps that cross the
keep-out, which the abstract shows as supply pin shapes on M5: 12 ``VSS``
straps at x = 75.840 + 5.4 k um and 12 ``VDD`` straps at
x = 76.032 + 5.4 k um (k = 0 to 11), each 0.12 um wide and running the whole
height of the keep-out. Run the monitor's M4 supply rails under them and drop
V4 vias from those rails onto the straps. The vias are your shapes, since the
monitor's own layout ends at M4, and their M5 enclosure must stay inside the
strap. The monitor may draw 1 mW.

Placing the monitor
-------------------

The abstract ``nampa_pbc.lef`` leaves M1 to M4 and the implant layers open
over exactly the keep-out, so a monitor of up to 58.32 x 58.32 um, centered
in the keep-out with about 2.6 um all round for its wires to reach the stubs,
fits. M5 stays open along the supply straps, and M5 to M9 are obstructed
elsewhere. The kit's technology LEF defines no overlap layer, so the abstract
cannot give the block's outline less the keep-out. Place the monitor as a
fixed instance inside the block's rectangle: OpenROAD's database and routers
accept the overlap and obey only the obstructions, but a top-level overlap
check between hard macros will flag it, and you must waive that one case.
This stays open.

Route the monitor's signals on M2 to M4 inside the keep-out and join its
supply with your power connection step, not the signal router: OpenROAD's
global router skips a net whose two pins overlap in plan view, as the
monitor's M4 rails and the block's straps do. Keep the vias clear of the strap
ends at the keep-out's north and south edges, where the M5 obstruction
resumes. ``make abstract-check`` builds this top level in a plain OpenROAD
session with a 58.32 x 58.32 um monitor abstract (``tests/cases/monitor.lef``):
it routes the 16 signals (63 um of wire, no violation), drops 20 V4 vias for
each supply, traces every net and finds no open, no wire across a block
obstruction and no monitor shape below M5 outside the keep-out. It failed on
release 1.1's abstract, which has no monitor pins and closes the keep-out, and
fails on the tool's own abstract, whose obstructions cover the stubs.

Timing
------

Each feedthrough is bounded to 500 ps at every corner, with no hold promise.
The bound is in the self-contained SDC of both modes and the Liberty views
carry each feedthrough's arc. With one synchronizer per bit, a word that
changes can be read as a mix of old and new bits for one fabric cycle,
whatever the skew, so qualify what you read: by two equal successive samples,
a qualifier bit that the monitor changes last, or a Gray-coded word. The
block's 500 ps is a fifth of the fabric period, and the monitor's output skew
and your wires share the rest. The block assumes a ``BUFx2_ASAP7_75t_L``
driving each input and 4 fF on each output, as for its other ports.

Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 0 to 14 hold the ``core_clk`` flops, balanced in length, and chain 15
holds the ``hclk`` flops. Every scan flop has a QN output only, so a chain of
odd length inverts its data. In the ``shift`` mode ``scan_en`` is 1 and both
clocks run at 100 MHz. ``scan_en`` must be held at 0 in functional operation.
The ECO keeps every flop and chain as frozen: chains 0 to 14 hold 1,662 or
1,663 flops and chain 15 holds 246. No mode times the fall of ``scan_en``
before a capture edge, so lower it at least one shift period (10 ns) ahead of
the capture edge. Its buffer tree reaches the last SE pin 1.54 ns after the
port at SS.

Kit update
==========

The late kit update bans every xp33-drive cell at every Vt, and the AOI333 and
OAI333 cells, and raises wire capacitance by 12 % on M1 to M3 and 8 % on M4 to
M7. The views come from an ECO on the frozen routed database that replaced
each of the 38,482 banned instances of release 1.3's frozen layout. Of
these, 34,744 took the same function at an allowed drive in place, and 3,738
of functions that exist only at the xp33 drive became small groups of allowed
cells. The outline, pins, macros,
keep-out and power grid are as frozen. ``changed_instances.tsv`` lists every
instance added, removed, resized or moved against the frozen database, and
the README gives the counts and the sign-off of both layouts.

Views
=====

``make handoff`` builds these views from the ECO's database into
``build/handoff/``. Each timing view is written in a session of its own, from
the constraints without ``set_driving_cell``, so that the top level reads the
block's own arcs. ``make handoff`` then compares the three timing views arc by
arc and fails unless each clock-to-output and clock insertion arc is slower at
SS than at TT and at TT than at FF, with FF at most 0.9 of SS, since a view
written with several corners loaded can carry the slow corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``nampa_pbc.gds``
     - the block's layout, with the memories as empty cells
   * - ``nampa_pbc.lef``
     - the abstract, written by ``flow/abstract.py`` from the layout tool's:
       the outline, signal pins on M4 and M7 at the edges and the monitor's
       M3 stubs at the keep-out, supply pins on M8 and M9 and on M5 over the
       keep-out, and obstructions that leave M1 to M4 and the implant layers
       open over the keep-out and M5 open over its supply shapes
   * - ``nampa_pbc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing of the block's ports at SS (0.63 V, 100 C), TT and FF
   * - ``nampa_pbc.v``
     - the routed netlist, with the scan chains stitched
   * - ``nampa_pbc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed block, sign-off's own extraction with the
       updated rules. The kit's rules hold one corner, so the three files
       are the same extraction.
   * - ``func_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``, and ``shift_ss.sdc`` to
       ``shift_ff.sdc``
     - the constraints of each mode at each corner as sign-off times them, in
       plain SDC (section Constraints)
   * - ``macro_power.csv``
     - each macro instance with the power that sign-off gives it
   * - ``block_power.txt``
     - the block's power at the workload and its static drop per rail, from
       the ECO's sign-off
   * - ``changed_instances.tsv``
     - every instance that the ECO added, removed, resized or moved

To rebuild them from a clean checkout, run ``make signoff`` (which builds and
signs off the frozen design and the ECO) or, with both already built and the
ECO signed off, ``make handoff``.

Constraints
===========

The constraint files are written from the ECO's database, sign-off's
extraction and the block's own constraints, one for each mode and corner
(``func_ss.sdc`` for the ``func`` mode at SS, and so on). Each holds the
clocks, uncertainties, derates, drivers, loads, case analysis, exceptions, the
monitor's bounds and the port budgets of its mode, in ps and fF, with the
clocks propagated. The ``func`` files hold ``scan_en`` at 0, as sign-off
does. The files source nothing and use no variable, so you can read them in
any timing session with the block's netlist and SPEF.

Sign-off counts each port budget from the clock at one register, which it
chooses in each corner's session as the one nearest that corner's mean
arrival, and each file names the same register as sign-off at its corner.
Release 1.1 wrote one file for every corner, counting from the register
nearest the mean at SS, TT and FF together. On release 1.2's ECO that
register stood about 1 ps from the mean at FF, and hold at an AHB input read
6.091 ps against sign-off's 7.127 ps, which failed the check below, so the
files are now written one corner at a time.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the registers, SS / TT / FF
   * - ``core_clk``
     - 393.1 / 292.1 / 234.6 ps
   * - ``hclk``
     - 111.0 / 81.5 / 64.7 ps

``make handoff`` times the files of SS and FF in an OpenSTA session that reads
only the netlist, the hand-off SPEF, the Liberty of the kit's cells and of the
macros at that corner, and the file. It fails unless every worst slack is
within 1 ps of sign-off's. The figures below are against sign-off's run
``eco13`` of release 1.3's ECO. Only the setup at FF differs, by 0.074 ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off
     - Setup, OpenSTA
     - Hold, sign-off
     - Hold, OpenSTA
   * - ``func`` at SS
     - 69.924 ps
     - 69.924 ps
     - 14.004 ps
     - 14.004 ps
   * - ``func`` at FF
     - 248.229 ps
     - 248.303 ps
     - 7.592 ps
     - 7.592 ps
   * - ``shift`` at SS
     - 333.851 ps
     - 333.851 ps
     - 14.004 ps
     - 14.004 ps
   * - ``shift`` at FF
     - 412.534 ps
     - 412.534 ps
     - 7.592 ps
     - 7.592 ps

Two inputs must be as sign-off reads them. The SPEF is sign-off's own
extraction, because the ECO's report extraction reads the same rules but
gives the nets about 14 % more capacitance, and with it ``func`` read 38.9 ps
of setup slack at SS instead of 50.6 on release 1.0's ECO. OpenSTA passes no rising edge through an
ICG whose SE is held at 1, because the true condition of its falling-only arc
disables the default arc. With the kit's Liberty as it is, the ``shift`` mode
therefore leaves the registers behind the 43 clock gates untimed, and its hold
slack at SS reads 18.1 ps instead of 11.7. The check reads the sequential cells
with that condition taken off, as sign-off does, and you need the same to time
the ``shift`` mode at the top level.

``make handoff`` needs the ECO's whole sign-off in ``build/signoff/eco``. To
hold the constraints to another run, such as one of ``--only slack``, set
``HANDOFF_SLACK_REPORT`` to its ``report.json`` and ``HANDOFF_PARASITICS`` to
its ``parasitics`` folder.
