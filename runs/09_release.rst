Release 1.0
===========

Release 1.0 is commit 9ea66c2. This record gives ``make signoff`` from a
clean clone of that commit, with each configuration's sign-off run under the
release bars, and what the release leaves open. Neither configuration is
signed off: the mutant bar, which ``signoff/pending`` lists for both after
three attempts (``07_closure.rst``), fails under the release bars, which let
nothing stand open. Every other check passed in both.

Clean rebuild
-------------

The clone was made in a fresh folder, its ``build/`` pointed at a new, empty
folder, and ``HOME`` at an empty one::

   HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release

at the default ``THREADS=4`` for the layout and eight cores for each sign-off
run. ``SIGNOFF_FLAGS`` passes ``--release`` to both whole sign-off runs, so
that one pass gives the clean rebuild and the release run of each
configuration. The sign-off command refuses ``--release`` together with
``--record`` ("CI and releases compare figures with the record; write it in a
run of your own"): a first pass at 806435a asked for both, stopped at that
message, and was ended during the ECO's stages; the figures of record stay
those of ``full6`` and ``eco``.

The rebuilt databases equal the ones that the records describe, byte for
byte:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
     - Equal to
   * - ``build/synth/nampa_pbc.v``
     - df894d2b
     - the frozen synthesized netlist
   * - ``build/final/nampa_pbc.def``
     - 04eb20ef
     - run N (``06_grid.rst``), through sign-off as ``full6``
   * - ``build/final/nampa_pbc.v``
     - da2cc955
     - run N
   * - ``build/eco_kit/final/nampa_pbc.def``
     - 37ba81f5
     - the ECO of ``08_kit_update.rst``, through sign-off as ``eco``
   * - ``build/eco_kit/final/nampa_pbc.v``
     - 9ea541a6
     - the same ECO

The hand-off views match those of ``08_kit_update.rst`` too: the three
Liberty views, the abstract, the SPEF, ``macro_power.csv`` and
``changed_instances.tsv`` are equal byte for byte, and the GDS differs in
1,212 bytes, every one of them in the date fields of its library and cell
headers (read record by record).

Time
----

``make signoff`` took 11,840 s (3 h 17 min) from the empty folder, on this
machine's 15 cores with nothing else running:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis and the frozen layout to GDS and views (``THREADS=4``)
     - 7 min (placement 26 s, clock tree 87 s, global route 36 s, detailed
       route 73 s, hold ECO 35 s)
   * - the frozen design's own checks (floorplan and scan check, outline,
       gating, scan shift, resets, rate, mutant proofs, design review cases)
     - 17 min, 12 of them for the review cases
   * - sign-off of the frozen design, ``--release``, 8 cores
     - 72 min
   * - kit update, impact, ECO, its own checks, equivalence, gating, scan
       shift and reset on the ECO netlist
     - 24 min
   * - sign-off of the ECO, ``--release``, 8 cores
     - 76 min
   * - hand-off views and their check
     - 1 min

The project's own checks
------------------------

Every rule that ``make signoff`` runs passed, and every ``-fails`` rule saw
its check fail: the floorplan and scan check on the routed database, its
keep-out wire and outline cases, the gating count (65.8 % of 25,181 flops
gated) and its undriven clock, the scan shift of all 16 chains and the
four-state reset on the routed and on the ECO netlist, the rate case, the
mutant proofs and their variants, the seven design review cases (712 s), the
kit-update group and banned-count cases, the ECO checks (banned none, macros,
power grid, keep-out, outline, rows, pins) and their seven faults, the
equivalence of the ECO netlist with the RTL (``EQUIVALENT``), and the
corner-order check of the hand-off views (680 arc tables) with its case.

Release runs
------------

Frozen design, ``signoff run signoff/nampa_pbc.toml -j 8 --release --out
build/signoff/full`` in the clone (called ``rel1-full`` here)::

    FAIL  mutants      1 of 2 items passed, 2202 s
    PASS  slack        36 of 36 items passed, 2286 s
    PASS  routing      6 of 6 items passed, 4329 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL nampa_pbc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

ECO, ``signoff run signoff/nampa_pbc_eco.toml -j 8 --release --out
build/signoff/eco`` in the clone (``rel1-eco``)::

    PASS  frozen       8 of 8 items passed, 693 s
    FAIL  mutants      1 of 2 items passed, 1057 s
    PASS  slack        36 of 36 items passed, 1595 s
    PASS  routing      6 of 6 items passed, 4510 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL nampa_pbc_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

``rel1-full`` gave every one of ``full6``'s 94 figures again and ``rel1-eco``
every one of ``eco``'s 99, except the RTL simulation's run time. Both runs
drew the same mutants and left the same six survivors (8, 10, 14, 20, 24 and
27) as the runs of ``07_closure.rst``, so trying the ``tool:`` rows of
``signoff/pending`` again changed nothing. The ECO's run passed one check
more than ``eco`` did: ``record``, which had no figures of the ECO to compare
with before ``eco`` wrote them.

Figures of the clean rebuild
----------------------------

From ``rel1-full`` and ``rel1-eco`` (equal to ``full6`` and ``eco``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (rel1-full)
     - ECO (rel1-eco)
   * - Setup slack, func, SS / TT / FF
     - 75.6 / 200.8 / 239.2 ps
     - 50.6 / 197.0 / 233.6 ps
   * - Hold slack, func, SS / TT / FF
     - 16.1 / 14.5 / 8.5 ps
     - 11.7 / 15.6 / 9.0 ps
   * - Setup slack, shift, SS / TT / FF
     - 794.4 / 839.0 / 864.2 ps
     - 792.1 / 837.3 / 863.1 ps
   * - Hold slack, shift, SS / TT / FF
     - 16.1 / 14.5 / 8.5 ps
     - 11.7 / 15.6 / 9.0 ps
   * - ``core_clk`` arrival at the registers, SS / TT / FF
     - 383.1 / 284.8 / 228.5 ps
     - 389.7 / 289.3 / 232.0 ps
   * - ``hclk`` arrival at the registers, SS / TT / FF
     - 123.5 / 91.2 / 72.7 ps
     - 125.0 / 92.2 / 73.4 ps
   * - Clock skew, port skew, clock slew
     - 25.1 ps, 14.7 ps, 25.7 ps
     - 28.5 ps, 14.8 ps, 26.9 ps
   * - Banned instances (kit update)
     - 44,350
     - 0
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 7,357, 3,675, 40,691, 1,688; 55,854
   * - Placed cells, cell area
     - 97,367, 15,424.1 um2
     - 101,049, 15,775.5 um2
   * - Utilization (sign-off's count)
     - 51.3 %
     - 51.8 %
   * - Power at the workload (macros, clock, leakage)
     - 225.6 mW (195.1, 8.9, 2.6)
     - 226.4 mW (195.1, 9.0, 2.6)
   * - Static drop, VDD and VSS
     - 1.70 %, 1.69 % (11.9, 11.8 mV)
     - 1.70 %, 1.69 % (11.9, 11.8 mV)
   * - Wire length, vias
     - 1,042,083 um, 1,186,756
     - 1,047,197 um, 1,216,257
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - Line and branch coverage
     - 99.8 %, 99.8 %
     - 99.8 %, 99.8 %
   * - Mutants caught, all modules and control
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20

SLVT cells are 0.9 % of the placed cells in both (the floorplan check on the
routed database and ``08_kit_update.rst``); the sign-off reports give no Vt
share of their own.

What the release leaves open
----------------------------

* The mutant bar in both configurations (24 of 30 against 26), listed in
  ``signoff/pending`` with a ``tool:`` reason: the command's proofs stop
  before they decide survivors 10, 14 and 20 on a design of this size, and
  the project's own proofs stand in for them.
* The weaknesses that the README lists under Status.

ECO under the normal bars
-------------------------

The ECO's first sign-off ``eco`` failed on the mutant bar only because
``signoff/pending`` then had no row under its name. With the row,
``signoff run signoff/nampa_pbc_eco.toml -j 8 --out build/signoff/eco_open``
ran once at commit 64a4b05 on the same ECO database (the main build, whose
DEF equals the clean rebuild's) and took 72 minutes::

    PASS  frozen       8 of 8 items passed, 740 s
    OPEN  mutants      1 of 2 items passed, 1201 s
    PASS  slack        36 of 36 items passed, 1877 s
    PASS  routing      6 of 6 items passed, 4304 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nampa_pbc_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

Every figure equals ``eco``'s but the RTL simulation's run time.

CI
--

``HOME= .ci/run`` passed in a fresh clone of commit 64a4b05 in 1,114 s
(18.6 min), while the ECO's sign-off ``eco_open`` shared the machine. It ends
with the early sign-off on the placed design (``SIGNOFF PARTIAL``, 5 passed),
after the lock, design, bench, coverage and mutant checks (``SIGNOFF
PARTIAL``, 4 passed, ``mutants`` open as listed), the layout through placement with its failing
cases, the scan and reset simulations with theirs, and the equivalence of the
placed netlist.
