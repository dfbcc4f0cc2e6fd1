=================================
Nampa-PBC interface specification
=================================

The compactor takes blocks of up to 64 vertices and 128 triangles on two input
streams and writes 16 tile records for each block to the parameter-buffer
writer on one output stream. Each output beat carries its own address. A
32-bit AHB-Lite slave port sets where the records go and whether new blocks
are taken, and gives status counts. The streams are on ``core_clk`` and the
AHB-Lite port is on ``hclk``. The two clocks are asynchronous.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.067 GHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, released on an ``hclk`` edge
   * - ``vin_valid``
     - in
     - 1
     - ``core_clk``
     - a vertex beat is offered
   * - ``vin_ready``
     - out
     - 1
     - ``core_clk``
     - the block can take a vertex beat
   * - ``vin_data``
     - in
     - 256
     - ``core_clk``
     - vertex beat
   * - ``vin_last``
     - in
     - 1
     - ``core_clk``
     - last vertex beat of the block
   * - ``tin_valid``
     - in
     - 1
     - ``core_clk``
     - a triangle beat is offered
   * - ``tin_ready``
     - out
     - 1
     - ``core_clk``
     - the block can take a triangle beat
   * - ``tin_data``
     - in
     - 64
     - ``core_clk``
     - triangle beat
   * - ``tin_last``
     - in
     - 1
     - ``core_clk``
     - last triangle beat of the block
   * - ``pb_valid``
     - out
     - 1
     - ``core_clk``
     - an output beat is offered
   * - ``pb_ready``
     - in
     - 1
     - ``core_clk``
     - the writer takes the beat
   * - ``pb_addr[31:5]``
     - out
     - 27
     - ``core_clk``
     - address of the beat in 32-byte units
   * - ``pb_data``
     - out
     - 256
     - ``core_clk``
     - output beat
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``haddr[7:0]``
     - in
     - 8
     - ``hclk``
     - byte address
   * - ``htrans[1:0]``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``hsize[2:0]``
     - in
     - 3
     - ``hclk``
     - transfer size, only 2 (word) is accepted
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave's transfer ends
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1 for an ERROR response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL until scan is inserted
   * - ``mon_ctrl_in``
     - in
     - 8
     -
     - from the top level to the process and thermal monitor, at the south edge
   * - ``mon_ctrl_out``
     - out
     - 8
     -
     - ``mon_ctrl_in`` passed to the monitor, at the keep-out
   * - ``mon_status_in``
     - in
     - 8
     -
     - from the monitor to the top level, at the keep-out
   * - ``mon_status_out``
     - out
     - 8
     -
     - ``mon_status_in`` passed to the top level, at the south edge

Every output but the monitor's is driven from a flop.

Monitor feedthroughs
====================

The GPU's process and thermal monitor sits in the block's keep-out. The block
passes its 16 signals between the keep-out and the top level, bit for bit
(``mon_ctrl_out[i]`` = ``mon_ctrl_in[i]`` and ``mon_status_out[i]`` =
``mon_status_in[i]``), through buffers alone. A feedthrough depends on no clock,
reset or register, so it follows its input at all times: in functional
operation, in scan shift, while ``core_rst_n`` or ``hresetn`` is asserted and
as either is released. The signals are asynchronous to both clocks. Each
feedthrough's delay is at most 500 ps at every corner, and the block makes no
hold promise for them, so the top level synchronizes what it samples.

The monitor's supply is the block's ``VDD`` and ``VSS``, taken from the M5
straps that cross the keep-out. It may draw 1 mW.

Streams
=======

A beat moves at a rising ``core_clk`` edge at which valid and ready are both 1.
Once valid is raised it stays raised, with the same data, address and last
bit, until the beat moves. The compactor keeps this rule on ``pb_*`` except at
a core reset (see Resets). You must keep it on ``vin_*`` and ``tin_*``, where
it is not checked. While ``pb_valid`` is low, ``pb_addr`` and ``pb_data`` carry
no meaning and may take any value.

A block is the vertex beats up to and including the one with ``vin_last``, and
the triangle beats up to and including the one with ``tin_last``. It ends when
both last beats have been taken. Within a block the two streams run
independently. After a stream's last beat its ready stays low until the block
has ended and the next block can be accepted. A new block is accepted only while the core's copy of
``CTRL.ENABLE`` is 1 and a frame is free. Up to 8 blocks are held at once. A
block whose first beat has been taken, on either stream, is always taken whole.
The compactor raises ``vin_ready``, ``tin_ready`` and ``pb_valid`` without
waiting for the other side, so your senders may wait for ready and your writer
for ``pb_valid``.

V is the number of vertex beats kept (1 to 64) and N the number of triangle
beats kept (1 to 128). Each stream carries at least its last beat, so a block
is never empty.

Data formats
============

A vertex beat (``vin_data``) is opaque. It is stored and written out
unchanged.

.. list-table:: Triangle beat (``tin_data``)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - i0
     - first vertex index
   * - [11:6]
     - i1
     - second vertex index
   * - [17:12]
     - i2
     - third vertex index
   * - [19:18], [21:20]
     - x0, y0
     - first tile of the box
   * - [23:22], [25:24]
     - x1, y1
     - last tile of the box
   * - [63:26]
     -
     - reserved, stored and ignored

Tile t is at column x and row y of the window, t = 4y + x. A triangle touches
every tile with x0 <= x <= x1 and y0 <= y <= y1.

.. list-table:: Header beat (unused bits are 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - block number
   * - [35:32]
     - tile t
   * - [46:40]
     - Vt, the tile's kept vertices (0 to 64)
   * - [55:48]
     - Nt, the tile's triangles (0 to 128)
   * - [59:56]
     - IBt, the tile's index beats (0 to 10)
   * - [255:60], [47], [39:36]
     - 0

.. list-table:: Index beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [18s+5 : 18s]
     - i0' of triple slot s (s = 0 to 13)
   * - [18s+11 : 18s+6]
     - i1' of slot s
   * - [18s+17 : 18s+12]
     - i2' of slot s
   * - [255:252]
     - number of triples in the beat (1 to 14)

A primed index is the dense index of the vertex within the tile's record.
Unused slots are 0.

Records and addresses
=====================

For tile t of a block:

* K_t is the set of vertex slots named by any index of a triangle that touches
  t. Slots run from 0 to 63, and V does not limit them.
* Vt is the size of K_t. The dense index of slot j is the number of slots in
  K_t below j.
* Nt is the number of triangles that touch t, and IBt = ceil(Nt / 14).

Each block writes 16 records, tile 0 to tile 15, at consecutive addresses.
Addresses count 32-byte beats, are 27 bits wide and wrap modulo 2^27. The
record of tile t starts at R_t.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Address
     - Beat
   * - R_t
     - header
   * - R_t + 1 + k, k = 0 to IBt - 1
     - index beat k, holding the tile's triangles 14k to 14k + 13 in input
       order
   * - R_t + 1 + IBt + r, r = 0 to Vt - 1
     - vertex beat of the r-th slot of K_t in ascending order, which is the
       slot's ``vin_data`` if the slot is below V and 0 otherwise

R_(t+1) = R_t + 1 + IBt + Vt, and the next block starts at R_15 + 1 + IB15 +
V15. Every beat of this layout is written exactly once. The blocks taken since
the core's reset are numbered from 0 in the order in which they were taken,
and the number wraps at 2^32.

Example
-------

``OUT_BASE`` is 0x0001_0000, so the first block after a core reset starts at
beat address 0x800. Its vertices are v0 to v3 (V = 4) and its triangles are
these (N = 2):

.. list-table::
   :header-rows: 1

   * - Triangle
     - i0, i1, i2
     - x0, y0, x1, y1
     - ``tin_data``
     - Tiles
   * - 0
     - 0, 1, 2
     - 0, 0, 1, 0
     - 0x0040_2040
     - 0, 1
   * - 1
     - 1, 3, 2
     - 1, 0, 1, 1
     - 0x0144_20C1
     - 1, 5

The block writes 29 beats, and the next block starts at 0x81D.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``pb_addr``
     - ``pb_data``
   * - 0x800
     - header of tile 0, [63:0] = 0x0101_0300_0000_0000 (Vt 3, Nt 1, IBt 1)
   * - 0x801
     - index beat, [17:0] = 0x02040 (triple 0, 1, 2), [255:252] = 1
   * - 0x802 to 0x804
     - v0, v1, v2
   * - 0x805
     - header of tile 1, [63:0] = 0x0102_0401_0000_0000 (Vt 4, Nt 2, IBt 1)
   * - 0x806
     - index beat, [35:0] = 0x0_8304_2040 (triples 0, 1, 2 and 1, 3, 2),
       [255:252] = 2
   * - 0x807 to 0x80A
     - v0, v1, v2, v3
   * - 0x80B to 0x80D
     - headers of tiles 2, 3 and 4, [63:0] = t << 32
   * - 0x80E
     - header of tile 5, [63:0] = 0x0101_0305_0000_0000 (Vt 3, Nt 1, IBt 1)
   * - 0x80F
     - index beat, [17:0] = 0x01080 (triple 0, 2, 1), [255:252] = 1
   * - 0x810 to 0x812
     - v1, v2, v3
   * - 0x813 to 0x81C
     - headers of tiles 6 to 15

Throughput
==========

The output gives one beat per cycle while ``pb_ready`` is high and beats are
waiting. A header or vertex beat waits from the cycle after the gather unit
makes it, and an index beat from the cycle after its lane closes it. Neither
can be seen at the ports, so the rule is held at the ports in two workloads
whose rate follows from the figures below: with every frame in use and only
output-bound blocks, the output never idles while ``pb_ready`` is high
(``out_idle_cycles`` is 0), and in the lane-bound workload a block enters at
least every 256 cycles. In any other traffic the output may idle between
beats, and no latency is specified. A block is processed in P = ceil(16 / ``NUM_LANES``) passes, and pass
p covers tiles p x ``NUM_LANES`` to (p + 1) x ``NUM_LANES`` - 1, up to tile
15. G is the number of 8-entry groups up to the highest index that the block
keeps, floor(m / 8) + 1 for the highest kept index m, counting indices at or
above V. G is 0 if no triangle touches a tile. Each pass takes at most
max(N, ``NUM_LANES`` x G) cycles.

For a run of equal blocks with the writer always ready, a block enters at
least every T cycles, where T is the largest of these:

* the passes, P x max(N, ``NUM_LANES`` x G)
* the output, the block's beats, the sum over t of 1 + IBt + Vt
* the input, the larger of the vertex and triangle beat counts, dropped beats
  included, plus one

The union unit also needs N + 17 cycles per block, and at least 20, which sets
T only for blocks of few triangles.

.. list-table:: Throughput figures (``NUM_LANES`` = 8)
   :header-rows: 1
   :widths: 25 55 20

   * - Figure
     - Workload and measure
     - Limit
   * - ``block_interval_cycles``
     - Lane-bound workload: blocks of 4 vertices and 128 triangles, each
       triangle covering all 16 tiles, writer always ready. Mean cycles between
       the first beats taken of successive blocks, over the steady-state
       blocks. Passes 2 x max(128, 8 x 1) = 256, output 16 x (1 + 10 + 4) =
       240 beats.
     - at most 256
   * - ``out_idle_cycles``
     - Saturating workload of output-bound blocks. Cycles with ``pb_ready``
       high and ``pb_valid`` low while every frame is in use.
     - 0

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 8 63

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE, the core takes new blocks. [31:1] read 0.
   * - 0x04
     - ``OUT_BASE``
     - RW
     - 0
     - [31:5] base beat address of the records. [4:0] read 0 and are ignored
       on write.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - [0] IDLE, no block in the ingress, no frame in use and the output empty.
       [1] ENABLED, the core's copy of ``CTRL.ENABLE``. [7:4] FRAMES, frames in
       use (0 to 8), each from its block's first beat until its release. Other bits read 0.
   * - 0x0C
     - ``BLOCKS``
     - RO
     - 0
     - blocks completed, counted when the block's frame is released
   * - 0x10
     - ``TILES``
     - RO
     - 0
     - records with Nt > 0, counted when the gather writes the header
   * - 0x14
     - ``BEATS``
     - RO
     - 0
     - beats taken by the writer on ``pb_*``
   * - 0x18
     - ``ERRORS``
     - RO
     - 0
     - dropped beats plus malformed triangles

The counts are 32 bits wide and wrap.

AHB-Lite transfers
------------------

A transfer starts at a rising ``hclk`` edge with ``hsel``, ``hready`` and
``htrans[1]`` all 1 (SEQ is handled as NONSEQ). Any other address phase is
ignored and answered OKAY.

* A word transfer (``hsize`` = 2) to one of the seven addresses completes OKAY
  with no wait state. Reads and writes may follow each other in every cycle.
* Any other transfer gets the two-cycle ERROR response and changes nothing.
  That is an address above 0x18, ``haddr[1:0]`` other than 0, or ``hsize``
  other than 2. In the first cycle of the response ``hresp`` is 1 and
  ``hreadyout`` 0, and in the second both are 1.
* A write to a read-only register is ignored and answered OKAY.
* A read in the address phase right after a write to the same register (in its
  data phase) returns the new value as stored, with reserved bits 0.
* ``hrdata`` is 0 except in the data phase of an OKAY read. With no transfer,
  ``hreadyout`` is 1 and ``hresp`` 0.

An address phase that the master presents in the first cycle of an ERROR
response is not taken, because ``hready`` is low. If the master still
presents it in the second cycle, it is taken there and decoded normally.

Configuration
=============

Every send from the register file to the core carries ``CTRL.ENABLE`` and
``OUT_BASE`` together. The register file sends after every write of ``CTRL``
or ``OUT_BASE``, once when its own reset ends, and when the core asks after a
core reset. If several writes come before a send, the core may skip the values
in between, but it always ends with the last ones written. At the rated clocks
a configuration reaches the core within 16 ``hclk`` cycles of the write's data
phase or of the end of a register-file reset, and within 32 ``hclk`` cycles of
the end of a core reset.

``CTRL.ENABLE`` gates new blocks only. The core starts a new block only while
its copy is 1, and a block whose first beat was taken is always taken whole.
Clearing ENABLE never stops output.

The write address of a new block normally follows the previous block. A
restart moves it to ``OUT_BASE``, under these rules:

* A write of ``OUT_BASE`` marks a restart, even with an unchanged value. So
  does the end of a register-file reset, which sends ``OUT_BASE`` = 0.
* After a core reset the core takes its first configuration as a restart.
* A restart applies from the next block whose first beat is taken after the
  core holds it. It is never applied to a block already started. If it arrives
  at the same edge as a first beat, it applies to the block after.
* A restart stays pending until a block takes it. A later restart replaces it,
  and the block starts at the last ``OUT_BASE`` received. A restart is kept
  even when the core skips the values of the write that marked it.
* A write of ``CTRL`` alone never moves the write address.

Since ENABLED in ``STATUS`` is the core's own copy, a read that shows the value
you wrote tells you that the core holds the configuration sent with it. To
start the compactor, write ``OUT_BASE`` and then ``CTRL`` = 1. To start a new
image at a known address, write ``CTRL`` = 0, wait for ``STATUS`` to read IDLE
= 1 with ENABLED = 0, write ``OUT_BASE`` and then ``CTRL`` = 1.

Status
======

The status registers are copies of counts that the core keeps. All five are
taken in the same ``core_clk`` cycle and sent together, and the copies are
refreshed at least once every 32 ``hclk`` cycles while neither side is in
reset. From the first refresh after the last reset of either side, a copy
holds counts that the core had at most 32 ``hclk`` cycles before you read it.
``BLOCKS`` counts a block when its frame is released. The release comes once
the gather has issued all of the block's header and vertex beats and every pass
over the block has ended, with its index beats past the lanes' buffers. At that
point at most 134 of the block's beats can still wait for ``pb_ready``, so a
block of 134 beats or fewer can be counted before any of its beats has left. ``STATUS`` IDLE = 1 means that
every block taken has been written out. A copy in which ``BLOCKS`` includes a
block also includes all of that block's errors in ``ERRORS``.

Malformed input
===============

Malformed input never hangs the compactor and never changes another block's
records.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Input
     - Outcome
     - ``ERRORS``
   * - A vertex beat after the 64th of a block
     - taken and dropped
     - +1 per beat
   * - A triangle beat after the 128th of a block
     - taken and dropped
     - +1 per beat
   * - A box with x0 > x1 or y0 > y1
     - the triangle touches no tile, is in no record, and its indices are not
       kept
     - +1
   * - A valid box and an index at or above V
     - kept normally, and the slot is a kept vertex of every tile that the
       triangle touches, written as 256 zero bits
     - +1 per triangle
   * - An inverted box and an index at or above V
     - as an inverted box
     - +1
   * - A triangle that names one vertex twice
     - not malformed, and its triple repeats the dense index
     - 0

A dropped last beat still ends its stream's part of the block. Every index of
a record is remapped through a table entry written for this block, indices at
or above V included.

Resets
======

The two resets are independent, and you can assert either one alone at any
time.

Core reset
----------

Hold ``core_rst_n`` low for at least two ``core_clk`` periods while
``core_clk`` runs. The reset passes through a two-flop synchronizer.
``vin_ready``, ``tin_ready`` and ``pb_valid`` are low after the third ``core_clk`` edge that
follows the fall (the fourth when the first stage resolves late), and the rest
of the core enters reset one edge later. They stay low until the core leaves
reset. A beat can therefore still move at the first three edges, and it is
then taken by logic that is not yet in reset. No beat moves from the fourth
edge until the reset ends. ``pb_valid`` can therefore fall without its beat
being taken.

The core drops every block it holds. Beats not yet written are never written,
and the block number and the core's counts return to 0. After the reset the
core asks for the configuration, holds ENABLE = 0 until it arrives, and starts
the first block at ``OUT_BASE``. The first cycle after the reset ends,
``vin_ready`` and ``tin_ready`` are low, and they rise once the configuration
has arrived with ENABLE = 1.

Beats of a half-sent block taken before the reset are lost. The next beat
taken on each stream is the first of a new block. Both streams must therefore
restart with the first beat of the same block, which the geometry pipe does
when ``core_rst_n`` resets its senders too. Otherwise vertices and triangles of
different blocks are joined from then on.

The register file keeps its registers and answers transfers normally during a
core reset. A write made then is delivered when the core asks. The status
registers keep their last values until the core sends again, and then show the
core's counts from 0.

Register-file reset
-------------------

At every ``hclk`` edge at which ``hresetn`` is low, ``CTRL``, ``OUT_BASE`` and
the status copies return to 0, and no transfer is taken. A write whose data
phase ends at such an edge is lost, and an ERROR response is cut short. From
the first ``hclk`` edge at which ``hresetn`` is low until it rises,
``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0. The first
transfer after ``hresetn`` rises is decoded normally.

The core keeps its configuration and its blocks. It ignores the configuration
channel while ``hresetn`` is low, and it goes on taking new blocks while its
copy of ENABLE is 1. When the reset ends, the register file sends ``CTRL`` = 0
and ``OUT_BASE`` = 0 as a restart. From then on the core finishes every block
it has started, a half-sent block included, at the addresses that follow the
previous block. It takes no new block until ENABLE is written again, and the
next new block starts at ``OUT_BASE``. The status registers read 0 until the
first refresh and then show the core's running counts. A refresh needs the
handshake's two-flop synchronizers, so they read 0 at least in the first two
``hclk`` cycles after ``hresetn`` rises.

Both resets together leave the core and the register file at their reset
values, and the core takes no block until ENABLE is written.

Crossings
---------

A configuration is never received as a mix of old and new bits, and neither is
a status snapshot. The held data of a crossing is not cleared by the sender's
reset and changes only while the channel is idle. The sender loads new data
only after it has seen the acknowledge low.

Shared resources
================

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - The prefix-sum unit and the gather want the keep RAM's read port in the
       same cycle
     - The prefix-sum unit reads first and the gather waits for a later cycle.
       No data is lost, and only the gather's beats come later.
   * - A frame is released and a new block needs a frame in the same cycle
     - The released frame can be allocated from the next cycle. If two parts
       of one frame are counted as written in the same cycle, both count.
   * - A block's last beat is written while a pass still reads its triangles
     - The frame is held until the pass's last triangle has been read. The
       lane part of a tile counts as written only at the end of its pass.
   * - ``OUT_BASE`` is written while blocks are in flight
     - Blocks already started keep their addresses, and the restart applies
       from the next new block.
   * - ``CTRL`` is written while blocks are in flight
     - Started blocks are taken whole and written out. The write address is
       not moved.
   * - ENABLE is cleared as a block's first beat is offered
     - Either the block is taken whole or it waits. Which one is not defined.
   * - An AHB transfer meets ``hresetn``
     - As in Register-file reset.
   * - An AHB transfer meets a core reset
     - The transfer completes normally.
   * - A transfer follows an ERROR response
     - As in AHB-Lite transfers.
   * - Output beats of one or several blocks
     - The order on ``pb_*`` is free, within a block and between blocks. Each
       beat carries its address, and every address is written exactly once.
   * - A reset meets a crossing
     - As in Crossings.
