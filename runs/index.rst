Runs
====

Each run below decided something. Its record gives the cause, the change and the
report lines. Setup is at SS and hold at FF, on global-route parasitics up to
run I and on extracted parasitics from run J on. Cell area and utilization are
at placement, except for runs J, L, N, P, Q and R, where they are taken from the
routed database (fill and taps left out). Utilization counts cells and macros over the
die less the keep-out, as the floorplan check does.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflowing edges
     - Router violations
     - Cell area (um2)
     - Utilization (%)
     - Built from
   * - 0
     - ``01_floorplan.rst``
     - global route
     - -142.4
     - -33003.5
     - 8.0
     - 91
     - -
     - 15131.4
     - 53.6
     - 02e8263
   * - A
     - ``01_floorplan.rst``
     - global route
     - 74.8
     - 0.0
     - 6.9
     - 85
     - -
     - 14809.1
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - A2
     - ``01_floorplan.rst``
     - global route
     - 47.4
     - 0.0
     - 8.3
     - 81
     - -
     - 14796.9
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - A3
     - ``03_global_route.rst``
     - global route
     - 51.0
     - 0.0
     - 8.6
     - 1
     - -
     - 14796.9
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - B
     - ``02_scan_order.rst``
     - global route
     - 63.1
     - 0.0
     - 7.8
     - 2
     - -
     - 14800.5
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - C
     - ``03_global_route.rst``
     - global route
     - 78.7
     - 0.0
     - 7.7
     - 1
     - -
     - 14800.5
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - D
     - ``03_global_route.rst``
     - global route
     - 80.1
     - 0.0
     - 8.0
     - 1
     - -
     - 14804.7
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - E
     - ``03_global_route.rst``
     - global route
     - 96.4
     - 0.0
     - 8.0
     - 3
     - -
     - 14804.7
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - F
     - ``03_global_route.rst``
     - global route
     - 73.8
     - 0.0
     - 7.5
     - 2
     - -
     - 14804.7
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - G
     - ``03_global_route.rst``
     - global route
     - 82.6
     - 0.0
     - 8.0
     - 0
     - -
     - 14804.7
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - H
     - ``04_route.rst``
     - detailed route
     - 82.6
     - 0.0
     - 8.0
     - 0
     - 495
     - 14804.7
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - I
     - ``04_route.rst``
     - detailed route
     - 66.4
     - 0.0
     - 8.0
     - 0
     - 6
     - 14801.4
     - 53.2
     - 02e8263 + uncommitted flow changes
   * - J
     - ``04_route.rst``
     - GDS and views
     - 86.4
     - 0.0
     - 6.8
     - 0
     - 0
     - 15447.6
     - 54.3
     - 02e8263 + uncommitted flow changes
   * - L
     - ``05_signoff.rst``
     - GDS and views
     - 92.7
     - 0.0
     - 6.4
     - 0
     - 0
     - 15464.0
     - 54.3
     - 02e8263 + uncommitted flow changes
   * - M
     - ``06_grid.rst``
     - GDS and views
     - 71.6
     - 0.0
     - 7.7
     - 0
     - 0
     - 14849.5
     - 53.1
     - be33c39
   * - N
     - ``06_grid.rst``
     - hold ECO, GDS and views
     - 71.6
     - 0.0
     - 9.0
     - 0
     - 0
     - 15424.1
     - 54.1
     - ce73c87
   * - P
     - ``10_gating.rst``
     - hold ECO, GDS and views
     - 96.6
     - 0.0
     - 9.1
     - 0
     - 0
     - 15074.8
     - 53.5
     - 7152093
   * - Q
     - ``12_monitor.rst``
     - hold ECO, GDS and views
     - 77.8
     - 0.0
     - 9.7
     - 0
     - 0
     - 14950.2
     - 53.3
     - 51e599a
   * - R
     - ``13_crossings.rst``
     - hold ECO, GDS and views
     - 97.2
     - 0.0
     - 9.5
     - 0
     - 0
     - 15020.3
     - 53.4
     - 8ffb13c

Run 0 is the committed flow, before this series. It timed ``scan_en`` to every
SE pin for setup. Runs A to L read the functional constraints with the setup
false path from ``scan_en`` that the flow-only branch gained, which was not yet
committed when they ran.

The full sign-off of run J, and run L, which mends its layout failures, are
recorded in ``05_signoff.rst``. Run M halves the pitch of the upper straps for
IR drop, and run N adds the hold ECO on the routed design
(``06_grid.rst``); for run M the area and utilization are at placement, for
run N on the final database. Run K rebuilt run J from its scripts, with only comments changed, and
wrote the same DEF. Run N's layout went through sign-off twice, as ``full4`` and, after
assertions were added to the RTL that leave the netlist unchanged, as
``full5`` (``06_grid.rst``).

``07_closure.rst`` records the work on the frozen design after ``full5``: the
outline taken as a limit (the rebuilt layout is run N's), three attempts at the
mutant bar, the clock-gating count, the ten worst paths and their exposure to
the kit update, and the full sign-off ``full6``.

``08_kit_update.rst`` records the kit update: its impact on run N's routed
database, the ECO that replaces every banned instance on that database, its
own checks and its sign-off ``eco``.

``09_release.rst`` records release 1.0: ``make signoff`` from a clean clone of
commit 9ea66c2 rebuilt the same databases and views, and both configurations'
release runs (``rel1-full``, ``rel1-eco``) failed on the mutant bar alone.

``10_gating.rst`` records release 1.1: the RTL with clock gating throughout,
its layout at the frozen outline (run P, through sign-off as ``full11``), the
kit-update ECO run again on run P's routed database (``eco11``), and the
figures of both releases side by side.

``11_release.rst`` records release 1.1 at commit d7a16e3: ``make signoff``
from a clean clone rebuilt the same databases and views, and both
configurations' release runs (``rel11-full``, ``rel11-eco``) failed on the
mutant bar alone. It also gives the own checks added afterwards for the new
mutant survivors.

``12_monitor.rst`` records release 1.2: the monitor's connections through the
keep-out, their review, the bench's new tests, the frozen design rebuilt with
the new pins as run Q (trials Q0 and Q1 in the record), the kit-update ECO on
its routed database, the hand-off abstract with the keep-out open and its
check, the sign-off runs ``full12`` and ``eco12`` (``--record``), and
``make signoff`` from a clean clone of commit 1379af6, whose release runs
(``rel12c-full``, ``rel12c-eco``) failed on the mutant bar alone.

``13_crossings.rst`` records release 1.3: the two crossing races of release
1.2 and their mends, the bench's three new tests and failing cases, the
frozen design rebuilt from the new netlist as run R with release 1.2's flow,
the kit-update ECO on its routed database, and the runs of record ``full13``
and ``eco13`` (``--record``).
