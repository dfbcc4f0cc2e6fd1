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
captures a mix of old and new bits. Crossing paths are bounded by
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

No macro touches the middle band of the east or west edge. The north and south
pins are on M7, and the grid stage stops if a signal pin touches a supply
shape. Placement puts a ``BUFx2_ASAP7_75t_L`` on every switching port after the
scan stitch, which also isolates the scan outputs from the chains. In run L no
port meets a cell other than its buffer. The supply pins are the M8 and M9
straps of the power grid.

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

Two thirds of the flops take their clock through one of the 43 gates, nearly
all of them in the lanes. A flop counts as gated when its clock pin traces back
through clock buffers to a gate's output. ``flow/gating_share.py`` makes the
count from a netlist and the kit's Liberty files, and it stops on any clock
that it cannot trace to a gate or a clock port.

.. list-table:: Flops behind a clock gate, routed netlist of run N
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

The ungated flops fall into these groups:

* Synchronizers (14 flops) must sample every edge.
* Valid flags and one-cycle pulses that form a gate's own enable (58 flops,
  such as each lane's ``l0_valid``, ``entry_valid`` and ``lane_credit``, the
  union unit's ``quadrant_enable`` and the gather's ``capture``) must clear
  themselves, so they stay on the free clock.
* Registers with no enable in the RTL load every cycle: the union unit's mask
  stage and keep-write stage (233 flops), the gather's vertex frame port
  (304), the crossing's event counters (128) and the register file's data
  phase (36).
* The arbiter's output register and skid (566 flops) load whenever the writer
  is ready or the output is empty, which is nearly every cycle.
* The rest, 7,388 flops, hold their value under an RTL enable and were not
  given a gate. The largest groups are the frame allocator's block
  descriptors (1,648), the arbiter's bypass, index-hold and stage registers
  (1,900), the gather's slots and beat pipeline (1,306), and the ingress,
  prefix-sum, broadcast and union registers (1,760). The enable counts come
  from the enable marks that synthesis leaves in the register names.

The RTL was frozen with the last group ungated. The workload's power report
(full5) gives 17.4 mW to sequential cells and 8.9 mW to the clock network, of
225.6 mW in all, of which the macros take 195.1 mW. Gating those 7,388 flops
would save part of their clock-pin power, a few milliwatts at most, and it
would change the RTL and rebuild the layout under the frozen outline. No
report gives a reason for that change, so the group stays ungated and is
listed as a weakness. Note that the share counts flops behind a gate, not how
often each gate is closed.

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
