Release 1.1: clock gating
=========================

Release 1.0 put 16,564 of its 25,181 flops (65.8 %) behind one of 43 clock
gates, nearly all of them in the lanes, and left 7,388 flops that hold under
an RTL enable on hold multiplexers and 1,267 that load every cycle on the free
clock (``make gating``). Release 1.1 changes the RTL to gate them, with the
function unchanged at every port the interface specification defines, and
rebuilds the frozen design at the locked outline with the same floorplan,
macro placement, pins, keep-out and power grid (run P). The kit-update ECO
then runs again on run P's routed database.

Plan, review and RTL
--------------------

The plan (section Clock gating) gives every group of 7 flops or more that
holds under an enable a gate of its own, qualifies the planned every-cycle
loads by their valid, and estimates each enable's slack at SS against run N's
gate clocks. A review of the plan against the specification and the
interface found no functional fault and two faults in closure, hold between
sibling gated branches and the untimed fall of ``scan_en``, both recorded in
the design review (cases 18 and 19).

The RTL adds 108 gates through the clock-gate wrapper. Synthesis keeps a
hold multiplexer only where the plan keeps one (groups under 7 flops, the
per-bit decode of ``entry_start``, and the inner conditions of the three
superset gates of the prefix-sum unit). The bench passed 12 of 12 on the new
RTL, as did the four-state reset simulation, and the design review's
failing cases, the rate cases and the mutant proofs still fail or prove as
before. Two case scripts and the broadcast's mutant proof follow the new RTL
text (``tests/README.rst``).

The qualified loads change what the interface leaves free and nothing else.
``pb_addr`` and ``pb_data`` now hold while ``pb_valid`` is low instead of
loading 0, and they are unknown after reset until the first beat. The vertex
frames' write data and address hold while their macro is not enabled, and
the union unit's keep-write stage loads only during copy-out.

Run P
-----

At global route, with placement parasitics, every gate enable met setup and
hold. The tightest were ``pb_ready`` into the arbiter's output gate, planned
at about 160 ps, and the ingress's vertex gate through ``vin_valid``::

   u_arbiter.u_out_gate.u_cell/ENA        1114.06  1031.66   82.40 (MET)
   u_ingress.u_vertex_gate.u_cell/ENA     1095.06   973.81  121.26 (MET)
   u_broadcast.u_done_gate.u_cell/ENA     1144.99  1018.09  126.90 (MET)
   u_ingress.u_block_gate.u_cell/ENA      1166.86  1037.57  129.29 (MET)

The output gate's fallback enable was therefore not needed. The clock-tree
stage added 2,144 hold cells, 485 more than run N, for the transfers between
sibling gated branches that design review case 18 lists, and the hold ECO on
the routed design 495. Global route had no overflow, and detailed routing
ended with no violation. The flow's own figures were 96.6 ps of setup slack
at SS and 9.1 ps of hold at FF, 92,709 cells and 53.5 % utilization (the
floorplan check's count, against run N's 54.1 %).

The floorplan and scan check passed on the routed database, with 15 chains of
1,662 or 1,663 ``core_clk`` flops and one of 246 ``hclk`` flops. The scan
shift and four-state reset simulations passed on the routed netlist.

Kit-update ECO
--------------

The frozen layout now holds 38,788 banned instances (44,350 in run N). The
ECO's scripts ran unchanged up to the route stage, whose global route kept 7
or 8 gcell edges a track over capacity through three relief rounds, all in a
6 x 9 um cluster of lane 0's remap multiplexers at 93 % local cell
utilization, where 135 of the 395 cells are replaced ``OAI22`` and ``AOI22``
cells. A run that widened the relief by two gcells a round left 8 to 11
edges, 2 tracks over at worst, so that change was dropped. The route stage
now goes on to detailed routing when no edge is more than one track over,
since the layer adjustments hold back a share of every layer for the
detailed router, and it still requires a detailed route with no violation.
The detailed route ended with no overflow, no router violation and no
antenna violation, and no banned instance is left.

The ECO's own checks passed: outline, rows, pins, macros, power grid and
keep-out as frozen, no banned master, the failing cases of ``make
eco-kit-fails`` and ``make eco-check-fails``, and equivalence of the updated
netlist with the RTL (mode replace, registers free, ``scan_en`` held at 0).
The banned-count failing case counted a fixed 44,350 and now takes any
non-zero count of the frozen layout.

Figures before and after
------------------------

Release 1.0 is ``full6`` and ``eco`` (the power parts from ``power10`` and
``power10_eco``, runs of ``--only power`` on the same databases); release 1.1
is ``full11`` and ``eco11``. The idle window is 8,450 to 8,720 ns of the
workload run, after its last beat and before its last AHB transfer, with both
clocks running (``signoff/nampa_pbc_idle.toml``, runs ``idle10``,
``idle10_eco``, ``idle11`` and ``idle11_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen 1.0
     - Frozen 1.1
     - ECO 1.0
     - ECO 1.1
   * - Flops behind a gate
     - 16,564 of 25,181 (65.8 %)
     - 24,822 of 25,182 (98.6 %)
     - 16,564 of 25,181 (65.8 %)
     - 24,822 of 25,182 (98.6 %)
   * - Clock gates
     - 43
     - 151
     - 43
     - 151
   * - Power at the workload
     - 225.6 mW
     - 213.8 mW
     - 226.4 mW
     - 214.4 mW
   * - Sequential, clock network
     - 17.37, 8.86 mW
     - 8.63, 5.82 mW
     - 17.43, 9.03 mW
     - 8.68, 5.93 mW
   * - Combinational, macros, leakage
     - 4.29, 195.11, 2.57 mW
     - 4.23, 195.10, 2.57 mW
     - 4.84, 195.13, 2.58 mW
     - 4.69, 195.12, 2.58 mW
   * - Power in the idle window (sequential, clock network)
     - 212.6 mW (11.54, 6.00)
     - 197.8 mW (0.71, 1.86)
     - 212.7 mW (11.55, 6.11)
     - 197.9 mW (0.71, 1.90)
   * - Cells synthesized, placed
     - 83,760, 97,367
     - 77,315, 92,709
     - 101,049 placed
     - 96,435 placed
   * - Cell area, utilization (sign-off's count)
     - 15,424.1 um2, 51.3 %
     - 15,074.8 um2, 50.8 %
     - 15,775.5 um2, 51.8 %
     - 15,407.6 um2, 51.3 %
   * - Setup slack, func, SS / TT / FF
     - 75.6 / 200.8 / 239.2 ps
     - 95.3 / 195.8 / 249.8 ps
     - 50.6 / 197.0 / 233.6 ps
     - 55.6 / 189.0 / 245.1 ps
   * - Hold slack, func, SS / TT / FF
     - 16.1 / 14.5 / 8.5 ps
     - 12.9 / 15.8 / 8.7 ps
     - 11.7 / 15.6 / 9.0 ps
     - 7.0 / 16.6 / 5.3 ps
   * - Setup slack, shift, SS / TT / FF
     - 794.4 / 839.0 / 864.2 ps
     - 780.6 / 832.6 / 860.6 ps
     - 792.1 / 837.3 / 863.1 ps
     - 772.3 / 826.6 / 856.9 ps
   * - Hold slack, shift, SS / TT / FF
     - 16.1 / 14.5 / 8.5 ps
     - 12.9 / 15.8 / 8.7 ps
     - 11.7 / 15.6 / 9.0 ps
     - 7.0 / 16.6 / 5.3 ps
   * - Clock skew, port skew, clock slew
     - 25.1, 14.7, 25.7 ps
     - 38.9, 17.4, 26.8 ps
     - 28.5, 14.8, 26.9 ps
     - 38.2, 19.7, 27.5 ps
   * - ``core_clk`` arrival, SS / TT / FF
     - 383.1 / 284.8 / 228.5 ps
     - 377.1 / 279.7 / 224.4 ps
     - 389.7 / 289.3 / 232.0 ps
     - 383.1 / 283.8 / 227.5 ps
   * - Static drop, VDD and VSS
     - 1.70 %, 1.69 %
     - 1.69 %, 1.69 %
     - 1.70 %, 1.69 %
     - 1.69 %, 1.69 %
   * - Wire length, vias
     - 1,042,083 um, 1,186,756
     - 1,026,290 um, 1,110,687
     - 1,047,197 um, 1,216,257
     - 1,031,378 um, 1,135,810
   * - Banned instances
     - 44,350
     - 38,788
     - 0
     - 0
   * - Mutants caught, all modules / control
     - 24 of 30 / 20 of 20
     - 25 of 30 / 18 of 20
     - 24 of 30 / 20 of 20
     - 25 of 30 / 18 of 20
   * - Line and branch coverage
     - 99.8 %, 99.8 %
     - 99.5 %, 99.3 %
     - 99.8 %, 99.8 %
     - 99.5 %, 99.3 %

Gating takes 11.8 mW off the frozen design's workload power, 5.3 %: the
sequential cells lose 8.7 mW (50 %) and the clock network 3.0 mW (34 %). The
macros' 195 mW, which the macro figures fix, are 91 % of what is left. In
the idle window the gates close almost everywhere: the sequential cells fall
from 11.54 to 0.71 mW and the clock network from 6.00 to 1.86 mW, so the block
draws 14.8 mW less than release 1.0 with no traffic.

.. list-table:: Flops behind a gate by unit, routed netlist of run P
   :header-rows: 1

   * - Unit
     - Flops
     - Gated, 1.0
     - Gated, 1.1
   * - ``u_ingress``
     - 560
     - 0
     - 544 (97.1 %)
   * - ``u_union``
     - 1,626
     - 1,024
     - 1,611 (99.1 %)
   * - ``u_frame_alloc``
     - 1,789
     - 0
     - 1,758 (98.3 %)
   * - ``u_prefix_sum``
     - 618
     - 0
     - 595 (96.3 %)
   * - ``u_broadcast``
     - 492
     - 0
     - 447 (90.9 %)
   * - lanes (8)
     - 14,268
     - 14,218
     - 14,218 (99.6 %)
   * - ``u_gather``
     - 2,681
     - 1,024
     - 2,622 (97.8 %)
   * - ``u_arbiter``
     - 2,592
     - 0
     - 2,511 (96.9 %)
   * - ``u_regs`` (``hclk``)
     - 68 (67 in 1.0)
     - 28
     - 60 (88.2 %)
   * - ``u_cdc``
     - 485
     - 270
     - 456 (94.0 %)
   * - ``u_reset_sync``
     - 3
     - 0
     - 0
   * - Total
     - 25,182
     - 16,564
     - 24,822 (98.6 %)

Every group that the plan lists at 7 flops or more and that holds under an
enable is behind a gate. The 360 ungated flops are the plan's free-clock
groups: synchronizers and the reset stage, self-clearing flags and pulses
that form gate enables, counters in increment form, groups under 7 flops,
and per-bit enables.

Sign-off
--------

``full11`` (``--record``) ended::

   SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants

Its mutant draw moved with the RTL: 25 of 30 caught (bar 26), one more
proved equivalent (an enable of a lane gate stuck at 1), survivors 14, 20,
23, 26 and 29, and 18 of 20 in the control draw (bar 70 %), survivors 105
and 106. Survivors 14 and 20 are those of release 1.0, which the project's
own proofs show change no output, so the ``tool:`` rows of
``signoff/pending`` still hold. Survivors 23, 26 and 29 are new and have no
proof. By reading of the RTL, 29 only moves a beat from the bypass to the
output FIFO's macros, which keeps the order, and 26 acts only in a cycle in
which the lane's beat buffer is clocked with entry 1 held and no pop, which
coverage shows no run reaching (the uncovered ``else`` of
``rtl/pbc_lane.sv:286``). Survivor 23 moves the cycle in which a pass's
tables are handed over while a keep read is in flight, and whether it can
change an output is undecided. Control survivor 106 takes the reset term
out of the prefix-sum walker's gate, so that a reset does not reach its
registers while the gate is closed, and 105 inverts the enable of a
broadcast queue entry's gate; no run of the bench sees either, no proof was
made, and the control bar is met. The testbench is held as released, so no
test was added, and each survivor stands listed with its cause. The own checks
added after the release for survivors 23, 26 and 29 are in
``11_release.rst``.

Coverage fell from 99.8 % to 99.5 % of lines and 99.3 % of branches. Beside
that ``else``, the arbiter's third request and the broadcast's empty-block
record are no longer reached. Release 1.0 loaded the registers behind them
in every cycle, idle ones included, which is the likely cause. For the
empty-block record the RTL bears this out: the branch acts only on a read
whose pass has no triangle, while the interface keeps at least one triangle
beat of every block (section Streams), so with valid data it is never reached.
Release 1.0's read registers took the broadcast's issue fields in idle
cycles too, and release 1.1 loads them only when a read is issued. The
arbiter's line was not traced, and no run checked either cause.

Correction, from release 1.2's work (``12_monitor.rst``): the arbiter's line
was not reached in release 1.0 either. Today's sign-off on a clean export of
release 1.0 (commit 9ea66c2, ``--only bench,coverage``) gave 99.841 % of
lines and 99.797 % of branches with exactly that branch uncovered, so release
1.1 lost only the lane's ``else`` and the empty-block record.

``eco11`` (``--record``), on the ECO's database of run P, ended::

   SIGNOFF OPEN nampa_pbc_eco (not signed off): 28 passed; open: mutants

with the same mutant draw and survivors as ``full11``, since the ECO changes
no RTL; it read the pending list before its row was rewritten for the new
draw, so its report quotes release 1.0's survivors. The ECO keeps 55.6 ps of
setup at SS and 5.3 ps of hold at FF, less than release 1.0's ECO (9.0 ps),
and changes 7,452 added, 3,726 removed, 35,072 resized and 1,536 moved
instances against run P. With 15,407.6 um2 of cells its utilization by the
floorplan check's count is 54.0 %, inside the frozen flow's band of 51.5 to
54.5 %, which release 1.0's ECO (54.6 %) was not.

Equivalence with release 1.0
----------------------------

``make equiv-release`` runs the equivalence tool on release 1.0's RTL
(commit 9ea66c2) against release 1.1's netlists, with each clock gate of the
kit standing for the enable of its flops and registers free. The tool
refuses release 1.1's RTL as a candidate, so each unit was synthesized alone.
The rows come from partial runs of the rule, each check with a 300 s budget;
the rule in its final form, with its 1,200 s default, was not run whole.

.. list-table::
   :header-rows: 1

   * - Compared
     - Result
   * - Whole design
     - differs at ``pb_addr``, which release 1.1 holds while ``pb_valid`` is low
   * - Whole design without ``pb_addr`` and ``pb_data``
     - differs at the keep RAM's write address, which the union unit now loads
       only during copy-out
   * - ``pbc_regs``, ``pbc_cdc``, ``pbc_ingress``, ``pbc_frame_alloc``
     - equivalent, from reset, ``test_en`` held at 0
   * - ``pbc_gather`` without ``vram_addr`` and ``vram_wdata``, ``pbc_arbiter``
       without ``pb_addr`` and ``pb_data``
     - equivalent, from reset, ``test_en`` held at 0
   * - ``pbc_prefix_sum``
     - differs at ``tables_*`` and then at ``fill_valid``, when ``tables_take``
       comes while ``tables_valid`` is low
   * - ``pbc_union`` without the keep-write outputs, ``pbc_broadcast``
     - no answer within 300 s, so not proved

The prefix-sum difference needs an input that the design never gives, since
the broadcast raises ``tables_take`` only while ``tables_valid`` is set, but no
check with that constraint was made. The union unit, the broadcast and the
whole design with every qualified output masked by its valid are not proved
equal to release 1.0. Release 1.1's netlists are proved equal to its own RTL
by sign-off's ``equiv`` and ``rtl`` checks and by ``make eco-kit-equiv``.

After the release, the rule was run whole with the scripts of commit 5ccacc2,
whose comments changed after the run (3,811 s, four
threads). The equivalence tool gave no answer for the union unit and the
broadcast at 1,200 s nor at an hour, and none for the prefix-sum unit under
the broadcast's handshake at 1,200 s. In each, release 1.1 loads some
registers only under a valid, and these equal release 1.0's only while the
valid is set. The rule now gives those three to a model checker, RTL against
RTL from reset, with the kit's clock gates read as enables
(``tools/README.rst``):

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
   * - ``pbc_prefix_sum`` with ``tables_take`` raised only while
       ``tables_valid`` is set and ``tables_*`` shown only then
     - proved, 1,908 s
   * - the same without the handshake
     - counterexample in 13 s, as required
   * - ``pbc_union`` without the keep-write outputs, ``pbc_broadcast``
     - no answer within 3,600 s, so not proved

The prefix-sum unit is therefore equal to release 1.0 as the broadcast drives
it. The union unit and the broadcast stay unproved, and ``make
equiv-release`` fails on them.

CI
--

``.ci/run`` passed in a fresh clone of commit 4e71b59 with an empty ``HOME``
in 743 s (12.4 minutes), while ``eco11`` shared the machine.

What was not run
----------------

The release runs of both configurations
(``--release``) and ``make signoff`` from a clean clone of release 1.1 were
not run in this record. They are in ``11_release.rst``.
