Closure of the frozen design
============================

This record covers the work between run N's sign-off (``full5``) and the kit
update. The layout stays run N's: the netlist, DEF and routed netlist below
are the same files.

Outline as a limit
------------------

The limits now hold the frozen outline (``die_area_um2`` from 67,232 to
67,233 um2). The floorplan stage takes the die (317.614 x 211.680 um) and core
from ``flow/outline.tcl`` instead of sizing them from the netlist, and the
floorplan check compares the built outline with the same figures. Rebuilt
from commit 8a130a2 at 8 and at 4 threads, the layout gave a DEF and routed
netlist identical to run N's (the GDS differs only in its time stamp), with
the same flow figures (setup 71.6 ps at SS, hold 9.0 ps at FF and 16.5 ps at
SS, 97,367 cells). The floorplan and scan check passes on it, and
``make check-outline-fails`` widens the die by one site and sees the check
fail::

    FAIL  outline            die 0.000 0.000 317.668 211.680, core 0.000 0.270 317.574 211.410 um, frozen die 0 0 317.614 211.680, core 0 0.270 317.614 211.410
    FAIL  macro-place        north row is not flush with the east edge; south row is not flush with the east edge

Mutants
-------

The all-modules draw catches 24 of 30 against a bar of 26, and the control
draw 20 of 20. Three attempts were made to close the gap, each judged by the
sign-off command's mutant check alone (``--only``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Run
     - All modules
     - Control
   * - Before
     - none
     - full5
     - 24 of 30
     - 20 of 20
   * - 1
     - ``patience = 10`` in the configuration
     - mut_p10
     - 24 of 30
     - 20 of 20
   * - 2
     - interface rules for idle output and for ``pb_*`` while
       ``pb_valid`` is low, throughput checks shown failing, first random
       run on a seed that reaches survivor 8's case
     - att2
     - 24 of 30
     - 20 of 20
   * - 3
     - own proofs that survivors 10, 14 and 20 change no output
     - mutant-proofs
     - 24 of 30 (three shown equivalent by own proofs)
     - 20 of 20

Attempt 1. The command replaces a survivor that a proof shows to change no
output, and sets aside one whose only effect is an unused RAM read, but its
proofs (``yosys-abc ... dprove``) run under ``prlimit --cpu=20`` and its
unused-read analyses under ``--cpu=28``. Every survivor's proof log in
``full5`` is empty, so each was stopped at its limit. With ``patience = 10``
the command lines were unchanged (``mutants/proofs/proof14.log.cmd`` still
gives ``--cpu=20``), and the verdicts too, so the setting does not reach these
analyses. It was not kept. The pending row names this as a limit of the
command.

Attempt 2. The testbench already checks every output in every cycle where the
interface defines it: ``pb_*`` held while ``pb_valid`` is high and ``pb_ready``
low, and ``hrdata``, ``hreadyout`` and ``hresp`` in every ``hclk`` cycle. The
interface now says that ``pb_addr`` and ``pb_data`` are free while
``pb_valid`` is low, and when the output may idle: only while no beat is
waiting, which the ports cannot show, so the rule is held at the ports in the
two workloads whose rate follows from the throughput figures. Both runs
already failed on a missed rate, and ``make rate-fails`` now shows it on an
output that loads a beat only every second cycle (``test=workload`` gives a
block interval of 480 cycles, ``test=saturate`` 5,538 idle cycles). Survivor
8's case (a beat arriving while the macros hold exactly one beat and the
bypass is empty) was never reached by the 12 runs. A probe of the RTL found it
in the random run with seed 24 (once, in a block's first beats), so that run
replaces seed 1. The saturating workload does not reach it with other block
shapes or writer readiness, because the FIFO stays deep while every frame is
in use. In the case, the mutant delays one beat by a cycle while other beats
keep moving, which no rule of the interface forbids, so the mutant still
survives.

Attempt 3. Where the command cannot decide, the project's own proofs stand in
(``make mutant-proofs``, ``tests/mutants/prove_mutant.py``, Yosys and ABC).
Each builds the unit with and without the mutant, from the same arbitrary
state with reset held in the first cycle and free after it, and compares every
output that leaves the unit in the block. A time-out or an undecided result
fails.

.. list-table::
   :header-rows: 1
   :widths: 10 45 15 30

   * - Mutant
     - What is proved
     - Time
     - Seen to fail on
   * - 14
     - ``index_beats`` gives the same count for all 256 values of
       ``triangles`` (exact, ``sat -prove``), which covers every caller
     - 0.4 s
     - bit 1 stuck: 11 beats for 140 triangles, not 10
   * - 20
     - lanes 6 and 7 wired as in the block, mutant in lane 6: every output
       of the pair that the block reads is unchanged in every cycle
       (``dprove``). Lane 6 alone does change its chain outputs when its
       level is none, which lane 7 ignores.
     - 21 s
     - ``own_level[1]`` stuck at 0: ``idx_data`` differs in step 2
   * - 10
     - ``pbc_broadcast`` with free RAM contents: every output but ``tram_ce``
       is unchanged, for any frame, while the ingress never writes the frame
       being read in the same cycle
     - 23 s
     - the write enable stuck as well, and, without the frame rule,
       ``tri_error`` in step 7

Mutant 10's proof rests on the frame rule, which the broadcast's own assertion
holds in every bench run and design-review case 12 tests, but which is not
proved. With the project's full RAM model in place of free contents, the proof
was undecided after 600 s (PDR) and 900 s (``dprove``). ``make
mutant-proofs-fails`` runs the four failing variants and passes only when each
gives a counterexample. These proofs stand in for the command's, so the
all-modules draw stays at 24 of 30 in the command's count: a replaced mutant
would have been redrawn, and the redrawn one is not known.

Survivors and their causes:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Cause
   * - 8
     - ``u_arbiter.few_beats``: a beat that meets one queued macro beat goes
       to the macros in place of the bypass
     - delays that beat by one cycle in a case that seed 24 reaches; the
       interface gives no latency
   * - 10
     - ``u_broadcast.tram_ce``: a triangle RAM is enabled during a write to
       another frame
     - an extra read with write enable low that no output uses; the
       command's analysis stops at 28 s
   * - 14
     - bit 0 of the rounding sum in ``index_beats``
     - changes no result; the command's proof stops at 20 s
   * - 20
     - ``own_level[1]`` in lane 6's offer test
     - lets an empty lane pass data that nothing loads; the command's proof
       stops at 20 s
   * - 24
     - ``u_prefix_sum.walked``: the keep word read inverted in the hand-over
       test
     - reorders beats of one block in ``test=shapes``, and the interface
       leaves the order free
   * - 27
     - ``entry_end[1]`` in lane 0's buffer
     - acts only in a cycle that pushes into a full buffer, which the lane's
       assertion excludes in every run (an argument from the runs, not a
       proof)

Records brought to the runs
---------------------------

The plan's section SRAM clock offset now gives run N's measured offset (145.6
to 177.1 ps at SS, 64.4 to 102.5 ps at FF) in place of the estimated 90 ps at
SS, and derives from it the setup left on the macros' address, data and write
enable inputs: 622 ps before on-chip variation at the latest macro and 653 ps
at the earliest. The clocking table gives full5's latency (383 ps at SS),
skew (25.1 ps) and port skew (14.7 ps), and run N's hold cells (1,659 at the
clock tree stage, 458 of them on scan inputs, and 458 in the ECO). The outline
section gives run N's routed utilization (54.1 %), and the README's cell row
the first synthesis at 8 lanes (88,289 cells), within the planned size.

Clock gating
------------

``make gating`` counts, on the routed netlist, the flops whose clock pin
traces back through clock buffers to a gate (``flow/gating_share.py``, which
classifies cells by their Liberty functions and stops on any clock it cannot
trace). On run N, 16,564 of 25,181 flops (65.8 %) are gated, 14,218 of them in
the lanes (99.6 % of the lanes' flops). The plan's section Clock gating gives
the table by unit and the reason for each ungated group. ``make gating-fails``
renames one clock pin's net to an undriven one and sees the count stop::

    gating_share: clock of flop \gen_lane[0].u_lane.address[0]$_DFFE_PP_ reaches net clk_undriven, which has no driver

Worst paths
-----------

The ten worst setup endpoints at SS and hold endpoints at FF come from full5's
endpoint tables (``timing/func/SS/sta.tsv`` and ``FF/sta.tsv``). The path
detail (depth, delays) comes from a separate timing session that loads the
layout, libraries, SPEF and constraints as the sign-off's timing script does,
one corner a session, and gave the same twenty slacks to 0.01 ps. Depth counts
the cells between launch and capture. Wire share is the interconnect delay
over the data delay, and it understates how a path depends on wires, because
wire capacitance acts mostly through each driver's load. The last column is
the estimate for the kit update (below).

.. list-table:: Setup, func, SS
   :header-rows: 1

   * - Endpoint
     - Units
     - Depth
     - Data delay (ps)
     - Wire share (%)
     - Slack (ps)
     - After update (ps)
   * - ``u_prefix_sum.finished_vertices[6]``
     - prefix sum
     - 20
     - 786.6
     - 1.2
     - 75.6
     - 69.1
   * - ``u_prefix_sum.base[6]``
     - prefix sum
     - 20
     - 787.2
     - 1.2
     - 75.8
     - 69.1
   * - ``u_prefix_sum.fill_entries[47]``
     - prefix sum
     - 21
     - 787.8
     - 1.0
     - 90.1
     - 82.5
   * - ``u_prefix_sum.fill_entries[45]``
     - prefix sum
     - 22
     - 783.9
     - 1.0
     - 92.0
     - 84.0
   * - ``u_prefix_sum.fill_entries[41]``
     - prefix sum
     - 21
     - 774.3
     - 1.1
     - 94.2
     - 87.9
   * - ``gen_lane[1].u_lane.address[26]``
     - lane 1
     - 16
     - 775.4
     - 0.9
     - 94.2
     - 80.8
   * - ``u_gather.next_vertices[5]``
     - gather
     - 19
     - 746.1
     - 0.7
     - 96.4
     - 88.5
   * - ``u_ingress.vertex_ready``
     - ``vin_valid`` to ingress
     - 9
     - 347.7
     - 7.6
     - 96.6
     - 89.1
   * - ``u_ingress.triangle_ready``
     - ``vin_valid`` to ingress
     - 9
     - 346.5
     - 7.6
     - 98.1
     - 90.9
   * - ``u_prefix_sum.fill_entries[40]``
     - prefix sum
     - 21
     - 769.1
     - 1.1
     - 99.2
     - 93.1

Six of them start at ``u_prefix_sum.group[2]``, which reaches a fanout of 38
through two inverters and then an adder tree. The input paths lose 66 ps to
the clock, because the input delay counts from the port reference register's
late clock while the capture clock is taken early.

.. list-table:: Hold, func, FF
   :header-rows: 1

   * - Endpoint
     - Units
     - Depth
     - Data delay (ps)
     - Wire share (%)
     - Slack (ps)
     - After update (ps)
   * - ``u_cdc.block_count[19]`` (SI)
     - crossing
     - 0
     - 28.9
     - 0.2
     - 8.5
     - 8.7
   * - ``gen_lane[7].u_lane.gen_bank[1].entries[290]`` (SI)
     - lane 7
     - 0
     - 31.7
     - 0.7
     - 9.1
     - 9.3
   * - ``gen_lane[0].u_lane.entry_data[327]`` (SI)
     - lane 0
     - 0
     - 31.6
     - 0.6
     - 9.2
     - 9.4
   * - ``gen_lane[7].u_lane.gen_bank[1].entries[320]`` (SI)
     - lane 7
     - 0
     - 31.7
     - 0.8
     - 9.3
     - 9.5
   * - ``gen_lane[5].u_lane.entry_data[379]`` (SI)
     - lane 5
     - 0
     - 30.8
     - 0.4
     - 9.4
     - 9.4
   * - ``gen_lane[1].u_lane.gen_bank[1].entries[111]`` (SI)
     - lane 1
     - 0
     - 30.7
     - 0.2
     - 9.4
     - 9.3
   * - ``gen_lane[4].u_lane.gen_bank[1].entries[326]`` (SI)
     - lane 4
     - 0
     - 31.8
     - 0.5
     - 9.4
     - 9.4
   * - ``gen_lane[7].u_lane.gen_bank[1].entries[299]`` (SI)
     - lane 7
     - 0
     - 32.1
     - 0.5
     - 9.5
     - 9.8
   * - ``gen_lane[5].u_lane.gen_bank[1].entries[136]`` (SI)
     - lane 5
     - 0
     - 31.8
     - 0.4
     - 9.5
     - 9.7
   * - ``gen_lane[2].u_lane.gen_bank[0].entries[93]`` (SI)
     - lane 2
     - 0
     - 31.2
     - 0.4
     - 9.6
     - 9.7

All ten are scan hops, where a flop's QN drives the next flop's SI with no cell
between. The capture clock comes 6 to 8 ps after the launch clock, and the
8 ps hold uncertainty and a hold time of about 6 ps leave 8.5 to 9.6 ps.

Exposure to the kit update
--------------------------

The estimate scales every capacitance of full5's SPEF by the layer of its
node (12 % on M1 to M3, 8 % on M4 to M7) and times the design again. Of the
block's wire capacitance, 27.4 % lies on M1 to M3 and 72.6 % on M4 to M7, so
it rises by 9.1 % on average.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Check
     - full5
     - All wires +8 %
     - By layer
     - All wires +12 %
   * - Setup, func, SS
     - 75.6
     - 70.5
     - 69.1
     - 57.4
   * - Hold, func, FF
     - 8.5
     - 8.6
     - 8.7
     - 8.6

The update hits hardest the write-data paths into the vertex frames, none of
which is among the ten above. They run from ``u_gather.vram_wdata`` through
six buffers to the macros' ``wd_in`` pins. About 83 fF of their 101 fF load is
wire, nearly all on M4 to M7, and they lose 32 to 34 ps, because the early
macro clock (217 ps before the launch clock) makes a six-cell path nearly
critical. ``gen_frame[3].u_vertex_ram.u_macro/wd_in[59]`` falls from 106.0 to
72.7 ps and becomes the third worst endpoint. Among the ten above,
``gen_lane[1].u_lane.address[26]`` loses most (13.4 ps), through a fanout of
7 with a slow slew. Hold hardly moves, since the scan hops have almost no wire
and the clock latency grows by about the same 3 to 4 ps on both sides. Extracting the
routed database again with the updated rules, as the kit-update record does,
gave the same setup slack (69.1 ps at SS) and 8.6 ps of hold at FF, 0.1 ps
under the estimate above. About
69 ps of setup and 8.6 ps of hold are left for the ECO's cell changes. Not
estimated here: the TT corner, the shift mode, the slew and capacitance limits,
and the cost of replacing the banned cells, which the ECO's own runs give.

Full sign-off at the frozen outline (full6)
-------------------------------------------

``signoff run signoff/nampa_pbc.toml -j 8 --record --out build/signoff/full6``
ran at commit 55d7ea2 on run N's layout, rebuilt at the frozen outline, and
took 92 minutes. It ended ``SIGNOFF OPEN``, with 27 checks passed and only
``mutants`` open, as listed in ``signoff/pending``. Every recorded figure
equals ``runs/signoff.csv``, so the file is unchanged. Excerpt::

    OPEN  mutants      1 of 2 items passed, 2608 s
    PASS  drc          3 of 3 items passed, 2700 s
    PASS  ir           2 of 2 items passed, 2729 s
    PASS  slack        36 of 36 items passed, 2753 s
    PASS  routing      6 of 6 items passed, 5023 s
    SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full6
   * - Verdict
     - ``SIGNOFF OPEN`` (mutants)
   * - Setup slack, func, SS / TT / FF
     - 75.6 / 200.8 / 239.2 ps
   * - Hold slack, func, SS / TT / FF
     - 16.1 / 14.5 / 8.5 ps
   * - Setup slack, shift, SS / TT / FF
     - 794.4 / 839.0 / 864.2 ps
   * - Hold slack, shift, SS / TT / FF
     - 16.1 / 14.5 / 8.5 ps
   * - Mutants, all modules and control
     - 24 of 30 (80 %), 20 of 20 (100 %)
   * - Line and branch coverage
     - 99.8 %, 99.8 %
   * - ``die_area_um2``
     - 67,232.5
   * - Placed cells, SLVT share
     - 97,367, 0.9 %
   * - Utilization (sign-off's count)
     - 51.3 %
   * - Power at the workload
     - 225.6 mW
   * - Static drop, VDD and VSS
     - 1.70 %, 1.69 %
   * - DRC, LVS, router violations
     - 0, 0, 0
   * - ``block_interval_cycles``, ``out_idle_cycles``
     - 256, 0

The project's own checks on the routed design passed on the same layout:
the floorplan and scan check with the new outline item, its failing cases,
the gating count and its failing case, and, in the earlier runs of this
layout, the scan shift and four-state reset simulations (``full5``).

Release run of the frozen design
--------------------------------

``signoff run signoff/nampa_pbc.toml --release -j 8 --out build/signoff/release``
ran once at commit a85978b on the same layout, in 73 minutes. The release bars
let nothing stand open, so the mutant bar, which ``signoff/pending`` lists,
fails there::

    FAIL  mutants      1 of 2 items passed, 2006 s
    SIGNOFF FAIL nampa_pbc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with the figures of ``full6``, and the record
check found all 17 recorded figures equal.
