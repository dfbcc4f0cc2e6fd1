Release 1.2: the monitor's connections
======================================

Release 1.1 left the keep-out landlocked: the GPU's process and thermal
monitor sits inside it, but the block had no pin, port or track through which
its signals and supply could reach the top level, and the abstract closed M1
to M4 over the keep-out. Release 1.2 adds 16 feedthroughs with their pins,
exposes the grid's M5 straps over the keep-out as supply pins, writes an
abstract that leaves the keep-out open, and rebuilds the frozen design at the
locked outline with the same floorplan, macro placement, keep-out, power grid
and existing pins (run Q). The kit-update ECO then runs again on run Q's
routed database.

Plan, review and RTL
--------------------

The plan (section Monitor connections) places the fabric-side pins among the
bus pins at the south edge and the monitor-side pins as M3 stubs on the
keep-out's south edge, gives the monitor the M5 straps over the keep-out, and
bounds each feedthrough to 500 ps. A review of the plan found nine faults,
two of them serious (design review cases 20 to 28): the abstract closed the
keep-out, and a stub that ends on the keep-out's edge meets its obstruction.
Each was fixed before the RTL changed, and the plan's reason for the bound was
rewritten.

The RTL changes in one file. ``git diff d7a16e3 -- rtl/`` shows only
``rtl/nampa_pbc.sv``, with 32 ports and two plain assignments added, so every
unit's RTL is release 1.1's. Synthesis maps each assignment to one buffer.
Its netlist otherwise holds release 1.1's cells, but the instances and nets are
numbered anew.

Pins
----

Release 1.1's pins came from the pin placer, whose choice follows the
netlist's names. On the renumbered netlist it moved 717 of the 730 pins in a
trial floorplan, with the monitor's 16 south pins placed first and with them
placed outside the bus pins' region alike. The floorplan therefore places
release 1.1's 730 pins from a table that ``flow/pin_table.py`` generated from
release 1.1's final DEF (commit d7a16e3, MD5 376ef3d4), and the floorplan
database then held every old pin at its old rectangle and layer.

The stubs needed two more runs. Each of the first routes drew the wire to the
end of the stub, at the keep-out's edge:

.. list-table::
   :header-rows: 1

   * - Run
     - Stub end and M3 obstruction
     - Router violations
   * - Q0
     - stub ends on the edge, obstruction over the whole keep-out
     - 16 shorts on M3, one at each stub's end against the obstruction
   * - Q1
     - stub ends on the edge, notch 0.018 um deep and 0.054 um wide
     - 32 corner spacing and 32 line-end keep-out on M3, two of each at every
       stub
   * - Q
     - stub ends on the edge, notch 0.036 um deep and 0.09 um wide
     - none

Run Q1's markers follow from M3's rules in the technology LEF: a line end
keeps 31 nm ahead and 12.5 nm aside clear, and convex corners stand 20 nm
apart. A notch of one M3 pitch above and beside the stub clears both, and no
wire fits in it. Between Q0 and Q1 a version with the stubs ending 18 nm
short of the edge was built through GDS, but its router figures were not read:
it was dropped because it would have left the monitor's wires to enter the
block's area to meet the stubs.

Run Q also places a ``BUFx4_ASAP7_75t_L`` beside every monitor pin, which
repair may not touch (design review case 26). In the first placement each
south input drove about 95 um of route into a single buffer beside the
keep-out.

Run Q
-----

Placement gave -153.6 ps of setup slack at SS on placement parasitics, in the
broadcast unit's done count, against +41.0 ps for run P. The numbering of the
new netlist changes the placer's start, and the slack was regained by the
clock-tree stage's repair: global route had 51.9 ps of setup slack at SS and
7.5 ps of hold at FF, with no overflowing edge. The route of the 16
feedthroughs runs east on M6 along the south edge and north on M5 and M7
between x 73 and 75.2 um, below the triangle frames, and crosses no channel
between vertex frames. The congestion map at global route, over 5 x 5 gcell
bins, shows no crowding that the feedthroughs add:

.. list-table::
   :header-rows: 1

   * - Window
     - Run P (1.1)
     - Run Q
   * - South edge at the monitor pins (x 50 to 80, y 0 to 10 um), mean,
       busiest bin
     - 23.3 %, 54.6 %
     - 22.6 %, 50.6 %
   * - Monitor corridor (x 65 to 90, y 10 to 74 um), mean, busiest bin,
       bins over 100 %
     - 34.6 %, 112.5 %, 16
     - 32.3 %, 106.9 %, 9
   * - Routed wire in the south-edge window (x 50 to 90, y 0 to 10 um)
     - 4,024.7 um
     - 4,057.7 um

Detailed routing and the hold ECO ended with no router violation. The flow's
own figures were 77.8 ps of setup slack at SS and 9.7 ps of hold at FF
(run P: 96.6 ps and 9.1 ps), 91,857 cells and 53.3 % utilization in the
floorplan check's count (run P: 92,709 and 53.5 %). The floorplan and scan
check passed on the routed database, with every pin on its side, the 16 stubs
ending on the keep-out's edge, 24 M5 supply shapes inside the keep-out, no
block shape below M5 inside it and the chains as in run P.

The kit-update ECO on run Q's routed database replaced every banned instance
and ended with 55.4 ps of setup slack at SS and 7.7 ps of hold at FF in its
own extraction (release 1.1: 55.6 and 5.3 ps at sign-off).

Feedthrough timing
------------------

Sign-off's timing of run Q (``signoff run --only timing``, output
``q_timing``, commit 51e599a) passed every timing check. The feedthroughs are
timed as path delays from port to port. At SS the slowest was
``mon_status_in[1]`` to ``mon_status_out[1]``::

   mon_status_in[1] (in)                                  0.0018
   mon_status_in_1_buffer/Y (BUFx4_ASAP7_75t_L)           0.0414
   rebuffer105/Y (HB1xp67_ASAP7_75t_L)                    0.1016
   mon_status_out_1_buffer/Y (BUFx4_ASAP7_75t_L)          0.1522
   mon_status_out[1] (out)                                0.1528
   max_delay 0.5000, slack 0.3472 (MET)

The sign-off's constrained check notes the 32 monitor ports with
``core_rst_n`` as timed by ``set_max_delay`` alone, with no port budget.

Supply
------

Sign-off's drop analysis feeds each supply over its M9 pins and draws no
current for the monitor. In the partial run ``q_layout`` (``--only
logic,layout,decks``, commit 51e599a) the worst drop was 11.86 mV (1.69 %) on
``VDD`` and 11.80 mV on ``VSS``, as in release 1.1. The analysis gives
voltages at cell pins only, and the keep-out holds none, so the drop at the
straps over it is read from the 10,895 ``VDD`` pins within 3 um of its edge:
0.51 mV on average and 4.84 mV at worst (``VSS``: 0.53 and 3.65 mV).

The monitor's own share is an own estimate, not the sign-off's. Its 1.43 mA
(1 mW at 0.7 V) over the keep-out's 4,050 um2 is 0.35 uA/um2, against the
block's 306 mA (213.96 mW) over 67,232 um2, 4.55 uA/um2, so 7.8 % of the
block's mean density. With the same grid above it, scaling the block's worst
drop by that ratio bounds the monitor's addition at about 0.9 mV, which would
put the worst drop at the straps near 5.8 mV (0.8 %), against the 21 mV (3 %)
that the block keeps for itself.

``make keepout-drop`` (``flow/keepout_drop.py``) makes this reading from a
run's voltage tables and the routed DEF's keep-out; it gives the figures above
again from ``q_layout``. On ``eco12`` (the ECO's DEF) it reads 10,799 ``VDD``
pins, 0.52 mV on average and 4.83 mV at worst (``VSS``: 0.54 and 3.66 mV),
with a worst drop of 11.9 mV (1.69 %) for the block. The ECO keeps the grid,
and its power (214.6 mW) moves the monitor's ratio to 7.7 %, so the same own
estimate gives about 0.9 mV for the monitor there too.

Abstract
--------

The views step now writes the tool's abstract as a side file and
``flow/abstract.py`` rewrites its obstructions: M1 to M4 and the implant
layers become the block less the keep-out (four rectangles each), M5 becomes
the block less 12 openings, one over each pair of supply straps widened by M5's
0.072 um spacing for a 0.12 um strap, and M6 to M9 stay whole. Run Q's routed
DEF has 842 M5 signal segments over the keep-out, and none enters an opening.

``make abstract-check`` reads the technology LEF, the hand-off abstract and
``tests/cases/monitor.lef`` in a plain OpenROAD session, places the block at
the origin and the 58.32 x 58.32 um monitor at (76.716, 76.680) um, routes
the 16 signals on M2 to M4 and drops a V4 via wherever one of the monitor's M4
supply rails crosses a strap of its own net. It then traces every net over its
wires, vias and pin shapes:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Result
   * - Run Q's hand-off abstract (``build/views/nampa_pbc.lef``)
     - ``ABSTRACT CHECK PASS``: no router violation, 63 um of wire, 18 nets
       traced with no open, 20 V4 vias for each supply, no wire across a
       block obstruction, none below M5 outside the keep-out
   * - The tool's abstract of run Q (``make abstract-check-fails``)
     - ``ABSTRACT CHECK FAIL: detailed route stopped: DRT-0073``, no access to
       the stubs, and 24 of the monitor's shapes under block obstructions
   * - Release 1.1's hand-off abstract
     - ``ABSTRACT CHECK FAIL: the block abstract has no pin
       mon_ctrl_out[0]``, and 24 of 24 monitor shapes under block
       obstructions
   * - The new abstract with M5 closed again (by hand, once)
     - ``ABSTRACT CHECK FAIL: 80 problems, the first: net VDD crosses the
       block's M5 obstruction``

The global router skips a net whose two pins overlap in plan view, as the
monitor's rails and the straps do, and with supply pins made ordinary the
detailed router spent over 30 minutes on pin access to the M8 and M9 straps
and was stopped. The supply is therefore joined by the check's own vias, as a
top level's power connection would do, and the router's DRC does not see a
via against the block's obstruction. The check's own spacing test covers
that, and the case with M5 closed shows it failing. The check does not test V4
cut spacing or implants.

The kit's technology LEF defines no overlap layer, so the abstract cannot
carry the block's outline less the keep-out. OpenROAD accepted the monitor
placed inside the block's rectangle, but a top-level overlap check between
hard macros will flag it, and that stays open.

Layout sign-off, before the bench
---------------------------------

The partial run ``q_layout`` passed all 13 checks of the logic, layout and
decks groups on run Q, LVS included with the 16 stubs inside the die, and DRC
found no marker on its 141 sampled windows. Its figures: 77,569 synthesized
and 91,857 placed cells, 14,950 um2 of cells, 50.6 % utilization in the
sign-off's count, 1,048,431 um of wire, 213.96 mW, and no router violation.
The 16 feedthroughs take 1,528 um of routed wire, and the south edge's window
(x 50 to 90, y 0 to 10 um) holds 4,057.7 um, against 4,024.7 um in run P.

Testbench
---------

The testbench is no longer locked, and it grew without losing a test, check,
assertion, seed or run length (``tests/README.rst``, section Testbench). The
sign-off command takes at most 12 runs (a 13th entry gave ``fail bench/runs:
13 runs (at most 12)``), so the new tests ride on four existing runs as a
comma-separated list, the existing test first with its own seed. The eight
unchanged runs gave the same beat and cycle counts before and after, for
example ``test=workload`` 8,160 beats in 9,329 core cycles. Every run drives
the 16 feedthrough inputs from a generator of its own, which leaves the
traffic's random draw alone, and fails unless every output bit was seen to
follow its input up and down.

.. list-table::
   :header-rows: 1

   * - Run (was)
     - Added test
     - For
     - Seen failing on
   * - ``test=ahb,feedthrough`` (``test=ahb``)
     - every feedthrough bit walked both ways in traffic, while each reset is
       asserted and as it ends, with ``scan_en`` at 1 and as it falls
     - the monitor's ports
     - two ``mon_ctrl`` bits swapped, one ``mon_status`` bit tied low: 0 of
       12 runs passed
   * - ``test=random,slow_writer`` (``test=random +seed=24``) and
       ``test=backpressure,slow_writer`` (``test=backpressure +seed=3``)
     - a random phase with the writer ready 10 % of the time
     - mutant 26's edit in a column-end lane
     - its copy in lane 3: both runs fail with ``STATUS`` 0x12 for 0x03,
       where the released bench passed it in 12 of 12
   * - ``test=core_reset,walker_reset`` (``test=core_reset``)
     - a core reset with the prefix-sum walker's gate closed, after a shift
       has moved its counters, then traffic
     - control survivor 106
     - the reset term taken out of the gate's enable: ``walker_reset`` and
       ``feedthrough`` fail, ``ERROR cycle 6091: beat at 0x004c822 was not
       expected``
   * - ``test=shapes,one_column`` (``test=shapes``)
     - blocks whose triangles all fall on tile rows 1 and 3
     - the arbiter's third request
     - (reached: a probe saw the branch's state in 118 cycles of the run)

The arbiter's third request (``pbc_arbiter.sv``, the round robin's arm after
a grant to index bus 1) needs bus 1's hold register full again with no FIFO
head and no bus-0 beat pushed between. Bus 1 carries lanes 4 to 7, and in
every earlier test triangles fell on both lane columns, so the other requests
were always granted between. It was not reached in release 1.0 either: the
sign-off's coverage on a clean export of release 1.0 left exactly that branch
uncovered, which corrects the likely cause that ``10_gating.rst`` gave.

The scan shift and four-state reset benches drive the new inputs and compare
the outputs a picosecond after every change (``make reset-sim``: 47 steps, 0
mismatches; ``make scan-sim`` on run Q's routed netlist: 5,414 steps, 0
mismatches). Each failed on a broken input: the reset bench on the RTL copy
with swapped bits (6 mismatches), the scan bench on a netlist copy with two
feedthrough buffers' outputs swapped (676 mismatches).

On the sign-off command's bench and coverage checks the new bench passed 16 of
16 items, with 99.686 % of lines and 99.758 % of branches against 99.529 % and
99.275 % for the released bench on the same RTL. Only the broadcast's
empty-block record stays uncovered, which valid input never reaches. The
mutant draw is release 1.1's: 25 of 30 in all modules, with survivors 14, 20,
23, 26 (drawn in lane 0, where it changes no output under the full-buffer
rule) and 29, and 19 of 20 in control logic, where 106 is now caught and 105
survives. No new survivor appeared.

Sign-off
--------

``full12`` (``--record``, commit 10273e4, run Q's database) ended::

   SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote 15 figures to ``runs/signoff.csv``. The mutant check was the only
open one, with release 1.1's draw and survivors in all modules (25 of 30) and
19 of 20 in control logic. The gate-level check passed all 24 items, with the
slow-writer runs the longest on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - full11 (1.1)
     - full12 (1.2)
   * - Synthesized cells, placed cells
     - 77,315, 92,709
     - 77,569, 91,857
   * - Cell area, utilization (sign-off's count)
     - 15,074.8 um2, 50.8 %
     - 14,950.2 um2, 50.6 %
   * - Setup, func, SS / TT / FF
     - 95.3 / 195.8 / 249.8 ps
     - 79.1 / 180.3 / 234.1 ps
   * - Hold, func, SS / TT / FF
     - 12.9 / 15.8 / 8.7 ps
     - 18.7 / 14.6 / 9.3 ps
   * - Setup, shift, SS / FF
     - 780.6 / 860.6 ps
     - 347.2 / 418.2 ps
   * - Feedthroughs, slowest at SS / FF (bound 500 ps)
     - (none)
     - 152.8 / 81.8 ps
   * - Static drop, VDD / VSS
     - 1.69 % / 1.69 %
     - 1.69 % / 1.69 %
   * - Power at the workload
     - 213.8 mW
     - 214.0 mW
   * - Wire length
     - 1,026,290 um
     - 1,048,431 um
   * - Lines, branches covered
     - 99.5 %, 99.3 %
     - 99.7 %, 99.8 %
   * - Mutants, all modules / control
     - 25 of 30 / 18 of 20
     - 25 of 30 / 19 of 20

The shift mode's setup slack is now the feedthroughs' own, since they keep
their bound in shift. The 16 extra synthesized cells are the feedthroughs'
buffers. The wire grew by 22,141 um (2.2 %), far more than the
feedthroughs' 1,528 um, so most of it comes from the placer's new start on the
renumbered netlist. Setup at SS is 16 ps below run P's and still met; its
worst path was not compared with run P's.

``eco12`` (``--record``, commit 10273e4, the ECO on run Q) ended::

   SIGNOFF OPEN nampa_pbc_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco11 (1.1)
     - eco12 (1.2)
   * - Placed cells, cell area, utilization
     - 96,435, 15,407.6 um2, 51.3 %
     - 95,484, 15,291.1 um2, 51.1 %
   * - Setup, func, SS / TT / FF
     - 55.6 / 189.0 / 245.1 ps
     - 69.8 / 175.2 / 230.0 ps
   * - Hold, func, SS / TT / FF
     - 7.0 / 16.6 / 5.3 ps
     - 12.8 / 14.0 / 7.1 ps
   * - Feedthroughs, slowest at SS / FF (bound 500 ps)
     - (none)
     - 160.9 / 85.9 ps
   * - Static drop, VDD / VSS
     - 1.69 % / 1.69 %
     - 1.69 % / 1.69 %
   * - Power at the workload
     - 214.4 mW
     - 214.6 mW
   * - Instances added, removed, resized, moved
     - 7,452, 3,726, 35,072, 1,536
     - 7,251, 3,624, 35,423, 1,686

The ECO's frozen check passed, so ports, pins with the 32 new ones, pin
order, outline and the layers from V7 up are as in run Q. Hold inside the
block after the ECO is 7.1 ps at FF, 1.8 ps more than release 1.1's.

Hand-off views
--------------

``make handoff`` on ``eco12`` first failed its constraints check::

   HANDOFF SDC FAIL func FF hold: 6.091 ps, sign-off 7.127 ps, difference -1.036 ps
   HANDOFF SDC FAIL shift FF hold: 6.091 ps, sign-off 7.127 ps, difference -1.036 ps

The worst hold path at FF was an AHB input, ``hwdata[30]`` into
``u_regs.cfg_out_base_h[25]``, whose budget counted from the one register
that release 1.1's single file names for SS, TT and FF together. At FF that
register's arrival stood about 1 ps from the mean that sign-off counts from.
The constraints are now written one file for each mode and corner, each with
the register that sign-off names at that corner, and the check then passed
with every worst slack within 0.037 ps of sign-off's (commit 2cf0b69). The
corner-order check of the three timing views passed (680 arc tables, SS > TT
> FF), and both failing cases failed as before.

The Liberty views carry each feedthrough as a combinational arc from its
input to its output, and the constraint files carry the 500 ps bounds. The
abstract check on the hand-off abstract passed, and failed on the tool's own
abstract that the views step keeps beside it (``build/handoff/logs``).

Clean rebuild
-------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
2280cb4 with ``build/`` pointing at a new, empty folder and ``HOME`` at an
empty one. In 1,191 s it rebuilt synthesis and the frozen layout and ran the
frozen design's own checks. The synthesized netlist (MD5 cdc033e5), the routed
DEF (324d65c5) and netlist (929cb442) and the abstract (0f61de1b) equal run
Q's byte for byte, and the GDS differs in its dates. Every check and failing
case passed up to ``make review-fails``, which stopped with four cases
reported as not run::

   review cases not shown failing: 13 14s 16 17

Each of the four had failed as it should (case 16: ``0 passed, 1 failed``
with the AHB read error of its fault), but under the run's new name, such as
``test=ahb,feedthrough``, which the rule's pattern did not read. Commit
1684cbe reads a run whose test leads a list. The same build then checked out
that commit and went on with ``make review-fails``, the frozen design's
release run, the ECO with its checks, the ECO's release run and the hand-off
views, as ``make signoff`` does after that point. It was not restarted from
an empty folder.

``make review-fails`` then passed on commit 1684cbe (every named test failed
on its fault, 870 s), and the frozen design's release run ``rel12-full``
ended::

   SIGNOFF FAIL nampa_pbc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing 17 of 17, so its figures lie within 2 % of
``full12``'s (setup 79.1 ps, hold 9.3 ps, 213.96 mW, 1.69 %, the same draw).
It took 2,914 s with the review cases beside it. The script that ran it
passed the sign-off's exit through ``tee`` and wrote 0 for it; the run's
verdict line and the command's exit for ``SIGNOFF FAIL`` are 1, and the file
was set to that.

The ECO's part then stopped at ``make kit-impact``::

   banned_count: ERROR: 32 cells belong to no unit or flow group, such as mon_ctrl_in_0_buffer

since the count knew no group for the monitor's pin buffers, and ``make
eco-kit`` in the working build had not needed it. Commit 186fc88 adds them to
the flow's port buffers; ``make kit-impact`` then passed in the working build
(38,229 banned instances, timing with the updated rules as before). The same
clean-clone build went on from that commit with ``make signoff-eco
SIGNOFF_FLAGS=--release``, which stopped at ``make eco-check``::

   FAIL  keep-out         routing blockages missing on M3

since the ECO checks' keep-out rule wanted one M3 blockage over the whole
keep-out, where the floorplan now leaves the stubs' notches. Commit 4ae9929
accepts notches of at most 36 nm by 90 nm along the south edge, as the
floorplan check does; ``make eco-check`` then passed in the working build
(0 failed) and ``make eco-check-fails`` still failed on every fault. The
new rule then had no failing case of its own; the fault ``notch-widened``
(the M3 obstruction between the first two notches taken out, which joins
them into a 666 nm gap) gives it one, and ``make eco-check-fails`` in the
working build failed it with "routing blockages missing on M3" in the
keep-out item and no other item but the banned count. The clean-clone build went on again
from commit 4ae9929, but its ECO release run could not finish within that
session.

Release rebuild at 1379af6
--------------------------

Commit 1379af6 holds the three fixes and the notch rule's failing case.
``make signoff SIGNOFF_FLAGS=--release`` ran once, without a stop, from a
new clone of it with ``build/`` pointing at a new, empty folder and ``HOME``
at an empty one, on the machine alone but for CI in its first 12 minutes. It
took 8,068 s (2 h 14 min): synthesis, the frozen layout and its views in 4
minutes, the frozen design's own checks and failing cases to 15:08, its
release run ``rel12c-full`` (48 min), the kit update, ECO and their checks
(10 min), the ECO's release run ``rel12c-eco`` (50 min), then the hand-off
views, their checks and the abstract check (9 min).

The synthesized netlist (MD5 cdc033e5), the routed DEF (324d65c5) and
netlist (929cb442) and the abstract (0f61de1b) equal run Q's, and the ECO's
DEF (727eceab) and netlist (9b794426) and the hand-off LEF (0f61de1b) equal
those of the working build, byte for byte. Every own check and failing case
passed, the notch-widened fault included. The ECO's equivalence::

   Verdict: EQUIVALENT (exit 0)

and the two release runs::

   SIGNOFF FAIL nampa_pbc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nampa_pbc_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

each with ``record`` passing 17 of 17. Every item of both reports other than
``record`` and the mutant verdict (``FAIL`` under ``--release``, ``OPEN``
under ``--record``) reads as in ``full12`` and ``eco12``: setup 79.1 and
69.8 ps at SS, hold 9.3 and 7.1 ps at FF, 213.96 and 214.63 mW, the same
draw of 25 of 30. The mutants were tried again there, with the same
analyses' limits, so the ``tool:`` rows stay. The hand-off's constraints
check::

   HANDOFF SDC PASS func FF hold: 7.127 ps, sign-off 7.127 ps, difference -0.000 ps
   VIEWS PASS: 680 arc tables in corner order SS > TT > FF

and the abstract check on the hand-off LEF ended ``ABSTRACT CHECK PASS``,
and failed on the bloated abstract (``DRT-0073``) as it should. ``make
signoff-verdicts`` then reported both runs' exit 1 and made ``make signoff``
end with exit 2, as for releases 1.0 and 1.1, whose only failing check was
the same. The figures in the README match this run.

CI
--

``HOME=<empty folder> .ci/run`` passed in fresh clones of commit 10273e4 in
772 s, while ``full12`` shared the machine, of commit 8b5aaf9 in 765 s,
beside the clean rebuild's release run, of commit 1379af6 in 704 s,
beside the release rebuild, and of commit b5e4210 in 709 s, alone.
