==============
Nampa-PBC plan
==============

Nampa-PBC is the parameter-buffer compactor of one GPU tiling unit. It takes
blocks of transformed geometry from the geometry pipe, finds which of the 16
tiles of the block's 4 x 4-tile window each triangle touches, and writes one
compacted record per tile to the parameter-buffer writer. A record holds only
the vertices that its tile uses, and the tile's triangles with their indices
renumbered densely.

The design is one flat level, ``nampa_pbc``, built in the ASAP7 PDK for
1.067 GHz (0.937 ns) at the slow corner (SS, 0.63 V, 100 C). It has about
50,000 placed standard cells and 19 SRAM macros. You will find the behaviour at
the ports and registers, with the data formats, in the Interface specification.

Units and pipeline
==================

A block is written into a free frame as it arrives. The union unit marks which
tiles use each vertex, and at the end of the block writes one keep vector per
tile to the keep RAM. The frame allocator then queues the block twice, once
for the passes and once for the gather. In a pass every lane takes one tile,
and the broadcast reads the block's triangles from its triangle frame, one per
cycle, to all lanes in lockstep. The gather writes each tile's header and
vertex beats into the output FIFO, and the arbiter merges them with the lanes'
index beats onto the output.

.. list-table::
   :header-rows: 1
   :widths: 16 18 50 16

   * - Unit
     - Module
     - Job
     - Rate
   * - Ingress
     - ``pbc_ingress``
     - Takes ``vin_*`` and ``tin_*`` beats into the block's frame and detects
       the end of the block (both last beats taken)
     - 1 vertex and 1 triangle per cycle
   * - Union unit
     - ``pbc_union``
     - Tests each triangle against the 16 tiles, ORs the hits into 64
       per-vertex tile masks (1,024 flops), counts each tile's triangles, and
       writes the 16 keep vectors at the end of the block
     - 1 triangle per cycle, then 16 cycles of copy-out
   * - Prefix-sum unit
     - ``pbc_prefix_sum``
     - Dense index of every kept vertex of a tile, the record layout of the
       block, and the fill of the lanes' shadow remap tables
     - 8 entries per cycle
   * - Broadcast
     - ``pbc_broadcast``
     - Reads the pass's triangles and sends one record per cycle to all lanes
     - 1 triangle per cycle
   * - Tile lanes
     - ``pbc_lane`` x ``NUM_LANES``
     - Box filter, three 64-entry remap lookups, packing of triples into index
       beats
     - 1 triangle per cycle each
   * - Gather unit
     - ``pbc_gather``
     - Walks a tile's keep vector, reads the kept vertices, writes header and
       vertex beats into the output FIFO
     - 1 beat per cycle
   * - Arbiter
     - ``pbc_arbiter``
     - Output FIFO control and round robin over the FIFO and the two index
       buses onto ``pb_*``
     - 1 beat per cycle
   * - Frame allocator
     - ``pbc_frame_alloc``
     - Gives a free frame to each new block, counts the parts still to be
       written, releases the frame at zero
     - 1 allocation and 1 release per cycle
   * - Register file
     - ``pbc_regs``
     - AHB-Lite slave on ``hclk`` with ``CTRL``, ``OUT_BASE`` and the status
       counts
     - no wait state
   * - Crossings
     - ``pbc_cdc``
     - Configuration into ``core_clk``, status counts out to ``hclk``
     -

Passes
------

A pass gives one lane to each tile, so a block needs ceil(16 / ``NUM_LANES``)
passes. Each lane holds an active and a shadow remap table of 64 entries of 6
bits. While a pass runs, the prefix-sum unit fills the shadow tables for the
next pass, 8 entries per cycle. It fills only the G groups of 8 entries up to
the highest index that the block keeps, counting indices at or above the
block's vertex count V. A pass of N triangles therefore takes
max(N, ``NUM_LANES`` x G) cycles. With 8 lanes a full block takes two passes
of 128 cycles, so a block enters every 256 cycles.

A lane has three stages and a buffer. L0 registers the broadcast record, L1
does the box test and the three lookups, and L2 packs triples into a 252-bit
accumulator. A two-beat buffer holds finished index beats with their
addresses. A lane makes at most one beat per 14 kept triangles, plus one
partial beat at the end of a pass.

The broadcast stalls all lanes only when a lane could otherwise make a beat
that it has no room for. The stall is computed a cycle ahead from registered
lane state, so that it never crosses the block in one cycle. With the
arbiter's round robin it never fires while the writer is ready.

Union unit
----------

The union unit registers the triangle, decodes the three indices to one-hot
and the box to a 16-bit hit mask in a second stage, and updates the masks in a
third. The decoded vectors are registered again and replicated by quadrant of
the mask array, so no net drives more than 256 flops.

Gather and output
-----------------

The gather reads one vertex frame per cycle. Each pair of vertex frames has a
2:1 read multiplexer and a register in its channel, and the two pairs of a row
merge in the row's second channel. Only two 256-bit buses therefore run east
to the FIFO. The lanes' index beats are collected by a multiplexer distributed
along each column of four lanes, so two index buses reach the arbiter.

The output FIFO is one 128-entry queue whose even and odd entries lie in the
two output macros. It takes one beat in and gives one beat out every cycle. A
read has priority, and a write that meets a read on the same macro waits in a
one-beat staging register until the next cycle, when the read has moved to the
other macro. Every beat moves on its own, so a lone last beat never waits for a
partner. Beats bypass the macros while the queue holds fewer than two. A small
descriptor queue beside the FIFO gives each beat its address at the read side.
A two-entry skid register at the east edge drives ``pb_*``, and ``pb_ready``
selects between its entries.

Frames
------

A frame is a vertex frame, a triangle frame and the 16 keep-RAM words with the
same number. Frames are allocated in ring order and released in block order.
A frame is released when every part of its block is written. The gather counts
one part per tile. The lanes count one part per tile too, but only at the end
of the pass, after the pass's last triangle has been read, so that a new block
never overwrites triangles that a pass still reads.

Lane count
----------

``NUM_LANES`` can be 6 to 8. It is chosen after the first synthesis to come
nearest 50,000 placed standard cells. The lanes are about two thirds of the
cells, so if the first count at 8 lanes is C and one lane is L cells, n lanes
give about C - (8 - n) x L. Note that 6 or 7 lanes need three passes, so a full
block then takes 384 cycles instead of 256.

The first synthesis (SS, LVT, high effort) counted 88,289 cells at 8 lanes,
26,698 of them flops, and 74,972 and 83,127 cells when the same RTL was
synthesized with 6 and 7 lanes. Placement adds about 9 % for repair, and the
clock tree and hold repair more again, so no lane count comes near 50,000
placed cells. The flops alone (23,000 to 27,000) are half of that figure.
``NUM_LANES`` is therefore 8. Six lanes would be nearest the estimate, but they
take 384 cycles a block, which breaks the specification's limit of 256 cycles,
and save only 15 % of the cells. The limits' planned size of 100,000 cells
holds the 8-lane netlist with room to spare.

Memories
========

Every macro sits behind a wrapper (``pbc_sram_64x256``, ``pbc_sram_128x64``,
``pbc_rf_128x64``). The project has its own behavioral model of each macro,
because the PDK ships none with the right ports.

.. list-table::
   :header-rows: 1
   :widths: 18 26 16 8 14 18

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Use
   * - Vertex frames
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 8
     - 12,449
     - one block's vertices each
   * - Output FIFO
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
     - 128 beats of header and vertex data
   * - Triangle frames
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 8
     - 2,889
     - one block's triangles each
   * - Keep RAM
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - 1
     - 281
     - keep vectors of all frames, address {frame, tile}
   * - Total
     -
     -
     - 19
     - 18,731
     -

Only the union unit writes the keep RAM. Its single read port is shared by the
prefix-sum unit and the gather, and the prefix-sum unit goes first. A read and
a write of the same word in one cycle return the old word. The ingress always
writes a different triangle frame from the one that the broadcast reads.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``core_clk``
     - 0.937 ns
     - 28 ps, 8 ps
     - everything but the register file
   * - ``hclk``
     - 2.5 ns
     - 75 ps, 8 ps
     - ``pbc_regs`` and its side of ``pbc_cdc``

The two clocks are asynchronous. Every crossing goes through a two-flop
synchronizer wrapper (``pbc_sync``). Configuration crosses into ``core_clk``
and the status counts cross out to ``hclk`` as held data under four-phase
request and acknowledge handshakes. The held data is not cleared by the
sender's reset and changes only while its channel is idle, so a receiver never
captures a mix of old and new bits. A receiver's reset clears its acknowledge,
which its sender could take as the end of a handshake. The status sender
therefore restarts and waits 31 cycles when ``hresetn`` is seen, as it does
after a core reset. The configuration sender runs on the slower clock, so the
core always sees its request low before it can rise again, and a send lost to a
core reset is repeated when the core asks for its configuration. Outside a
block, the ingress holds both readies low for the cycle after a configuration
is captured, because they would otherwise be loaded from the copy of ENABLE
that the capture replaces. Crossing paths are bounded by
``set_max_delay -ignore_clock_latency 0.937`` with ``set_false_path -hold``,
never by a clock group.

``core_rst_n`` is asserted asynchronously and enters a reset synchronizer
wrapper (``pbc_reset_sync``) built from ordinary flops. Every other core flop
uses the synchronized reset synchronously, because the PDK's scan flops have
no asynchronous reset. The port handshake flops (``vin_ready``, ``tin_ready``,
``pb_valid``) enter reset one cycle before the logic behind them and leave it
together with that logic, so no beat moves in the cycle in which reset takes
effect.

``hresetn`` is the AHB-Lite reset. The fabric releases it on an ``hclk`` edge,
so it is timed as an AHB input and resets the register file directly. It is
also synchronized into ``core_clk``, where the core ignores the configuration
channel while it is low. What each reset alone does is given in the Interface
specification, section Resets.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
from their own ports and ``scan_en`` is 1.

Sizes and margins
=================

Outline
-------

Utilization is the standard-cell area plus the macro area, over the core area
less the keep-out, with taps and fill left out. The first estimate, 50,000
cells at about 0.19 um2, gave a 293.3 x 195.5 um outline. The first synthesis
counted 88,289 cells at 8 lanes, so the outline is sized from the synthesized
netlist instead.

The outline was sized from the scan netlist of run L, with each flop counted at
the area of the scan flop that replaces it. A 3:2 outline was chosen so that
this scan netlist and the macros fill 52 % of the area outside a keep-out of
6 %. The height was rounded to whole steps of 2.16 um, which keeps the north
row on the row and M4 track grids, and the width was set so that the FIFO
macro, flush with the east edge, has its pins on track. The derivation is
given below. Since RTL freeze the outline is a limit of the specification
(``die_area_um2`` from 67,232 to 67,233 um2), so the floorplan stage takes the
die and core as fixed figures from ``flow/outline.tcl`` and no longer sizes
them. The floorplan check fails on any outline that differs from those figures
(``make check-outline-fails`` widens the die by one site to show it).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Quantity
     - Arithmetic
     - Value
   * - Macro area
     - 10 x 33.25 x 46.8 + 8 x 16.72 x 21.6 + 8.36 x 33.6
     - 18,731 um2
   * - Cell area of the scan netlist
     - 12,292.7 synthesized + 1,835.7 for the scan flops
     - 14,128 um2
   * - Area outside the keep-out
     - (14,128 + 18,731) / 0.52
     - 63,191 um2
   * - Outline before rounding
     - 63,191 / (1 - 0.06)
     - 67,225 um2
   * - Width before rounding
     - sqrt(1.5 x 67,225)
     - 317.55 um
   * - Height
     - 317.55 / 1.5 = 211.70, rounded to 98 steps of 2.16
     - 211.680 um
   * - Width
     - FIFO macro at 317.55 - 33.25 = 284.30, on track at 284.364, plus 33.25
     - 317.614 um
   * - Die
     - 317.614 x 211.680
     - 67,232.5 um2
   * - Core
     - 317.574 (5,881 whole sites) x (211.680 - 2 x 0.27)
     - 67,052.6 um2

The core is the die less one row north and south, so that the edge rails and
their vias lie inside the die. The scan netlist grows in placement, the clock
tree and hold repair, so you measure utilization on the built layout.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Arithmetic
     - Value
   * - Keep-out
     - 63.56 x 63.72
     - 4,050 um2
   * - Core less the keep-out
     - 67,052.6 - 4,050
     - 63,003 um2
   * - Cell area at placement, run 0
     -
     - 15,131 um2
   * - Utilization at placement, run 0
     - (15,131 + 18,731) / (67,232.5 - 4,050)
     - 53.6 %
   * - Cell area routed, run N
     -
     - 15,424 um2
   * - Utilization routed, run N
     - (15,424 + 18,731) / (67,232.5 - 4,050)
     - 54.1 %

Run 0 counted the whole die as core, because its rows still reached the north
and south edges. The floorplan check allows 51.5 to 54.5 %. Rounding to sites
and rows moves the 52 % by under 0.5 points, and repair may add up to 10 % to
the cell area, about 2.5 points. Sign-off counts utilization its own way and
gave 51.3 % on run N (full5).

RTL freeze
----------

RTL freeze is declared at the netlist synthesized from the RTL of commit
90137ac and later. Commit 90137ac is the last one that changed the logic in
``rtl/``. Two assertions on the configuration and status crossings were added
after freeze, and synthesis ignores them, so the netlist is the same file as
before. The outline is fixed at freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 317.614 x 211.680 um
   * - ``die_area_um2``
     - 67,232.5
   * - Core
     - 317.574 x 211.140 um, 67,052.6 um2
   * - Utilization
     - 54.1 %, routed run N

After freeze you change the RTL only for a reason from a report, a review or a
failing test.

Keep-out
--------

The keep-out is 6 % of the outline, 0.06 x 67,232.5 = 4,034 um2, a square of
63.51 um. Its center is one third of the width in from the west edge and half
the height up. Its edges snap outward to whole sites (0.054 um) in x and whole
rows (0.27 um) in y.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Span in x
     - 74.088 to 137.646 um
   * - Span in y
     - 73.980 to 137.700 um
   * - Size
     - 63.56 x 63.72 um, 4,050 um2
   * - Center
     - (105.87, 105.84) um
   * - Share of the outline
     - 6.02 %

The floorplan check accepts 6 to 6.5 % of the outline, with the center within
0.3 um of its place.

Rows and channels
-----------------

Each macro row holds two facing pairs of vertex frames, a 20 um channel inside
each pair, a 10 um gap between the pairs, and a 20 um channel before the output
macro. A row is therefore 5 x 33.25 + 3 x 20 + 10 = 236.25 um long. Flush with
the east edge, it leaves 317.61 - 236.25 = 81.4 um for the west column. Each
macro then moves by under a gcell so that its pin edge lies on an M5 track,
which changes the channels and the gap by under 0.4 um. The band between the
two rows is 211.68 - 2 x 46.8 = 118.08 um high and holds the keep-out with
27.18 um to spare above and below it.

The channels were first planned at 15 um. Run 0 built them so, and their mouths
overflowed by one or two tracks in global routing, so they are 20 um wide.

About 530 wires leave a channel toward the middle band (an estimate). They are
the 256-bit write bus, the 256-bit read bus and about 16 address and enable
wires, and they run north or south on the vertical layers. The ASAP7
technology LEF gives M3 a pitch of 0.036 um, M5 0.048 um and M7 0.064 um, so a
20 um channel has 555 + 416 + 312 = 1,283 vertical tracks, and the channel's
wires take 41 % of them.
Global routing holds back 20 % of M3 and M5 and 10 % of M7, which leaves about
1,056 tracks, and the wires take 50 % of those. The macros block M1 to M4 only,
so M5 and M7 also run over them.

If the rows need more width than 52 % utilization gives, you rearrange the
rows rather than change the utilization. The floorplan script stops when the
triangle frames do not fit west of the keep-out between the rows, as happens
when a smaller netlist shrinks the outline.

Timing budget
-------------

A core path at SS has 937 - 28 = 909 ps after the setup uncertainty. An LVT
``SDFHx1`` takes about 80 ps of clock-to-Q plus setup (about 55 ps and 25 ps in
the PDK's tables), and the 5 % on-chip variation on cells and nets takes about
40 ps more. About 790 ps are left for logic and wires.

The macros have only a typical view, so they carry a derate of 10 %. Their
218 ps clock-to-output becomes 240 ps and their 50 ps setup and hold become
55 ps. These figures, and every margin below that uses them, are estimates.

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Arithmetic
     - Inside the block
   * - ``vin_*``, ``tin_*`` to the first flop
     - 937 - 375 - 28
     - about 530 ps
   * - Clock to ``pb_*`` outputs
     - 937 - 470 - 28
     - about 440 ps
   * - ``pb_ready`` to the skid register's select
     - 937 - 470 - 28
     - about 440 ps
   * - AHB address phase to the data-phase registers
     - 2,500 - 1,250 - 75
     - about 1.17 ns

Every output comes from a flop. Every input reaches a flop through at most a
short decode, except the two budgeted paths in the table (the AHB address-phase
decode into ``hrdata``, ``hreadyout`` and ``hresp``, and ``pb_ready`` into the
skid register).

SRAM clock offset
-----------------

About 3,370 macro input pins (10 x 264 + 8 x 73 + 144) need 55 ps of hold at
every corner, or 63 ps with the hold uncertainty. Without help each would need
a delay cell or two, because a flop's clock-to-Q at FF (0.77 V) is only about
29 ps. The macro clock pins are therefore hung on a branch taken off the trunk
ahead of the register tree, so that they are clocked early.

The offset is sized at FF, where the clock buffers are fastest. At 50 ps the
hold need drops to 63 - 50 = 13 ps, which a flop's own clock-to-Q covers with
about 14 ps left for skew. The same branch gives a larger offset at SS, because
its delay buffers slow down more than the register tree does. Run N measured
the offset of the earliest and latest macro against the registers' mean
arrival at the clock tree stage.

.. list-table::
   :header-rows: 1

   * - Corner
     - Macro clock offset (run N)
   * - SS
     - 145.6 to 177.1 ps
   * - FF
     - 64.4 to 102.5 ps

A macro input path loses the offset that a read path gains. At SS the worst
macro input has 909 - 177 (offset) - 55 (macro setup) - 55 (clock-to-Q) =
622 ps before on-chip variation, and about 580 ps after it, for its logic and
wires. The earliest macro leaves 653 ps and about 610 ps. A read path gains
146 to 177 ps at SS. Hold on macro inputs that the offset does not cover is
repaired with delay cells in the channels, and those cells are counted in the
run records. Run N needed none.

IR budget
---------

The static drop limit is 3 % of 0.7 V, 21 mV per rail, at the typical corner
(TT, 0.7 V, 25 C). The macros draw 10 x 9 + 9 x 5 = 135 mW (the keep RAM is
counted at the 128x64 figure), about 193 mA, on top of the cells' own power
from the workload run. In a hierarchy the drop limit is shared between the
levels, because their drops add. This block is one flat level, so the whole
21 mV is its own, measured from its supply pins.

Floorplan
=========

The data flows west to east. The geometry pipe enters at the middle of the
west edge, the triangle frames sit west of the keep-out, the lanes east of it,
and the gather, arbiter and FIFO read side at the east end, next to the
``pb_*`` pins. The two macro rows lie along the north and south edges, flush
with the east edge. The floorplan script derives every position from the
outline, puts each macro's pin edge on an M5 track, and finds each macro by its
instance name. Positions below are those of the built outline. The placer
places the units, and no region holds them where the figure shows them.

.. code-block:: text

   y=211.68 +--------+--------+----+--------+---+--------+----+--------+----+--------+
            | union  |   V0   | ch |   V1   |gap|   V2   | ch |   V3   | ch |   O0   |
   y=164.88 |        +--------+----+--------+---+--------+----+--------+----+--------+
            |        +-------+                                                       |
   west     |        | T0 T1 | +--------+ +--+                                       |  east
   vin_*    |ingress | T2 T3 | |keep-out| |K |  prefix sum  broadcast  gather        |  pb_*
   tin_*    |        | T4 T5 | | 64x64  | |  |  lanes 0-3   lanes 4-7  arbiter       |
            |        | T6 T7 | +--------+ +--+                         FIFO, skid    |
            |        +-------+                                                       |
   y=46.8   | regs   +--------+----+--------+---+--------+----+--------+----+--------+
            |        |   V4   | ch |   V5   |gap|   V6   | ch |   V7   | ch |   O1   |
   y=0      +--------+--------+----+--------+---+--------+----+--------+----+--------+
   x (um)   0        81.4                   167.7                      284.4     317.6
             h*, hclk, resets, scan        core_clk

In the figure T0 to T7 are the triangle frames, V0 to V7 the vertex frames, O0
and O1 the output FIFO macros and K the keep RAM.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Macro
     - Instance
     - Lower-left corner (um)
     - Orientation
   * - V0, V1, V2, V3
     - ``gen_frame[0..3].u_vertex_ram``
     - x 81.386, 134.460, 177.722, 230.796, y 164.880
     - MY, R0, MY, R0
   * - O0
     - ``gen_fifo_bank[0].u_fifo_ram``
     - x 284.364, y 164.880
     - R0
   * - V4, V5, V6, V7
     - ``gen_frame[4..7].u_vertex_ram``
     - x as V0 to V3, y 0
     - as V0 to V3
   * - O1
     - ``gen_fifo_bank[1].u_fifo_ram``
     - x 284.364, y 0
     - R0
   * - T0 to T7
     - ``gen_frame[0..7].u_triangle_ram``
     - left column x 28.940, right column x 55.260, rows at y 128.160 (T0,
       T1), 106.080, 84.000 and 61.920 (T6, T7)
     - left column MY, right column R0
   * - Keep RAM
     - ``u_keep_ram``
     - x 139.876, y 89.040
     - MY

The triangle frames form a 2 x 4 block about 2 um west of the keep-out,
centered on the die's height. Frames in a column stand 0.48 um apart, because
the lowest pin of a frame lies 48 nm above its edge and the router cannot reach
it beside an abutting frame. The keep RAM sits about 2 um east of the keep-out,
centered on the die's height.

The fakeram pins all lie on one edge, on M4, so the macros stay R0 or MY and
never turn by 90 degrees. Each vertex pair faces its channel, where the pair's
read register and the write-bus repeaters are placed. The triangle frames face
each other in pairs across a 10 um channel. The channel between V3 (V7) and O0
(O1) takes the FIFO's pins, and the keep RAM's pins face east toward the
prefix-sum unit.

The keep-out holds no cell, macro, row or M1 to M4 shape, power included. Its
rows are removed, with one more row above and below, because a row's rail
straddles its edge. Elsewhere rows keep 1.5 um from a macro's side, and pieces
under 2 um are dropped. M5 to M7 may cross the keep-out. The triangle broadcast
leaves the T channel, crosses the keep-out on M5 to M7 and is registered again
at each lane. The vertex write bus meets each vertex pair in its channel, and
the read data leaves the four channels toward the gather and the FIFO at the
east end.

.. list-table::
   :header-rows: 1
   :widths: 12 48 25 15

   * - Edge
     - Pins
     - Span
     - Layer
   * - West
     - ``vin_*``, ``tin_*`` (326)
     - middle band, y 48.8 to 162.9
     - M4
   * - East
     - ``pb_*`` (285)
     - middle band, y 48.8 to 162.9
     - M4
   * - South
     - ``h*`` (82), ``hclk``, ``hresetn``, ``core_rst_n``, ``scan_*`` (33)
     - west column, x 2 to 79.4
     - M7
   * - South
     - ``core_clk``
     - the 10 um gap, x about 172.9
     - M7
   * - South
     - ``mon_ctrl_in``, ``mon_status_out`` (16)
     - west column, x 57.1 to 61.0
     - M7
   * - Keep-out's south edge
     - ``mon_ctrl_out``, ``mon_status_in`` (16)
     - x 76.0 to 84.6, y 73.71 to 73.98, ending on the keep-out's edge
     - M3

No macro touches the middle band of the east or west edge. The north and south
pins are on M7, and the grid stage stops if a signal pin touches a supply
shape. Placement puts a ``BUFx2_ASAP7_75t_L`` on every switching port after the
scan stitch, which also isolates the scan outputs from the chains. In run L no
port meets a cell other than its buffer. The supply pins are the M8 and M9
straps of the power grid.

Monitor connections
===================

The GPU places its process and thermal monitor inside the keep-out. The block
carries the monitor's 16 signals between the keep-out and the top level as
feedthroughs, and exposes its own supply straps over the keep-out for the
monitor's supply. The top level confirms the interface. The monitor samples on
its own reference clock, and the top level synchronizes what it reads, so every
signal is slow and asynchronous to ``core_clk`` and ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - Port
     - Bits
     - Direction
     - Pin
   * - ``mon_ctrl_in``
     - 8
     - in, from the top level
     - south edge, M7
   * - ``mon_ctrl_out``
     - 8
     - out, to the monitor
     - keep-out's south edge, M3
   * - ``mon_status_in``
     - 8
     - in, from the monitor
     - keep-out's south edge, M3
   * - ``mon_status_out``
     - 8
     - out, to the top level
     - south edge, M7

Each ``_out`` port is its ``_in`` partner, bit for bit, through buffers alone.
The RTL joins them by a plain assignment, with no logic, register, clock or
reset, so a feedthrough follows its input in every mode and through each reset.
Synthesis maps each assignment to one buffer. The placement stage puts a
``BUFx4_ASAP7_75t_L`` of its own beside each of the 32 pins, 1 um inside the
rows, and marks it so that repair neither removes nor resizes it. The port
buffering alone left each input pin driving its whole route, because it skips
an input whose only load is already a buffer. Every pin therefore sees one
buffer input or output, and the top level's side is the same as for any other
port: a ``BUFx2_ASAP7_75t_L`` drives each input and each output drives 4 fF.

Pins
----

The fabric side is read over the AHB-Lite fabric, so its pins join the bus
pins on the west column's south edge. Release 1.1's pin placement left x 2.8
to 61.5 um of that edge empty. The 16 new pins take its east end, nearest the
keep-out: M7 pins of 0.032 x 0.07 um, like the bus pins, centered at
x = 57.104 + 0.256 i um (i = 0 to 15, four M7 tracks apart), with
``mon_ctrl_in[0..7]`` first and ``mon_status_out[0..7]`` after them. The last
stands 0.64 um west of ``core_rst_n``.

The monitor side stands on the keep-out's south edge (y = 73.98 um). Each pin
is an M3 stub, 0.018 x 0.27 um, on an M3 track over the row that was removed
below the keep-out. It ends on the keep-out's edge, so that the monitor's own
M3 wires meet it end on and no block shape enters the keep-out below M5. The
stubs start 1.9 um in from the keep-out's west edge, at x = 76.005 + 0.576 i um
(16 M3 tracks apart), with ``mon_ctrl_out[0..7]`` first and
``mon_status_in[0..7]`` after them, so the two groups keep the same order as at
the south edge. They span x 76.0 to 84.6 um, over the south vertex row's V4
(x 81.4 to 114.6, top edge at y 46.8), west of its first channel and 27 um
above it. The keep-out's west edge is 2 um from the triangle frames, too
narrow for pins, and its east edge faces the keep RAM.

The router draws its wire to the end of a stub. Where that end touched the
keep-out's M3 obstruction, the router marked a short on every stub, and with a
notch of one M3 spacing above each stub it marked the line-end keep-out and the
corner spacing of M3 (31 nm ahead of a line end, 12.5 nm beside it, 20 nm
between corners) on every stub. The M3 obstruction therefore leaves a notch
above each stub 0.036 um deep and 0.09 um wide (one M3 pitch beyond the stub on
each side). No wire fits in a notch, since a line end there would stand closer
than 31 nm to the obstruction above it. The floorplan check accepts such a
notch only above one of the monitor's stubs, and its keep-out metal check finds
any block shape that enters one.

Every pin of release 1.1 stays where its layout put it. The pin placer's
result follows the netlist's names, and the renumbered netlist of this release
moved 717 of the 730 pins in a trial floorplan, so the floorplan now places
the old pins from a table that ``flow/pin_table.py`` generated from release
1.1's frozen layout, and places the new ones after them.

Route
-----

The router takes each feedthrough east on M6 along the south edge to x about
75 um and north on M5 or M7 between x 73 and 75.2 um to the buffer below its
stub, with the synthesized buffer in the west column about 25 um up. That is
about 95 um of wire, about 1,500 um for all 16. The west column holds no macro
south of the triangle frames, the band below the keep-out holds rows only, and
the route crosses no channel between vertex frames, so it takes nothing from
the channels' 50 % track budget. At the south edge the 16 wires arrive four
tracks apart over a 3.8 um stretch where no wire arrived before. Global routing
of the first placement had no overflow.

Supply
------

The monitor draws at most 1 mW from the block's ``VDD`` and ``VSS``. The M5
straps of the core grid cross the keep-out: 12 for each supply, 0.12 um wide at
a 5.4 um pitch (``VSS`` at x = 75.840 + 5.4 k um, ``VDD`` at
x = 76.032 + 5.4 k um, k = 0 to 11), each continuous from y 73.98 to 137.70 um
and joined to the M6 straps over the keep-out and through M7 to the M8 and M9
straps. The grid stage adds each strap, clipped to the keep-out, to its
supply's pin, so the abstract shows 24 supply shapes on M5 over the keep-out.
The M8 and M9 straps remain the block's supply pins toward the top level, and
the sign-off's drop analysis still feeds each supply there.

The monitor's own layout ends at M4, so the V4 vias between its M4 supply
rails and the straps are the top level's shapes, like any via of a top-level
grid. Their M5 enclosure must stay inside the strap, and the monitor's M4
supply rails must cross under the strap positions above. The grid stage finds
the keep-out as the only hard placement blockage, and stops if there is another.

At 0.7 V the monitor draws about 1.4 mA, under 1 % of the block's own current
(214 mW in release 1.1). The block keeps 21 mV (3 %) for its own drop, as
before, and the monitor's share of the drop toward its straps is the top
level's to set. The run record gives the block's drop at the straps over the
keep-out, from the sign-off's analysis, and an own estimate of what the
monitor's current adds to it.

Timing bound
------------

The top level reads ``mon_status_out`` through synchronizers on the fabric
clock (2.5 ns). With one synchronizer per bit, a word that changes can be read
as a mix of old and new bits for one fabric cycle, whatever the skew, so the
top level must qualify what it reads: by two equal successive samples, by a
qualifier bit that the monitor changes last, or by a Gray-coded word. Each of
those works only if the bits of one word settle within a known part of a fabric
period. The block takes a fifth of it: each feedthrough gets a
``set_max_delay`` of 500 ps, under the specification's 0.937 ns for bounded
paths, with its hold check cut, in the functional and the shift mode. The rest
of the period is left to the monitor's output skew and the top level's wires.
At global route the slowest feedthrough took 161 ps at SS, so the bound is met
with margin and still catches a detour of the router.

Keep-out and rules
------------------

The keep-out keeps every rule it had: no cell, macro, row or M1 to M4 shape of
the block, power included. The stubs end on its edge, and the supply shapes are
straps that crossed it before. Scan and both resets are untouched, since no
feedthrough passes a register. The kit-update ECO keeps ports, pins, outline
and the layers from V7 up, as before, so it keeps the new pins too.

The abstract leaves M1 to M4 open over exactly the keep-out and shows the 32
new pins and the 24 supply shapes over the keep-out, so the top level can place
the monitor there and wire it on M1 to M4. The kit's technology LEF defines no
overlap layer, so the abstract cannot carry the block's rectilinear outline,
and the top level places the monitor as a fixed instance inside the block's
rectangle. The largest monitor that fits is the keep-out less the room its own
wires need to reach the stubs on the south side. The monitor abstract of the
project's check is 58.32 x 58.32 um, with 2.6 um all round, its 16 signal pins
on its south side and its supply pins on M4.

Clocking
========

``core_clk`` enters the south edge on M7 in the 10 um gap between V5 and V6.
The tree is built in two steps.

The register tree comes first, with the macro clock pins taken off the clock.
It drives the flops and the clock gates. Every gate is a ``pbc_clock_gate``
wrapper around an ``ICGx*`` cell whose test enable is ``scan_en``. The RTL has
gates for each lane, each remap-table bank, each quadrant of the union masks,
the index beat buffers, the register file, the vertex read registers and the
crossing's status snapshot on each side. Synthesis infers no gate of its own. Gated and ungated flops are balanced together, and
the port registers are kept near the mean arrival because the port budgets
count from it. Clock wires use M4 to M7.

The 20 macro clock pins (one per 64x256 and 128x64 macro, ``rclk`` and
``wclk`` on the keep RAM) then hang on a branch of their own. Its root sits at
the clock pin and feeds the south row's driver and a center buffer beside the
keep RAM. The center buffer feeds the north row's driver, the triangle frames'
driver and the keep RAM's leaf. Each leaf buffer drives one macro, or the
facing pair across a channel, because each clock pin loads 25 fF. A region
that the branch reaches more than 20 ps before the latest region gets delay
buffers ahead of its driver, so every macro clock pin sees nearly the same
offset.

The branch alone reaches the far macros about as late as the register tree
reaches the registers. The offset is therefore made by delay buffers between
the clock pin and the register tree's root. They are added until the latest
macro leads the registers' mean arrival by at least 55 ps at FF, 5 ps over the
50 ps needed, and no further, because each one widens the derate gap on port
paths. Run N has four of them, and its latest macro leads by 64.4 ps at FF and
145.6 ps at SS (section SRAM clock offset).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
   * - Clock latency at SS (sign-off)
     - N (full5)
     - 383 ps
   * - Clock skew, port skew (sign-off)
     - N (full5)
     - 25.1 ps, 14.7 ps
   * - Hold cells on macro inputs
     - N
     - 0
   * - Hold cells at the clock tree stage (on scan inputs)
     - N
     - 1,659 (458)
   * - Hold cells of the ECO on the routed design
     - N
     - 458

``hclk`` has its own small tree from its pin at the south-west to the register
file and the ``hclk`` side of the crossings. A clock that the tree builder
leaves on its port net, as it may with ten registers or fewer, gets a buffer of
its own.

Clock gating
------------

In release 1.1 every register group of seven flops or more that holds its
value under an enable takes its clock from a gate of its own, and so does every
group that can load only when its data is valid. A smaller group shares the
gate of a larger group with the same enable or keeps its hold multiplexer. The
gates are ``pbc_clock_gate`` instances in the unit's RTL, next to the registers
that they serve, and synthesis still infers none. The plan adds 108 gates to
the 43 of release 1.0 and puts 24,822 of the 25,182 flops, or 98.6 %, behind a
gate. Nearly every newly gated flop that holds under an enable loses its hold
multiplexer. The routed netlist of run P, the first layout of this RTL, has
exactly these counts, unit by unit.

A flop counts as gated when its clock pin traces back through clock buffers to
a gate's output. ``flow/gating_share.py`` makes the count from a netlist and
the kit's Liberty files, and it stops on any clock that it cannot trace to a
gate or a clock port. A group whose gate opens on a wider condition than its
own load keeps that condition as a multiplexer inside the gated block, and it
still counts as gated. Note that the share counts flops behind a gate, not how
often each gate is closed.

In release 1.0 two thirds of the flops take their clock through one of the 43
gates, nearly all of them in the lanes.

.. list-table:: Flops behind a clock gate in release 1.0, routed netlist of run N
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Share (%)
   * - ``u_ingress``
     - 560
     - 0
     - 0.0
   * - ``u_union``
     - 1,626
     - 1,024
     - 63.0
   * - ``u_frame_alloc``
     - 1,789
     - 0
     - 0.0
   * - ``u_prefix_sum``
     - 618
     - 0
     - 0.0
   * - ``u_broadcast``
     - 492
     - 0
     - 0.0
   * - ``gen_lane[*].u_lane`` (8 lanes)
     - 14,268
     - 14,218
     - 99.6
   * - ``u_gather``
     - 2,681
     - 1,024
     - 38.2
   * - ``u_arbiter``
     - 2,592
     - 0
     - 0.0
   * - ``u_regs`` (``hclk``)
     - 67
     - 28
     - 41.8
   * - ``u_cdc`` (both clocks)
     - 485
     - 270
     - 55.7
   * - ``u_reset_sync``
     - 3
     - 0
     - 0.0
   * - Total
     - 25,181
     - 16,564
     - 65.8

Release 1.0 left 7,388 flops that hold under an RTL enable and 1,267 flops that
load every cycle on the free clock. Release 1.1 gates them under this plan.

Smallest gated group
~~~~~~~~~~~~~~~~~~~~

A gate pays for itself when the clock pins that it takes off the free tree
outweigh its own clock pin and the multiplexers that it removes outweigh its
area.

.. list-table:: Size of the smallest group with a gate of its own
   :header-rows: 1

   * - Figure
     - Value
   * - ``ICGx2`` area
     - 0.277 um2
   * - Hold multiplexer area
     - 0.087 um2
   * - ``ICGx2`` clock pin
     - 2.13 fF
   * - Flop clock pin
     - 0.46 fF
   * - Gate area in hold multiplexers
     - 3.2
   * - Gate clock pin in flop clock pins
     - 4.6
   * - Group at which a gate breaks even
     - about 5 flops
   * - Smallest group with a gate of its own
     - 7 flops

The two extra flops leave room for the gate's own enable logic. The
broadcast's ``tram_addr`` therefore takes one gate per frame (7 flops each),
while the gather's ``vram_addr`` (6 flops per frame) shares one gate across
all eight frames.

Enables
~~~~~~~

Each enable is formed from registers (a register output, or one gate level of
register outputs) or from early logic, whose inputs are all registers. No
enable takes a term from macro read data. Where an input port enters an
enable, it enters the last logic level, and the unit tables name the port. An
enable may read the current value of the registers that its gate serves, but
never their next value. Inside a gated block the D assignment is written
without the old ``if``, because synthesis would otherwise keep the
multiplexer.

The slack of a new enable was estimated on the release 1.0 routed database at
SS. The estimate is the measured arrival of today's hold-multiplexer select
net, or of the cell at the root of the enable, plus about 20 to 30 ps for each
level that the plan adds. The select nets were read ahead of their fanout
buffers, because an ``ENA`` pin is a single load. An enable that has no net in
release 1.0 is counted at about 30 ps per level from a register output at
about 510 ps. The figures are good to about 50 ps, because synthesis will
restructure the enable logic once the multiplexers go.

.. list-table:: Timing basis of the enable estimates, release 1.0 at SS
   :header-rows: 1

   * - Figure
     - Value
   * - Clock arrival at the core flops, mean
     - 410 ps
   * - Clock arrival at the existing core gates' ``CLK`` pins
     - 248 to 333 ps
   * - Lead of a gate's clock over its flops
     - about 80 to 155 ps
   * - ``ICG`` setup
     - 55 to 61 ps
   * - Required time at ``ENA``, gate placed like the lanes' gates
     - about 1,125 ps
   * - Required time at ``ENA``, ``hclk`` gates
     - 2,423 to 2,443 ps

A gate placed only 80 ps ahead of its flops gains about 75 ps over the figures
in the unit tables.

A synchronous reset does not act on a flop whose gate is closed. Every gated
group with a synchronous reset therefore has ``| ~rst_n`` in its enable
(``| ~hresetn`` in ``hclk``), as the lanes' gates have. The crossing's held
sender data is the exception. ``config_*_held`` (``hclk``) and ``snapshot_*``
(``core_clk``) have no reset on purpose, and their gates open on the load
condition alone, so that a reset on the sending side never changes data that
the other side may be capturing.

An enable whose estimate is under 150 ps is replaced by a superset formed from
registers. Where the superset would change a value that the unit reads, the
exact condition stays as a hold multiplexer inside the gated block. Three
gates of the prefix-sum unit fall under this rule, because their exact
enables come from the ``walk_left`` adders.

.. list-table:: Enables replaced by a superset
   :header-rows: 1

   * - Gate
     - Exact enable
     - Estimate (ps)
     - Enable in release 1.1
     - Inside the gate
   * - ``u_issue_gate``
     - ``start_issue = pass_valid & (~issue_open | move)``
     - 45 to 100
     - ``pass_valid & (~issue_open | (issue_pending == '0))``
     - ``if (start_issue)`` kept
   * - ``u_pending_gate``
     - ``start_issue | issue_now``
     - 40 to 80
     - ``pass_valid | issue_open``
     - load conditions kept
   * - ``u_tables_gate``
     - ``move = walked & ~tables_valid``
     - 55 to 105
     - ``~tables_valid``
     - nothing

The issue superset holds because ``move`` implies ``issue_open`` and no
pending tile. The ``tables_*`` registers are read only while ``tables_valid``
is set, and they load on ``move``, which sets it, so the gate then holds them.

The arbiter's output gate ``u_out_gate`` takes the exact enable, with
``pb_ready`` entering the last logic level, as in ``(pb_ready & busy) |
(~out_valid & busy)`` with ``busy = spare_valid | push``. Its estimate is about
160 ps, against 105.6 ps from ``pb_ready`` to the ``pb_data`` D pins in release
1.0, because the 48-load select tree and its 55 ps hold buffer go. The gate
must be placed next to the ``pb_ready`` input buffer and the skid. Hold at
``ENA`` is easier than at the flops, because the gate's clock arrives earlier,
so the hold buffer is not put back. If the placed design misses, the enable
falls back to ``spare_valid | push`` from registers (about 320 ps), and the
``out_load`` multiplexer stays inside the gate, which leaves the ``pb_ready``
path as in release 1.0.

Gates by unit
~~~~~~~~~~~~~

The slack figures are estimates at the ``ENA`` pin, at SS, in ps. Gates marked
as kept exist in release 1.0, and their figures are measured. An index in a
gate name stands for one gate per value.

.. list-table:: ``u_ingress``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``u_vertex_gate``
     - ``vw_frame`` (3), ``vw_addr`` (6), ``vw_data`` (256)
     - 265
     - ``vertex_take = vin_valid & vin_ready``
     - port ``vin_valid``
     - 255
   * - ``u_triangle_gate``
     - ``tw_frame`` (3), ``tw_addr`` (7), ``tw_data`` (64)
     - 74
     - ``triangle_take = tin_valid & tin_ready``
     - port ``tin_valid``
     - 245
   * - ``gen_queue[i].u_entry_gate`` (i = 0 to 3)
     - ``queue[i]`` (27 each)
     - 108
     - ``triangle_keep & (queue_write == i)``
     - port ``tin_valid``
     - 200
   * - ``u_start_gate``
     - ``frame`` (3), ``block_base_load``, ``block_base`` (27)
     - 31
     - ``block_start = ~started & (vertex_take | triangle_take)``
     - ports ``vin_valid``, ``tin_valid``
     - 160
   * - ``u_block_gate``
     - ``started``, ``vertex_done``, ``triangle_done``, ``vertex_count`` (7),
       ``triangle_count`` (8), ``block_tag``
     - 19
     - ``vertex_take | triangle_take | block_complete | ~rst_n``
     - ports ``vin_valid``, ``tin_valid``
     - 220
   * - ``u_end_gate``
     - ``end_tag``, ``end_frame`` (3), ``end_vertex_count`` (7),
       ``end_triangle_count`` (8), ``end_base_load``, ``end_base`` (27)
     - 47
     - ``block_complete``
     - early logic
     - 270

.. list-table:: ``u_union``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``gen_quadrant[q].u_gate`` (q = 0 to 3), kept
     - ``gen_quadrant[q].mask`` (16 x 16 each)
     - 1,024
     - ``quadrant_enable[q]``
     - registers
     - 634 to 673
   * - ``u_stage_gate``
     - ``quadrant_vertex`` (4 x 16), ``quadrant_hit`` (4 x 16), ``s2_hit``
       (16), ``s2_top`` (6)
     - 150
     - ``s1_valid``
     - registers
     - 600
   * - ``u_triangle_gate``
     - ``s1_triangle`` (26)
     - 26
     - ``tri_take = tri_valid & tri_ready``
     - early logic
     - 300
   * - ``u_count_gate``
     - ``tile_count`` (16 x 8), ``any_kept``, ``top_index`` (6)
     - 135
     - ``start_copy | s2_valid``, with the ``top_index`` condition kept inside
     - early logic
     - 280 to 400
   * - ``u_done_gate``
     - ``done_tile_triangles`` (16 x 8), ``done_group_count`` (4)
     - 132
     - ``start_copy``
     - early logic
     - 375 to 455
   * - ``u_end_gate``
     - ``done_frame`` (3), ``done_vertex_count`` (7), ``done_triangle_count``
       (8), ``done_base_load``, ``done_base`` (27)
     - 46
     - ``end_take``
     - early logic
     - 190 to 205
   * - ``u_copy_gate``
     - ``copy_tile`` (4), ``sum_last``, ``keep_waddr`` (7), ``keep_wdata``
       (64), ``sum_vertices`` (7), ``sum_index_beats`` (4)
     - 87
     - ``start_copy | (state == COPY)``
     - early logic
     - 400 to 450
   * - ``u_record_gate``
     - ``done_record_beats`` (11)
     - 11
     - ``start_copy | keep_we``
     - early logic
     - 320

.. list-table:: ``u_frame_alloc``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``gen_desc[f].u_desc_gate`` (f = 0 to 7)
     - ``desc[f]``, 206 each (``block_number`` 32, ``base_addr`` 27,
       ``vertex_count`` 7, ``triangle_count`` 8, ``group_count`` 4,
       ``tile_triangles`` 128)
     - 1,648
     - ``done_valid & (done_frame == f)``
     - registers (``u_union``)
     - 450
   * - ``u_number_gate``
     - ``block_number`` (32), ``next_base`` (27)
     - 59
     - ``done_valid | ~rst_n``
     - registers
     - 230 to 300
   * - ``u_parts_gate``
     - ``parts_left[f]`` (8 x 6), ``alloc_frame`` (3)
     - 51
     - ``alloc_take | gather_tile_done | lanes_tiles_done | ~rst_n``
     - registers (``u_ingress``, ``u_gather``, ``u_broadcast``)
     - 230 to 300

.. list-table:: ``u_prefix_sum``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``u_issue_gate``
     - ``issue_frame`` (3), ``issue_triangles`` (8), ``issue_vertices`` (7),
       ``issue_pass``, ``issue_bank``, ``issue_groups`` (4),
       ``issue_last_pass``
     - 25
     - ``pass_valid & (~issue_open | (issue_pending == '0))``
     - registers (``u_frame_alloc``)
     - about 450
   * - ``u_pending_gate``
     - ``issue_pending`` (16), ``index_beat_sum`` (8), ``block_has_job``
     - 25
     - ``pass_valid | issue_open``
     - registers (``u_frame_alloc``)
     - about 500
   * - ``u_keep_read_gate``
     - ``sum_raddr`` (7), ``read_job`` (36)
     - 43
     - ``issue_now``
     - early logic
     - 165 to 220
   * - ``u_data_gate``
     - ``data_job`` (36)
     - 36
     - ``sum_read``
     - registers
     - 600
   * - ``gen_queue[i].u_queue_gate`` (i = 0 to 2)
     - ``queue_word[i]`` (64), ``queue_job[i]`` (36)
     - 300
     - ``walk_pop | (data_valid & count_after_pop == i)``, without
       ``walk_pop`` for entry 2
     - early logic
     - 170 to 280
   * - ``u_walk_gate``
     - ``group`` (3), ``base`` (7)
     - 10
     - ``walk | ~rst_n``
     - early logic
     - 230 to 300
   * - ``u_fill_gate``
     - ``fill_lane`` (3), ``fill_bank``, ``fill_group`` (3), ``fill_entries``
       (48)
     - 55
     - ``walk``
     - early logic
     - 300 to 345
   * - ``u_finished_gate``
     - ``finished_lane`` (3), ``finished_bank``, ``finished_address`` (27),
       ``finished_first_of_block``, ``finished_vertices`` (7)
     - 39
     - ``walk_pop``
     - early logic
     - 315
   * - ``u_address_gate``
     - ``config_lane`` (3), ``config_bank``, ``config_address`` (27),
       ``vertex_sum`` (11)
     - 42
     - ``finished_valid``
     - registers
     - 535 to 600
   * - ``u_tables_gate``
     - ``tables_frame`` (3), ``tables_triangles`` (8), ``tables_vertices``
       (7), ``tables_pass``, ``tables_bank``
     - 20
     - ``~tables_valid``
     - registers
     - 600

.. list-table:: ``u_broadcast``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``gen_queue[i].u_entry_gate`` (i = 0 to 3)
     - ``queue[i]`` (41 each)
     - 164
     - ``pop ? (i + 1 < queue_count | push & i + 1 == queue_count) : push &
       i == queue_count``, with the shift or load select kept
     - early logic
     - 285
   * - ``u_record_gate``
     - ``rec_triangle`` (26), ``rec_first``, ``rec_last``, ``rec_bank``,
       ``rec_pass``, ``tables_release_bank``
     - 31
     - ``pop``
     - early logic
     - 345
   * - ``u_count_gate``
     - ``lane_count[l]`` (8 x 4)
     - 32
     - ``pop | ~rst_n``
     - early logic
     - 230 to 300
   * - ``gen_tram[f].u_addr_gate`` (f = 0 to 7)
     - ``tram_addr[f]`` (7 each)
     - 56
     - ``(tw_valid & tw_frame == f) | (read_now & issue.frame == f)``
     - early logic
     - 225
   * - ``u_wdata_gate``
     - ``tram_wdata`` (64)
     - 64
     - ``tw_valid``
     - registers (``u_ingress``)
     - 590
   * - ``u_read_gate``
     - ``read_index`` (8), ``read_info`` (15)
     - 23
     - ``read_now``
     - early logic
     - 430
   * - ``u_data_gate``
     - ``data_info`` (15)
     - 15
     - ``read_valid``
     - registers
     - 600
   * - ``u_pass_gate``
     - ``pass_frame`` (3), ``pass_triangles`` (8), ``pass_vertices`` (7),
       ``pass_index``, ``pass_bank``
     - 20
     - ``tables_take``
     - early logic
     - 440
   * - ``u_done_gate``
     - ``lane_done_count[l]`` (8 x 3), ``done_count`` (3), ``done_queue[i]``
       (4 x 3), ``lanes_done_frame`` (3)
     - 42
     - ``(lane_done != 0) | done_push | pass_complete | ~rst_n``, with the
       ``done_queue`` and ``lanes_done_frame`` loads kept
     - early logic
     - 230 to 300

.. list-table:: ``u_gather``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``gen_pair[p].u_read_gate`` (p = 0 to 3), kept
     - ``pair_data[p]`` (256 each)
     - 1,024
     - ``capture[p]``
     - registers
     - 537 to 592
   * - ``u_fetch_gate``
     - ``fetch_base`` (27), ``fetch_number`` (32), ``fetch_vertices`` (7)
     - 66
     - ``fetch_grant & (fetch_tile == 0)``
     - early logic (``u_frame_alloc``, ``u_prefix_sum``)
     - 230 to 300
   * - ``gen_slot[s].u_slot_gate`` (s = 0 to 3)
     - ``slot_frame[s]`` (3), ``slot_tile[s]`` (4), ``slot_triangles[s]`` (8)
     - 60
     - ``fetch_grant & (slot_alloc == s)``
     - early logic (``u_frame_alloc``, ``u_prefix_sum``)
     - 160 to 260
   * - ``gen_slot[s].u_keep_gate`` (s = 0 to 3)
     - ``slot_keep[s]`` (64 each)
     - 256
     - ``gk_rdata_valid & (slot_fill == s)``
     - registers (``u_prefix_sum``)
     - 460 to 560
   * - ``u_next_gate``
     - ``next_keep`` (64), ``next_frame`` (3), ``next_tile`` (4),
       ``next_triangles`` (8), ``next_vertices`` (7), ``next_index_beats`` (4)
     - 90
     - ``next_load``
     - early logic
     - 360 to 430
   * - ``u_issue_gate``
     - ``mask`` (64), ``remaining`` (7), ``vertex_addr`` (27),
       ``gather_tile_frame`` (3), ``issue_beat`` fields (88), ``issue_slot``
       (6), ``issue_limit`` (7)
     - 202
     - ``issue = header_go | vertex_go``
     - early logic
     - 390 to 460
   * - ``u_record_gate``
     - ``frame`` (3), ``next_record`` (27)
     - 30
     - ``header_go``
     - early logic
     - 460 to 540
   * - ``u_block_gate``
     - ``block_number`` (32), ``vertex_limit`` (7)
     - 39
     - ``header_go & tile_first``
     - early logic
     - 340 to 460
   * - ``u_access_gate``
     - ``access_beat`` fields (88)
     - 88
     - ``issue_beat.valid``
     - registers
     - 540 to 600
   * - ``u_data_gate``
     - ``data_beat`` fields (87), ``capture_odd[p]`` (4 x 1)
     - 91
     - ``access_beat.valid``
     - registers
     - 540 to 600
   * - ``u_pair_gate``
     - ``pair_start``, ``pair_addr`` (27), ``pair_fields`` (55),
       ``pair_take_header``, ``pair_odd`` (2), ``pair_take_row`` (2)
     - 88
     - ``data_beat.valid``
     - registers
     - 540 to 600
   * - ``u_output_gate``
     - ``fifo_in_start``, ``fifo_in_addr`` (27), ``fifo_in_data`` (256)
     - 284
     - ``pair_valid``
     - registers
     - 540 to 600
   * - ``u_write_gate``
     - ``vram_wdata`` (256)
     - 256
     - ``vw_valid``
     - registers (``u_ingress``)
     - 530 to 600
   * - ``u_address_gate``
     - ``vram_addr[f]`` (8 x 6)
     - 48
     - ``vw_valid | issue_beat.valid``
     - registers
     - 510 to 580

.. list-table:: ``u_arbiter``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``u_stage_gate``
     - ``stage_row`` (6), ``stage_data`` (256)
     - 262
     - ``stage_load``
     - early logic
     - 300
   * - ``u_entry_gate``
     - ``entry_start`` (128)
     - 128
     - ``to_macro``, with the per-bit write decode kept inside
     - early logic
     - 375
   * - ``gen_bypass[b].u_bypass_gate`` (b = 0, 1)
     - ``bypass_data[b]`` (256), ``bypass_start[b]``, ``bypass_sequence[b]``
       (8)
     - 530
     - ``to_bypass & (bypass_write == b)``
     - early logic
     - 405 to 425
   * - ``gen_run[s].u_run_gate`` (s = 0 to 15)
     - ``run_base[s]`` (27 each)
     - 432
     - ``fifo_in_valid & fifo_in_start & (run_write == s)``
     - early logic (``u_gather``)
     - 400
   * - ``u_head_gate``
     - ``next_addr`` (27)
     - 27
     - ``head_pop = push & grant[0]``
     - early logic
     - 350
   * - ``gen_hold[i].u_hold_gate`` (i = 0, 1)
     - ``hold_addr[i]`` (27), ``hold_data[i]`` (256)
     - 566
     - ``idx_valid[i] & ~hold_valid[i]``
     - registers (lanes 3 and 7)
     - 540 to 560
   * - ``u_out_gate``
     - ``pb_addr`` (27), ``pb_data`` (256)
     - 283
     - ``(pb_ready | ~out_valid) & (spare_valid | push)``
     - port ``pb_ready``
     - 160
   * - ``u_spare_gate``
     - ``spare_addr`` (27), ``spare_data`` (256)
     - 283
     - ``push``
     - early logic
     - 350

.. list-table:: ``u_cdc``
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``u_snapshot_gate``, kept
     - ``snapshot_idle``, ``snapshot_enabled``, ``snapshot_frames`` (4),
       ``snapshot_need``, ``snapshot_blocks``, ``snapshot_tiles``,
       ``snapshot_beats``, ``snapshot_errors`` (32 each)
     - 135
     - ``status_load``
     - registers
     - 433
   * - ``u_status_gate`` (``hclk``), kept
     - ``st_idle``, ``st_enabled``, ``st_frames`` (4), ``st_need``,
       ``st_blocks``, ``st_tiles``, ``st_beats``, ``st_errors`` (32 each)
     - 135
     - ``status_capture | ~hresetn``
     - registers, port ``hresetn``
     - 866
   * - ``u_held_gate`` (``hclk``)
     - ``config_enable_held``, ``config_base_held`` (27),
       ``config_restart_held``
     - 29
     - ``config_load``
     - registers (``u_regs``)
     - 2,090
   * - ``u_capture_gate``
     - ``enable``, ``cfg_out_base`` (27), ``configured``
     - 29
     - ``config_capture | ~rst_n``
     - early logic
     - 200 to 275
   * - ``u_block_count_gate``
     - ``block_count`` (32)
     - 32
     - ``blk_inc | ~rst_n``
     - registers (``u_frame_alloc``)
     - 230 to 300
   * - ``u_tile_count_gate``
     - ``tile_count`` (32)
     - 32
     - ``tile_inc | ~rst_n``
     - registers (``u_gather``)
     - 230 to 300
   * - ``u_beat_count_gate``
     - ``beat_count`` (32)
     - 32
     - ``beat_inc | ~rst_n``
     - registers (``u_arbiter``)
     - 230 to 300
   * - ``u_error_count_gate``
     - ``error_count`` (32)
     - 32
     - ``(err_inc != 0) | ~rst_n``
     - early logic (``u_ingress``, ``u_broadcast``)
     - 230 to 300

.. list-table:: ``u_regs`` (``hclk``)
   :header-rows: 1

   * - Gate
     - Registers
     - Flops
     - Enable
     - Source
     - Slack
   * - ``u_config_gate``, kept
     - ``cfg_ctrl_enable``, ``cfg_out_base_h`` (27)
     - 28
     - ``config_write | ~hresetn``
     - registers, port ``hresetn``
     - 902
   * - ``u_rdata_gate``
     - ``hrdata`` (32)
     - 32
     - ``okay_read | read_phase | ~hresetn``
     - ports ``hsel``, ``hready``, ``htrans``, ``haddr``, ``hsize``,
       ``hwrite``, ``hresetn``
     - 810 to 830

``read_phase`` is a new flop on the free clock (``read_phase <= okay_read``,
reset to 0). It opens ``u_rdata_gate`` in the cycle after a read, in which
``hrdata`` must return to 0.

The lanes keep their four gates each (``u_lane_gate``, a ``u_bank_gate`` for
each of the two remap-table banks and ``u_buffer_gate``), which serve 14,218 of
their 14,268 flops, and get no new gate.

Flops on the free clock
~~~~~~~~~~~~~~~~~~~~~~~

The flops that stay on the free clock are synchronizers, flags and pulses that
must clear themselves (most of them form a gate's enable), registers that must
load every cycle, counters in increment form, small groups that keep their
multiplexer and per-bit enables. A counter in increment form (``x + inc``)
with no hold multiplexer stays on the free clock when it would need a gate of
its own, because there is no multiplexer to remove and the gain is one or two
clock pins. A counter that changes under the enable of a gated group shares
that group's gate, and the crossing's 32-bit event counters take a gate each.

.. list-table:: Flops on the free clock in release 1.1
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
     - Reason
   * - ``u_ingress``
     - ``alloc_take``, ``vw_valid``, ``tw_valid``, ``end_full``,
       ``drop_vertex``, ``drop_triangle``
     - 6
     - flags and pulses, four of which form gate enables
   * -
     - ``vertex_ready``, ``triangle_ready``
     - 2
     - drive ``vin_ready`` and ``tin_ready``, load every cycle
   * -
     - ``queue_write`` (2), ``queue_read`` (2), ``queue_count`` (3)
     - 7
     - counters
   * -
     - ``base_pending``
     - 1
     - under 7 flops, keeps its multiplexer
   * - ``u_union``
     - ``s1_valid``, ``s2_valid``, ``keep_we``, ``done_valid``,
       ``quadrant_enable`` (4), ``quadrant_shift`` (4)
     - 12
     - flags that form gate enables or must clear themselves
   * -
     - ``state`` (2), ``clearing``
     - 3
     - under 7 flops, keep their multiplexers
   * - ``u_frame_alloc``
     - ``pass_pending`` (8), ``gather_pending`` (8)
     - 16
     - per-bit set and clear, each bit with its own enable
   * -
     - ``release_frame`` (3), ``pass_frame`` (3), ``gather_frame`` (3),
       ``frames_in_use`` (4)
     - 13
     - counters
   * -
     - ``alloc_valid``, ``block_released``
     - 2
     - flag and pulse
   * - ``u_prefix_sum``
     - ``issue_open``, ``sum_read``, ``data_valid``, ``gk_rdata_valid``,
       ``read_permit``, ``data_permit``, ``fill_valid``, ``finished_valid``,
       ``config_valid``, ``tables_valid``
     - 10
     - flags, most of which form gate enables here, in the gather or in the
       lanes
   * -
     - ``queue_count`` (2), ``queue_permit`` (3), ``bank_passes`` (2 x 3)
     - 11
     - counters
   * -
     - ``block_pass``, ``next_bank``
     - 2
     - under 7 flops, keep their multiplexers
   * - ``u_broadcast``
     - ``rec_valid``, ``read_valid``, ``data_valid``, ``tram_ce`` (8),
       ``tram_we`` (8), ``tri_error``, ``tables_release``,
       ``lanes_tiles_done``
     - 22
     - flags, macro enables and pulses (``rec_valid`` forms every
       ``u_lane_gate`` enable)
   * -
     - ``lane_credits`` (8 x 2), ``queue_count`` (3), ``reserved`` (3)
     - 22
     - counters
   * -
     - ``pass_active``
     - 1
     - under 7 flops, keeps its multiplexer
   * - ``u_gather``
     - ``next_valid``, ``gather_tile_done``, ``tile_written``,
       ``issue_beat.valid``, ``access_beat.valid``, ``data_beat.valid``,
       ``capture`` (4), ``pair_valid``, ``fifo_in_valid``
     - 12
     - flags and pulses that form gate enables
   * -
     - ``vram_ce`` (8), ``vram_we`` (8)
     - 16
     - macro enables, load every cycle
   * -
     - ``beat_credits`` (8), ``run_credits`` (5), ``slots_used`` (3),
       ``slots_filled`` (3)
     - 19
     - counters
   * -
     - ``fetch_tile`` (4), ``slot_alloc`` (2), ``slot_fill`` (2),
       ``slot_head`` (2), ``in_vertices``, ``first_vertex``
     - 12
     - under 7 flops per enable, keep their multiplexers
   * - ``u_arbiter``
     - ``stage_valid`` (2), ``read_valid``, ``held_valid`` (2),
       ``fifo_in_credit``, ``fifo_run_credit``, ``hold_valid`` (2),
       ``out_valid``, ``spare_full`` (5), ``beat_taken``, ``out_empty``
     - 17
     - flags and pulses, most of which form gate enables
   * -
     - ``write_entry`` (8), ``read_entry`` (8), ``pop_entry`` (1),
       ``macro_count`` (8), ``arrive_sequence`` (8), ``pop_sequence`` (8),
       ``run_write`` (4), ``run_read`` (4), ``bypass_write``,
       ``bypass_read``, ``bypass_count`` (2)
     - 53
     - counters
   * -
     - ``read_issue_entry`` (7)
     - 7
     - ``read_next`` leaves about 125 ps, and a superset gate would keep all
       seven multiplexers
   * -
     - ``last_grant`` (2), ``held_start`` (2)
     - 4
     - under 7 flops, keep their multiplexers
   * - ``u_cdc``
     - ``u_config_req_sync``, ``u_hresetn_sync``, ``u_status_ack_sync`` (2
       each, ``core_clk``), ``u_config_ack_sync``, ``u_status_req_sync`` (2
       each, ``hclk``), ``fabric_reset_n``
     - 11
     - synchronizers
   * -
     - ``config_ack``, ``config_armed``, ``status_req``, ``cfg_base_load``
       (``core_clk``), ``status_ack``, ``status_armed``, ``status_fresh``,
       ``config_req`` (``hclk``)
     - 8
     - handshake flags and pulses
   * -
     - ``config_settle`` (3), ``config_pending``,
       ``config_restart_pending`` (``hclk``), ``status_settle`` (5)
     - 10
     - under 7 flops per enable, keep their multiplexers
   * - ``u_regs``
     - ``write_ctrl``, ``write_base``, ``hreadyout``, ``hresp``,
       ``cfg_send``, ``cfg_restart``, ``reset_send``, ``read_phase``
     - 8
     - flags and pulses, four of which form gate enables
   * - ``u_reset_sync``
     - ``u_sync.first_stage``, ``u_sync.q``, ``rst_n``
     - 3
     - synchronizer and reset stage, which feeds every ``~rst_n`` term
   * - ``gen_lane[*].u_lane``
     - ``l0_valid``, ``l1_valid``, ``entry_valid`` (2), ``lane_credit``,
       ``lane_done`` (each x 8), ``gen_end.out_valid`` (lanes 3 and 7)
     - 50
     - enables of the lanes' gates and self-clearing pulses
   * - Total
     -
     - 360
     -

Of the 360 flops, 147 are flags and pulses, 125 are counters, 40 keep their
multiplexer, 18 load every cycle, 16 have per-bit enables and 14 are
synchronizers or the reset stage.

Loads qualified by a valid
~~~~~~~~~~~~~~~~~~~~~~~~~~

Some groups load every cycle in release 1.0, or load under a condition wider
than their use. In release 1.1 they load only when their data is valid. Most
of them keep the same value cycle for cycle. The others differ from
release 1.0 only in cycles in which nothing reads them, and the only such
difference at a port is on ``pb_addr`` and ``pb_data`` while ``pb_valid`` is
low, which the interface leaves free.

.. list-table:: Loads qualified by a valid
   :header-rows: 1

   * - Unit
     - Registers
     - Flops
     - Load in release 1.1
     - What changes
   * - ``u_union``
     - mask stage (``quadrant_vertex``, ``quadrant_hit``, ``s2_hit``,
       ``s2_top``)
     - 150
     - ``s1_valid``
     - nothing
   * - ``u_union``
     - keep-write stage (``sum_last``, ``keep_waddr``, ``keep_wdata``,
       ``sum_vertices``, ``sum_index_beats``)
     - 83
     - ``start_copy | (state == COPY)``
     - values while ``keep_we`` is low, seen only at the keep RAM's write
       port with write enable low
   * - ``u_gather``
     - ``vram_wdata``
     - 256
     - ``vw_valid``
     - holds the last kept beat instead of following ``vw_data``, seen only
       at the vertex frames with write enable low
   * - ``u_gather``
     - ``vram_addr[f]``
     - 48
     - ``vw_valid | issue_beat.valid``
     - values while ``vram_ce[f]`` is low
   * - ``u_cdc``
     - ``block_count``, ``tile_count``, ``beat_count``, ``error_count``
     - 128
     - increment ``| ~rst_n``
     - nothing
   * - ``u_regs``
     - ``hrdata``
     - 32
     - ``okay_read | read_phase | ~hresetn``
     - nothing
   * - ``u_arbiter``
     - ``pb_addr``, ``pb_data``
     - 283
     - ``out_load & (spare_valid | push)``
     - at the ports while ``pb_valid`` is low. They no longer load 0 in idle
       cycles and are unknown after reset until the first beat.
   * - ``u_arbiter``
     - ``spare_addr``, ``spare_data``
     - 283
     - ``push``
     - values while ``spare_full`` is low
   * - ``u_prefix_sum``
     - ``data_job``
     - 36
     - ``sum_read``
     - nothing
   * - ``u_prefix_sum``
     - ``tables_*``
     - 20
     - ``~tables_valid``
     - values while ``tables_valid`` is low
   * - ``u_broadcast``
     - ``read_info``
     - 15
     - ``read_now``
     - values while ``read_valid`` is low
   * - ``u_broadcast``
     - ``data_info``
     - 15
     - ``read_valid``
     - values while ``data_valid`` is low

No control output changes, and no output is unknown after reset except
``pb_addr`` and ``pb_data``. A comparison of the release 1.1 RTL against
release 1.0 must treat the changed values as don't-care in the cycles named,
or check the affected macro ports and ``pb_*`` by simulation. The check of the
release 1.1 RTL against its own netlist is not affected.

Gated share
~~~~~~~~~~~

.. list-table:: Flops behind a clock gate, release 1.0 and plan of release 1.1
   :header-rows: 1

   * - Unit
     - Flops
     - Gated, release 1.0
     - Gated, release 1.1
     - Share, release 1.1 (%)
     - New gates
   * - ``u_ingress``
     - 560
     - 0
     - 544
     - 97.1
     - 9
   * - ``u_union``
     - 1,626
     - 1,024
     - 1,611
     - 99.1
     - 7
   * - ``u_frame_alloc``
     - 1,789
     - 0
     - 1,758
     - 98.3
     - 10
   * - ``u_prefix_sum``
     - 618
     - 0
     - 595
     - 96.3
     - 12
   * - ``u_broadcast``
     - 492
     - 0
     - 447
     - 90.9
     - 19
   * - ``gen_lane[*].u_lane`` (8 lanes)
     - 14,268
     - 14,218
     - 14,218
     - 99.6
     - 0
   * - ``u_gather``
     - 2,681
     - 1,024
     - 2,622
     - 97.8
     - 19
   * - ``u_arbiter``
     - 2,592
     - 0
     - 2,511
     - 96.9
     - 25
   * - ``u_regs`` (``hclk``)
     - 68 (67 in release 1.0)
     - 28
     - 60
     - 88.2
     - 1
   * - ``u_cdc`` (both clocks)
     - 485
     - 270
     - 456
     - 94.0
     - 6 (1 in ``hclk``)
   * - ``u_reset_sync``
     - 3
     - 0
     - 0
     - 0.0
     - 0
   * - Total
     - 25,182
     - 16,564
     - 24,822
     - 98.6
     - 108 (151 in all)

The target is at least 90 % of the block's flops behind a gate. Some gates
open on a wider condition than one of their groups, and that group keeps its
multiplexer inside the gate and still counts as gated. These are
``entry_start`` (128) under ``u_entry_gate``, ``top_index`` (6) under the
union's ``u_count_gate``, ``done_queue`` and ``lanes_done_frame`` (15) under
the broadcast's ``u_done_gate``, the issue and pending groups (25 each) of
the prefix-sum unit, and ``pb_addr`` and ``pb_data`` (283) if ``u_out_gate``
takes its fallback enable.

Scan and reset
~~~~~~~~~~~~~~

Every new gate takes ``test_en`` (``scan_en``) on its ``SE`` pin, so it passes
its clock in shift and follows its enable in capture, as the gates of
release 1.0 do. The arbiter, frame allocator, ingress, broadcast and prefix-sum
unit get a ``test_en`` input, connected to the top's ``test_en`` as in the
other units. The chains are stitched in clock-gate order as today, so the
flops of each gate stay together in the scan order.

The reset needs no change beyond the ``~rst_n`` and ``~hresetn`` terms given
under Enables.

Checks at placement
~~~~~~~~~~~~~~~~~~~

The placed design is timed with the gates in place before routing starts. You
should check these first:

* ``pb_ready`` into ``u_out_gate``, about 160 ps. If it misses, take the
  fallback enable.
* The gather's slot gates (160 to 260 ps) and fetch gate (230 to 300 ps), whose
  enables start at ``u_frame_alloc.gather_frame`` and pass ``u_prefix_sum``.
  They should be placed near the frame allocator's descriptor multiplexer.
* The ingress's ``u_start_gate``, about 160 ps through ``vin_valid`` and
  ``tin_valid``, and the queue entry gates behind it (about 200 ps).
* The union's ``u_end_gate``, about 190 ps.
* Every enable with ``~rst_n``. The ``rst_n`` net reaches the lanes' gates at
  744 to 897 ps. If such an enable misses, the gates get a buffer branch of
  ``rst_n`` of their own, never a register stage, because that would change
  the reset timing.
* Clock-tree skew between the gated and free branches. Several groups are
  read at the same edge at which another gate loads them (the union's masks
  from the mask stage, the gather's issue and record groups from ``next_*``),
  so hold must be checked between the branches once the tree is built.
* Hold between sibling gated branches at FF. About 1,300 transfers have no
  logic between two gated branches (``vw_data`` to ``vram_wdata``, the
  gather's issue, access, data and pair stages, the queue shifts of the
  prefix-sum and broadcast units, ``spare_*`` to ``pb_*``). A scan flop's
  clock-to-Q less its hold time and the hold uncertainty leaves about 13 ps of
  skew between the branches, so the clock-tree stage repairs hold at FF once
  the tree stands, and its hold-cell count is compared with run N's 1,659.

Run P, the first layout of this RTL, met every one of these before routing.
At global route, with placement parasitics, the tightest enable was
``pb_ready`` into ``u_out_gate`` at 82.4 ps, then ``u_vertex_gate`` (121.3 ps,
through ``vin_valid``), the broadcast's ``u_done_gate`` (126.9 ps) and the
ingress's ``u_block_gate`` (129.3 ps). Every other enable had more than
139 ps, and every enable met hold at FF by 54 ps or more. The clock-tree stage
added 2,144 hold cells, 485 more than run N, and the hold ECO after routing
added 495.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - row rails
     - 0.018
     - every row edge
   * - M5
     - straps, which also take the macros' M4 rails
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps under the M9 straps
     - 0.544
     - 10.8
   * - M8, M9
     - straps, the block's supply pins
     - 1.6
     - 10.8

The rows stop one row short of the north and south edges, so the edge rails and
their vias lie inside the die. M2 joins M5 directly. The M7 straps, the widest
M7 that the rules allow, join M6 to M8 and M9. The cuts from M6 to M7 and from
M7 to M8 (V6 and V7) stand at a 78 nm pitch, and those from M8 to M9 at
114 nm, because the default cut arrays stand too close for the kit's spacing
rules. Run J stacked M6 straight to M9, which left 1.6 um M7 pads and V6 cuts
under 45 nm apart, and sign-off flagged both. Run L, with the M7 straps at a
21.6 um pitch, passed DRC, but its static drop was 3.49 % on VDD at the triangle
frames: every path from M6 up passes the cut arrays under one 0.544 um M7
strap. Run M halves the pitch of M7 to M9 to 10.8 um, which doubles those
arrays and the supply pins, and brings the drop to 1.70 % on VDD and 1.69 % on
VSS. The M7 straps now cover a tenth of M7's width (two 0.544 um straps in each
10.8 um) in place of a twentieth, and setup at SS went from 92.7 to 71.6 ps in
the flow's own extraction.

The supply pins are the M8 and M9 straps alone. The grid stage stops on a
supply shape outside the die or a signal pin that touches a supply shape.
Signals use M2 to M7, and M8 and M9 carry the grid alone. The keep-out has no
rails or straps below M5. The drop figures above are the sign-off's, which
feeds each rail over its M9 pins and injects each macro's current at one node.

Scan
====

Every flop is a scan flop (``SDFH*``). These have a QN output only, so each
flop inverts and a chain of odd length inverts its data. There are 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14 hold the ``core_clk``
flops, balanced in length, and chain 15 holds the ``hclk`` flops, so no chain
needs a lockup latch. The flops are swapped to scan flops by script after the
floorplan, and the chains are stitched by location after global placement.
``scan_en`` gets a buffer tree. In ``shift`` every clock gate passes its clock,
because its test enable is ``scan_en``.

No mode times the fall of ``scan_en`` before a capture edge, since the
functional mode holds it at 0 and the shift mode at 1. The tester must
therefore lower ``scan_en`` at least one shift period (10 ns) ahead of the
capture edge. In run P the buffer tree reaches the last SE pin of a clock gate
1.44 ns after the port and the last SE pin of a flop 1.54 ns after it, at SS,
so that period leaves more than 8 ns.

Cells and Vt
============

SLVT may be at most 32 % of the cells, and LVT is unrestricted. LVT is the base
for flops and the clock tree, and SLVT comes only from timing repair. Before
the kit update every cell of the installed PDK may be used.

The kit update bans every xp33-drive cell at every Vt, and the ``AOI333`` and
``OAI333`` cells. It also raises wire capacitance by 12 % on M1 to M3 and by
8 % on M4 to M7. An ECO on the frozen routed database replaces every banned
instance, hold and clock-tree cells included, and keeps the outline, pins,
macro placement, keep-out and power grid exactly as frozen.

Kit update
==========

``eco/kit_update.py`` derives the updated views from the installed platform at
build time, into ``build/kit_update``. The banned masters are found by rule
from the cell names of every Liberty file that the platform lists for the
flow: 90 of 606 cells, 30 in each Vt. AOI333 and OAI333 exist only at the
xp33 drive, so the second rule adds none. Eighteen functions exist only at
xp33 (A2O1A1I, AOI222, AOI311, AOI32, AOI321, AOI33, AOI331, AOI332, AOI333,
OAI222, OAI311, OAI32, OAI321, OAI322, OAI33, OAI331, OAI332 and OAI333), and
each needs another cell or a group of cells. Eleven of them have a
non-inverting twin at an allowed drive.

The extraction rules hold a block of pattern tables for each metal, and each
table gives the capacitance of a wire on that metal with its neighbours above,
below and beside it. A table's capacitances are therefore assigned to the
metal being extracted and take its factor, 1.12 on M1 to M3 and 1.08 on M4 to
M7, while resistance and M8 and above stay as they are. The extractor books
coupling to a wire on another layer on the wire being extracted, and the
tables cannot tell which part of a fringe value belongs to which layer. An M3
wire under M4 so gains 12 % on all of its capacitance, which errs by at most
4 points on its coupling to M4. The flow's per-layer RC estimates are scaled
alike, and its two layer-free estimates take 1.12. On run N the scaled rules
raise the total net capacitance by 9.1 %, from 187.0 to 204.1 pF.

The ECO (``eco/``, ``make eco-kit``) works on the frozen routed database in
stages that each save a database:

#. Read the frozen database and the updated RC, and bar the banned masters
   from every later step.
#. Replace each banned instance in place by the same function and Vt at the
   smallest allowed drive, or, for the xp33-only functions, by a group of
   allowed cells that ``eco/kit_groups.py`` derives from the Liberty functions
   and checks against the original on its whole truth table (OAI322 becomes
   an OR3 feeding an OAI221, for example).
#. Legalize the new and resized cells with every other instance locked.
#. Repair on the updated estimates only the ends that miss.
#. Route the changed nets again, with no overflow, router or antenna
   violation, and repair hold on the extracted wires with the flow's 4 ps
   margin.
#. Fill and write the database, DEF, netlist and GDS.

The ECO's own checks (``make eco-check``) compare its DEF with the frozen one:
no banned master, the macros, the power grid on every layer, the keep-out, the
outline, rows and pins. ``make eco-check-fails`` shows each of them failing on
a copy of the frozen DEF with one fault.

Implementation
==============

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Level
     - ``nampa_pbc``, the top module
   * - Modes and constraints
     - ``func`` (``constraints/func.sdc``), ``shift`` (``constraints/shift.sdc``)
   * - Clocks
     - ``core_clk``, ``hclk``
   * - Testbench figures
     - ``block_interval_cycles``, ``out_idle_cycles``

The testbench figures and their workloads are defined in the Interface
specification, section Throughput. The flow is a small Tcl library per stage (setup, synthesis,
floorplan, scan, place, clock, route, ECO), driven by make. Each stage saves a
database and is redone only when the content of its inputs changes.
