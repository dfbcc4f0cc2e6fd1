Denser upper straps and the hold ECO
====================================

Run L's full sign-off (full2) failed only on static IR drop: 3.49 % on VDD
(24.4 mV) and 3.39 % on VSS against 3 %, at the triangle frames west of the
keep-out. The average drop was 2.56 mV, so the grid as a whole was sound and
the loss was local to the frames, where each macro's current enters at one
node. Every path from the M6 straps to the M9 pins passes the V6 and V7 arrays
under one 0.544 um M7 strap, and at a 21.6 um pitch there were few of them.
Run J, with direct M6 to M9 stacks and more cuts, had read 2.51 % before its
DRC failures forced the M7 straps.

Run M
-----

Run M halves the pitch of the M7, M8 and M9 straps to 10.8 um, offsets
unchanged, so that each 10.8 um holds one VDD and one VSS strap on each of the
three layers. Nothing else changed. It was first built in a copy of the
project (``--only ir`` there), then rebuilt in the project from commit
be33c39.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L
     - Run M
   * - Static drop, VDD (sign-off ``ir``)
     - 3.49 % (24.4 mV)
     - 1.70 % (11.9 mV)
   * - Static drop, VSS
     - 3.39 % (23.7 mV)
     - 1.69 % (11.8 mV)
   * - Supply pin shapes on M9, VDD and VSS
     - 15 and 15
     - 29 and 30
   * - Setup WNS at SS (flow extraction)
     - 92.7 ps
     - 71.6 ps
   * - Hold WNS at FF (flow extraction)
     - 6.4 ps
     - 7.7 ps
   * - Hold WNS at SS (flow extraction)
     - not reported
     - -1.5 ps
   * - Overflowing gcell edges, router violations
     - 0, 0
     - 0, 0

The full sign-off of run M (full3) was stopped after 68 minutes and is not
recorded: a ``make check-final`` at another thread count rebuilt every stage
under it, since the stage records include the thread count. The rebuilt
layout gave the same flow figures as run M (setup 71.6 ps, hold 7.7 ps at FF,
-1.5 ps at SS, 96,909 cells). Before it was stopped, full3 had passed lock,
size, design, structure, bench, coverage, placement, crossings, equiv, grid,
lvs, rtl, gatesim, power, drc, electrical, parasitics, corners, macros, clocks
and sdc, left mutants open, and failed one item of ``slack``: hold at SS,
-2.4 ps in ``func`` and ``shift``, from
``gen_frame[0].u_vertex_ram.u_macro/rd_out[40]`` to
``u_gather.pair_data[40]``, two endpoints. The macros are clocked early (the
offset is largest at SS, 145.6 to 177.1 ps), so their outputs reach the gather
registers early, and the flow had reported hold at FF alone. Since those checks
read files that changed during the run, they are not counted as passes here.

Run N
-----

Run N adds a scripted ECO stage on the routed database between detailed
routing and fill (``flow/eco.tcl``): it extracts the routed wires, repairs hold
at SS and FF with a 4 ps margin, places the new cells, routes the touched nets
again from scratch, and stops on any router or antenna violation. The final
summary now reports hold at SS too. Built from commit ce73c87 at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Setup WNS at SS (flow extraction)
     - 71.6 ps
     - 71.6 ps
   * - Hold WNS at SS
     - -1.5 ps (8 endpoints under 4 ps)
     - 16.5 ps
   * - Hold WNS at FF
     - 7.7 ps
     - 9.0 ps
   * - Cells (taps and fill left out), cell area
     - 96,909
     - 97,367, 15,424.1 um2
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

A 10 ps margin was tried first in a copy and added 3,561 hold cells (6,947
nets routed again) for 16.5 ps at SS and 13.3 ps at FF; 4 ps added 458 cells
and 763 nets and is the one kept.

Clock trees (run N, flow figures at the clock tree stage)
----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` mean insertion delay
     - 401.6 ps
     - 243.2 ps
   * - Macro clock offset (latest and earliest macro before the register mean)
     - 145.6 to 177.1 ps
     - 64.4 to 102.5 ps
   * - Skew at the port registers (largest distance from the mean)
     - 8.9 ps
     - 9.6 ps
   * - ``hclk`` mean insertion delay
     - 128.0 ps
     - not reported

Four delay buffers ahead of the register tree give the macro offset. No macro
input missed hold before repair (worst 28.6 ps over 3,368 inputs), so the tree
stage put no hold cell on a macro input; it placed 1,659 hold cells, 458 of
them on scan inputs. The ECO's 458 cells serve the macro outputs' paths into
the gather registers.

Routed-design checks (run N)
----------------------------

* ``make check-final``: every item of the floorplan check passes on the final
  database (utilization 54.1 %, SLVT share 0.9 %, 909 of 97,367 cells, no
  signal or supply shape below M5 in the keep-out, 16 chains of 1,662 or 1,663
  flops and one of 245). ``make check-final-fails`` draws one M2 wire across
  the keep-out, and the check then fails on ``keep-out-metal``.
* ``make scan-sim`` on the final netlist: ``SCAN SHIFT PASS: 16 chains``.
* ``make reset-sim`` (RTL) and ``make reset-sim-netlist`` on the final
  netlist: ``RESET X PASS``, no unknown control output after reset.

Surviving mutants
-----------------

The six survivors of the all-modules draw were run again, one at a time, in
all 12 bench runs, with each ``pb_*`` beat's cycle, address and data written
out, and compared with the same runs without a mutant. This was an analysis,
not a check; its bench copy is not kept.

* 8 (``u_arbiter.few_beats``: a beat meets one queued beat and goes to the
  macros in place of the bypass), 10 (``u_broadcast.tram_ce``: a triangle
  RAM is enabled for a write to another frame, with its write enable low and
  its address unchanged, so it makes a read that nothing uses), 14 (bit 0 of the rounding sum in
  ``index_beats``), 20 (``own_level`` bit 1 in a lane's offer test) and 27
  (``entry_end[1]`` in a lane's buffer): every run gives the same ``pb_*``
  trace, cycle for cycle. 14 cannot change the result: with 14 triples a beat,
  bit 0 of ``triangles + 13`` is 0 only for an odd count, and setting it moves
  the quotient only when ``triangles + 14`` is a multiple of 14, which an odd
  count never is. 20 lets an empty lane pass its own data down a column whose
  level stays ``LEVEL_NONE``, which nothing loads.
* 24 (``u_prefix_sum.walked``: the keep word read inverted) changes the
  ``shapes`` run only, where it swaps beats of one block on ``pb_*``. The
  interface leaves the order of output beats free, and every address is still
  written once with the right data, so the bench is right to pass it.

A further probe on the RTL bench counted the cycles in which lane 0's second
buffer entry holds the entry that closes a pass: 563 in the ``frames`` run and
1,110 in ``backpressure``. So the case is reached, yet the mutant leaves the
output unchanged. The reason lies in the buffer's clock. In a lane that does
not end a column (lane 0 is one), the buffer registers are clocked only when an
entry is pushed or popped. Mutant 27 changes ``entry_end[1]`` only at a buffer
clock edge at which entry 1 is valid and not popped, so only in a cycle that
pushes a new entry into a full buffer. The broadcast's credits forbid that
cycle, and the lane's assertion that no record makes an entry against a full
buffer held in every bench run. In the column-end lanes 3 and 7 the output
register also clocks the buffer, and there the same mutant could act. This
rests on the assertion holding in the runs, not on a proof of it.

A second analysis built four copies of the design side by side, the good one
driving the bench and a second good copy as a control, and compared every
output of the others at every ``core_clk`` and ``hclk`` edge, in the 12 runs
and in about 1,070 random runs of varied block shapes, stalls and writer
readiness. Its bench copy is not kept either. The control never differed.

* Mutant 10 changed no output. The extra read only changes the held output of
  a triangle RAM that is neither written nor read. The broadcast uses a RAM's
  output only two cycles after its own read, its read pipeline never stalls in
  between, and that read's enable and address are the same in both designs.
* Mutant 8 changed ``pb_valid`` only. Its condition (a beat arriving while
  the macros hold exactly one beat and the bypass is empty) is never met in
  the 12 runs. In 14 of the random runs it was met in a block's first beats,
  and the beat then left one cycle later, with the same address and data. The
  interface specifies no latency, and the rule of one beat per cycle while
  beats are waiting cannot be judged at the ports, because a bench cannot see
  that a beat is waiting. So no check drawn from the specification catches
  it, and fixing the output timing in the specification to catch it was not
  done.

No better test was found for any of them, and the row stays open.

Full sign-off of run N (full4)
------------------------------

``signoff run signoff/nampa_pbc.toml -j 8 --record --out build/signoff/full4``
on run N's layout, commit a01fe93 (layout files from ce73c87; a01fe93 changes
only the text of the open mutants row). It took 77 minutes. Excerpt::

    PASS  ir           2 of 2 items passed, 2578 s
            note: static, with ideal supplies: VDD over its 29 pin shapes on M9; VSS over its 30 pin shapes on M9
    PASS  slack        36 of 36 items passed, 2708 s
    PASS  drc          3 of 3 items passed, 2509 s
    PASS  lvs          7 of 7 items passed, 861 s
    PASS  routing      6 of 6 items passed, 4566 s
    OPEN  mutants      1 of 2 items passed, 2361 s
    SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - 75.6 ps
     - 200.8 ps
     - 239.2 ps
   * - Hold slack, ``func``
     - 16.1 ps
     - 14.5 ps
     - 8.5 ps
   * - Setup slack, ``shift``
     - 794.4 ps
     - 839.0 ps
     - 864.2 ps
   * - Hold slack, ``shift``
     - 16.1 ps
     - 14.5 ps
     - 8.5 ps
   * - ``core_clk`` latency (sign-off)
     - 383.1 ps
     - 284.8 ps
     - 228.5 ps

No endpoint misses in any mode or corner, so TNS is 0 throughout. Global
routing left no overflowing gcell edge. Other figures: static drop 1.70 % on VDD (11.9 mV at the keep RAM) and
1.69 % on VSS (11.8 mV at triangle frame 3); power 225.6 mW at the workload,
195.1 mW of it in the macros; 0 DRC violations (the deck ran on 141 of the
die's 704 windows, as the command draws them); LVS clean; 0 router
violations, 0 opens, 0 shorts; 97,367 placed cells, cell area 15,424 um2,
die 67,232.5 um2; clock skew 25.1 ps, port skew 14.7 ps; coverage 99.8 % of
lines and branches; block interval 256 cycles, output idle 0 cycles; mutants
80 % (24 of 30) in the all-modules draw and 100 % in the control draw. The
worst setup path is inside the prefix-sum unit, the worst hold path from a
vertex RAM to the gather registers. The figures are in ``runs/signoff.csv``.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit 2eba20d, with an empty ``build/``
and an empty ``HOME``, rebuilt everything at four threads and gave the same
flow figures as run N (setup 71.6 ps at SS, hold 9.0 ps at FF and 16.5 ps at
SS, 458 ECO cells, 97,367 cells), passed ``check-final`` and its failing case,
the scan shift and both reset simulations, and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the clone sits outside the folder
that holds the locked limits. The whole target took 83 minutes.

Sign-off after the crossing assertions (full5)
----------------------------------------------

Commit 1928ccf adds two assertions to the configuration and status crossings,
a fourth ``hresetn`` variant to the bench and the review fault cases.
Synthesis gives the same netlist file as before (checksum df894d2b), so the
layout stages were not run again and run N's layout stands.
``signoff run signoff/nampa_pbc.toml -j 8 --record --out build/signoff/full5``
took 76 minutes and ended::

    PASS  bench        16 of 16 items passed, 118 s
    PASS  gatesim      24 of 24 items passed, 1196 s
    OPEN  mutants      1 of 2 items passed, 2518 s
    PASS  routing      6 of 6 items passed, 4564 s
    SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure is the same as in ``full4``, and ``runs/signoff.csv``
was written again unchanged. The mutant draw is the same, with the same six
survivors, so the new variant catches no further mutant.

``make signoff`` in a fresh clone of commit 92d0e16, with an empty ``build/``
and an empty ``HOME``, again gave the same flow figures (setup 71.6 ps at SS,
hold 9.0 ps at FF and 16.5 ps at SS, 458 ECO cells, 97,367 cells). It passed
``check-final`` and its failing case, the scan shift and both reset
simulations, and ``review-fails`` (every named test failed on its fault, 650
s), and ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The whole target took 97 minutes, of which the layout stages took under six.

