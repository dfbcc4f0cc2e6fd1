=============
Design review
=============

The plan was read against the specification before any design work. Every
fault below was shown with a concrete case worked through by hand, and the plan
was changed to fix it. A run named ``test=NAME`` is a run of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An AHB write or read in the first ``hclk`` cycle after ``hresetn``
       rose was answered OKAY and lost, because a two-flop reset synchronizer
       still held the register file in reset. An ENABLE written then left the
       core disabled.
     - serious
     - ``hresetn`` is used as the fabric releases it. It resets the register
       file directly and is timed as an AHB input.
     - ``test=hresetn``, with a write and a read in the first cycle after the
       reset ends
   * - 2
     - The port flops entered reset together with the logic behind them, so a
       beat offered at the edge where the core reset took effect was taken and
       lost, and ``pb_valid`` was still high at that edge.
     - serious
     - ``vin_ready``, ``tin_ready`` and ``pb_valid`` enter reset one cycle
       early and leave it with the logic behind them.
     - ``test=core_reset``, with beats offered every cycle, a beat in the
       first cycle after the reset, and an assertion that no beat moves during
       it
   * - 3
     - With toggle handshakes, ``hresetn`` alone reset the ``hclk`` side.
       Whether the core then saw a send depended on the parity of earlier
       writes, and a reset one cycle after a send let the core capture a mix
       of old and reset bits.
     - serious
     - Four-phase handshakes with held data, which a reset leaves idle. The
       core ignores the channel while ``hresetn`` is low, and the reset values
       are sent once after it.
     - ``test=hresetn``, after an odd and an even number of writes and one
       cycle after a write, with the core's configuration checked each time
   * - 4
     - Registering every input first ruled out a zero-wait AHB read, and a
       registered ``pb_ready`` halves the output rate or drops a beat when it
       falls.
     - serious
     - Two budgeted input paths, the AHB address-phase decode into the
       data-phase registers and ``pb_ready`` into the select of a two-entry
       skid register.
     - ``test=random`` (random ``pb_ready``, every beat checked once),
       ``test=saturate``, ``test=ahb`` (back-to-back transfers)
   * - 5
     - The output FIFO moved beats in pairs. A block with an odd number of
       FIFO beats left its last beat waiting for a partner, the frame was
       never released, and traffic hung at its end.
     - serious
     - Every beat moves on its own, and a lone beat is written to or read from
       its own macro.
     - ``test=shapes``, ending on an odd FIFO beat count and with a lone block of
       1 vertex and 1 triangle, under the watchdog
   * - 6
     - With reads in alternate cycles and two-beat staging, the FIFO gave at
       most half a beat per cycle. A full block of 144 FIFO beats took 288
       cycles.
     - serious
     - One read per cycle with priority, a one-beat staging register for a
       write that meets a read on its macro, and a bypass while the queue is
       nearly empty.
     - ``test=saturate`` (``out_idle_cycles``) and ``test=workload``
       (``block_interval_cycles``)
   * - 7
     - Stalling every lane whenever any lane's buffer was full cost 8 cycles
       at the end of each pass, so a block of 4 vertices and 128 all-tile
       triangles took 264 cycles.
     - serious
     - The broadcast stalls only when a lane could make a beat that it has no
       room for, computed a cycle ahead from registered state.
     - ``test=workload``, whose blocks are this case
   * - 8
     - Rows of five macros with 20 um channels were 236 um long from x = 59 um
       and ended 2 um past the east edge of the 293 um outline.
     - serious
     - 15 um channels, rows of 221 um flush with the east edge, and the west
       column takes the rest. If the rows need more, they are rearranged and
       the utilization stays.
     - the floorplan check in CI and the first placed run
   * - 9
     - Filling all 64 shadow entries of 8 lanes takes 64 cycles, longer than a
       pass of a block with fewer than 64 triangles, so such passes were not
       back to back.
     - minor
     - Only the groups in use are filled, and the pass length is stated as
       max(N, ``NUM_LANES`` x G).
     - ``test=shapes``, blocks of 64 vertices and 40 triangles held to the
       stated pass length
   * - 10
     - A 60 ps early SRAM clock shrinks to about 30 ps at FF while the macros
       need 55 ps of hold at every corner, so hold buffers came back on 1,100
       to 3,300 macro inputs. The count of macro inputs was also wrong (about
       3,300, not 5,200).
     - minor
     - The offset is sized at FF. The hold that it leaves is repaired with
       delay cells in the channels, and those are counted.
     - the first clock-tree run, with hold at FF on macro inputs and the
       number of hold cells
   * - 11
     - About 3,300 wires (four 256-bit pair buses and eight 283-bit index
       buses) met at the east column and took about 63 % of the M4 and M6
       tracks where the lanes are densest.
     - minor
     - The pairs of a row merge in its second channel, and each column of four
       lanes shares a distributed index multiplexer, so two vertex buses and
       two index buses run east.
     - the first global route, with overflow and the congestion map at the
       east column

The same reading found these sound: the index and header beat widths, the
keep-RAM addressing, the union unit's rate, the sharing of the keep RAM's read
port, frame occupancy, the port budgets, the keep-out's size and place, the pin
counts per edge, macro power, the crossing bound and the scan plan.

Second reading
==============

A second reading of the plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Every frame is full and the lanes are the bottleneck. The oldest block
       has 3 vertices and 128 triangles, of which 0 to 13 cover all tiles and
       the rest only tile 0. In its second pass every lane finishes after
       triangle 13, so the frame's count reached zero at about cycle 35 and the
       frame went to the next block. The ingress then wrote the triangle RAM
       while the broadcast still read triangles 35 to 127.
     - serious
     - The lane part of a tile counts as written only at the end of its pass,
       after the pass's last triangle has been read, so a frame is held until
       its last read.
     - ``test=frames``
   * - 13
     - A block with V = 8 follows one that kept all 64 vertices, and its
       triangle (0, 1, 40) is alone in its tile. Only the first group of the
       shadow table was filled, so index 40 was remapped through the stale
       entry 40 instead of to 2.
     - minor (malformed blocks only)
     - The fill covers the groups up to the highest kept index, indices at or
       above V included, and that count G sets the pass length.
     - ``test=shapes``, whose lone triangle (0, 1, 40) must give the triple
       (0, 1, 2)
   * - 14
     - ``hresetn`` fell 1.25 ns after a configuration send. The register file
       cleared its registers at the next ``hclk`` edge, 0.1 ns before the core
       captured the held data, so the core took some bits old and some reset
       and kept that ``OUT_BASE`` through the reset. Status data had the same
       fault under a core reset. Zero-delay simulation and the max-delay check
       both passed.
     - serious
     - The held data is not cleared by the sender's reset and changes only
       while the channel is idle. The sender loads new data only after it has
       seen the acknowledge low.
     - two assertions in every run that held data does not change while the
       receiver's request synchronizer is high, and ``test=hresetn`` with the
       reset one cycle after a write and one cycle after its send
   * - 15
     - Every send carries both ``CTRL`` and ``OUT_BASE``. If every send
       reloaded the write address, clearing and setting ENABLE after five
       blocks made block 6 overwrite block 1. If only a changed value reloaded
       it, software could not restart at the same base. A register-file reset
       during a half-received block could move that block to the reset
       address.
     - serious
     - A restart flag marks an ``OUT_BASE`` write and the end of a
       register-file reset. The write address is loaded only on a restart or
       after a core reset, from the next block whose first beat is taken,
       never for a block already started. A ``CTRL`` write alone never moves
       it.
     - ``test=restart``
   * - 16
     - ``OUT_BASE`` holds A, and the master writes B and reads ``OUT_BASE``
       in the next transfer. The read's address phase overlaps the write's
       data phase, so ``hrdata`` was loaded from the register at the same
       edge that stored B, and the read returned A. A read-modify-write of
       ``CTRL`` could restore an old ENABLE.
     - serious
     - A read whose address phase meets a write's data phase to the same
       register is answered from ``hwdata``.
     - ``test=ahb``, with reads right after writes to every writable
       register
   * - 17
     - The core had taken all of block n's vertices and 60 of its triangles
       when ``core_rst_n`` pulsed while the geometry pipe kept sending. The
       core then joined block n+1's vertices with block n's remaining
       triangles, and every later block was paired wrongly, since the streams
       mark only the last beat.
     - serious
     - An interface rule: ``core_rst_n`` also resets the geometry pipe's two
       senders, and both streams restart with the first beat of one block.
       The core cannot realign the streams itself.
     - ``test=core_reset``, whose senders restart at a block boundary

Each covering test of the second reading was also run on a copy of the RTL
with the fix taken out, and it failed there (``make review-fails``, described
in Project checks, section Failing inputs). One part of case 14 is not shown
that way. The sender waits seven ``hclk`` cycles after ``hresetn`` before it
loads new data, and a copy without that wait passed. At 400 MHz the core's
request synchronizer empties within one ``hclk`` cycle of a dropped request,
so the wait is margin at the specified clocks rather than a fix that a test
can show.

Clock gating review
===================

The clock-gating plan of release 1.1 (plan, section Clock gating) was read
against the specification, the interface specification and the release 1.0
RTL before the RTL was changed. The reading worked every gate's enable, reset,
scan and crossing case through by hand and found no functional fault, and
recomputed the tightest enable budgets within the plan's error band. It found
two faults in timing and scan closure.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - About 1,300 register-to-register transfers with no logic between
       them now run between two gated branches of the tree, such as
       ``vw_data`` to ``vram_wdata`` (256 bits), the gather's issue, access,
       data and pair stages, the queue shifts of the prefix-sum and broadcast
       units, and ``spare_*`` to ``pb_*`` (283 bits). At FF a scan flop's
       clock-to-Q less its hold time and the 8 ps hold uncertainty leaves
       about 13 ps of skew between the two branches, against 25.1 ps of
       skew in run N, and the plan gave no hold budget for them.
     - moderate
     - The clock-tree stage repairs hold at FF after the tree is built
       through the gates, and its hold-cell count is compared with run N's
       1,659. Detailed routing starts only with hold met at FF.
     - Run P: 2,144 hold cells at the clock-tree stage, hold met at FF
       after the hold ECO (9.1 ps), sign-off hold at FF (``full11``)
   * - 19
     - The fall of ``scan_en`` from shift to capture reaches the SE pins of
       the 151 gates untimed in every mode, since the functional mode holds
       it at 0 and the shift mode at 1. A gate whose SE is still high at the
       capture edge passes a clock that the pattern expects to be stopped.
     - minor
     - The scan section states the tester's margin: ``scan_en`` changes a
       whole shift period (10 ns) ahead of the capture edge, against its
       measured insertion delay to the SE pins.
     - Run P: ``scan_en`` reaches the last SE pin of a gate after 1.44 ns
       and of a flop after 1.54 ns at SS (plan, section Scan)

Monitor connections review
==========================

The plan's section Monitor connections was read against the specification and
the monitor's interface before the RTL was changed, with the floorplan and grid
databases of the new pins at hand. The reading tried to break the keep-out's
rules, the pins against the macros and channels, congestion, the grid, the
frozen ECO's rules, scan, both resets, the timing bound and the top level's
view of the abstract. It found nine faults. Pin positions and tracks, the
clearance from the grid's vias to the stubs, congestion, scan and resets and
the kit-update ECO were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The abstract that the views step wrote covered every layer from M1 to
       M9 with one obstruction over the whole block, so M1 to M4 over the
       keep-out, all 16 stubs and the 24 M5 supply shapes lay under it, and
       the top level could neither wire the monitor nor land a via on a strap.
     - serious
     - The views step writes the abstract through ``flow/abstract.py``, which
       opens M1 to M4 over exactly the keep-out and carves the M5
       obstruction around the supply shapes.
     - ``make abstract-check`` on the hand-off abstract, and
       ``make abstract-check-fails`` on an abstract written as in release 1.1
   * - 21
     - Nothing in the abstract tells a top-level placer that the monitor may
       sit inside the block's rectangle, so an overlap check between hard
       macros flags it.
     - moderate
     - The kit's technology LEF defines no overlap layer, so the abstract
       cannot carry the block's rectilinear outline. The integration notes
       state that the monitor is placed as a fixed instance inside the
       keep-out, and this stays open.
     - ``make abstract-check``, which places the monitor so
   * - 22
     - A stub that ends on the keep-out's edge touches the keep-out's M3
       obstruction, and the router marked a short on all 16. Ending the stubs
       18 nm short would leave the monitor's wires to reach into the block's
       area to meet them.
     - serious
     - The stubs end on the keep-out's edge, and the M3 obstruction leaves a
       notch above each, one M3 pitch deep and a pitch wider than the stub on
       each side, which no wire can use.
     - Run Q (no router violation, 0 block shapes in the keep-out), the
       floorplan check's notch rule and ``make check-pin-fails``
   * - 23
     - The plan had the monitor drop V4 vias on the straps, but the monitor's
       own layout ends at M4, so the vias belonged to no one and their landing
       was not given.
     - moderate
     - The plan and the integration notes give the strap positions and make
       the vias the top level's shapes, with their M5 enclosure inside the
       strap.
     - ``make abstract-check``, which joins the monitor's supply pins to the
       straps
   * - 24
     - The monitor's supply drop had no budget, and the block's drop analysis
       never draws the monitor's 1.4 mA.
     - moderate
     - The block keeps its 21 mV, the monitor's share toward the straps is
       the top level's, and the run record gives the block's drop at the
       straps with an own estimate of what the monitor adds.
     - Run record ``12_monitor.rst``, section Supply
   * - 25
     - With one synchronizer per bit, a changing word can be read mixed for a
       fabric cycle whatever the skew (0x7F to 0x80 read as 0x00), so the
       plan's reason for the 500 ps bound did not hold.
     - moderate
     - The plan and the integration notes require the top level to qualify a
       word, and derive 500 ps as the block's share of the spread that the
       qualification accepts.
     - The sign-off's timing of the bounded paths at SS and FF, and the
       integration notes
   * - 26
     - The port buffering skipped each feedthrough input, since its only load
       was a buffer, so a south pin drove about 95 um of route into one buffer
       beside the keep-out, and the monitor's driver and load were not stated.
     - minor
     - Placement puts a ``BUFx4_ASAP7_75t_L`` beside each of the 32 pins and
       keeps it from repair. The interface states a ``BUFx2_ASAP7_75t_L``
       driver and a 4 fF load.
     - Run Q (three buffers on each feedthrough) and the sign-off's
       electrical check
   * - 27
     - No testbench drove or checked the new ports, so an inverted or stuck
       feedthrough would survive every test.
     - moderate
     - The testbench drives every feedthrough bit both ways in functional
       operation, in shift and through both resets, and checks each output.
     - ``test=monitor``, seen failing on a copy of the RTL with a faulty
       feedthrough
   * - 28
     - The grid stage took the first placement blockage to be the keep-out,
       so another blockage made earlier would silently move the 24 supply
       shapes.
     - minor
     - The grid stage takes the only hard placement blockage and stops if
       there is another.
     - ``make pdn-fails``
