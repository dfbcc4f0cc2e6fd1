Kit-update ECO
==============

The kit update bans every xp33-drive cell at every Vt and the AOI333 and OAI333
cells, and raises wire capacitance by 12 % on M1 to M3 and 8 % on M4 to M7.
This record gives its impact on the frozen layout (run N, run through sign-off as
``full6``) and the ECO that brings the layout under it. The plan's section Kit
update describes the derived views and the ECO's stages.

Impact before any change
------------------------

``make kit-impact`` extracts run N's routed database with the stock and with
the updated rules, in the way the sign-off command does, and times each mode
and corner in a session of its own. With the stock rules its SPEF equals the
sign-off's and its slacks equal full6's within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, stock (ps)
     - Setup, updated (ps)
     - Hold, stock (ps)
     - Hold, updated (ps)
   * - func, SS
     - 75.6
     - 69.1
     - 16.1
     - 17.0
   * - func, FF
     - 239.1
     - 230.3
     - 8.5
     - 8.6
   * - shift, SS
     - 794.4
     - 791.4
     - 16.1
     - 17.0
   * - shift, FF
     - 864.2
     - 862.8
     - 8.5
     - 8.6

No end misses, and there is no slew or capacitance violation at either rule
set. The total net capacitance rises by 9.1 %, from 187.0 to 204.1 pF. The
banned cells are the larger problem: 44,350 of the 97,367 cells (45.5 %) use a
banned master, all of them LVT cells from synthesis. Repair never used them,
since the flow already kept them out, so the clock tree, the hold cells and
the port buffers hold none.

.. list-table:: Banned instances by master (the largest)
   :header-rows: 1

   * - Master
     - Instances
   * - ``OAI22xp33``
     - 26,128
   * - ``AOI22xp33``
     - 4,666
   * - ``OAI322xp33``
     - 3,266
   * - ``INVxp33``
     - 3,145
   * - ``NAND2xp33``
     - 2,506
   * - ``NOR2xp33``
     - 2,061
   * - 21 other masters
     - 2,578

.. list-table:: Banned instances by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Banned
   * - Lanes 0 to 7
     - 49,608
     - 30,333 (61 %)
   * - ``u_gather``
     - 8,367
     - 3,396
   * - ``u_arbiter``
     - 7,327
     - 2,796
   * - ``u_frame_alloc``
     - 4,050
     - 1,976
   * - ``u_union``
     - 4,102
     - 1,953
   * - ``u_prefix_sum``
     - 2,809
     - 1,366
   * - ``u_broadcast``
     - 1,806
     - 859
   * - Other units and top-level logic
     - 4,587
     - 1,671
   * - Clock tree, hold cells, port and repair buffers
     - 1,851 and more
     - 0

Of the banned instances, 3,675 are of the 18 functions that exist only at the
xp33 drive, chiefly ``OAI322`` (3,266), and need a group of cells.

The ECO
-------

``make eco-kit`` ran the stages at four threads, each saving its database
under ``build/eco_kit``. The layout figures below are the flow's own, from
both corners in one session on wires extracted with the updated rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, updated rules
     - After the ECO
   * - Setup WNS at SS, FF
     - 63.1, 234.2 ps
     - 38.2, 233.4 ps
   * - Hold WNS at SS, FF
     - 16.6, 9.3 ps
     - 13.7, 9.9 ps
   * - Slew, capacitance, fanout violations
     - 0
     - 0
   * - Banned instances
     - 44,350
     - 0
   * - Cells (fill and taps left out), cell area
     - 97,367, 15,424 um2
     - 101,049, 15,775.5 um2
   * - Overflow, router and antenna violations
     - 0
     - 0

.. list-table:: Changes against the frozen database
   :header-rows: 1

   * - Change
     - Count
   * - Swapped in place (same function and Vt, smallest allowed drive)
     - 40,675
   * - Replaced by groups (removed)
     - 3,675
   * - Group cells added
     - 7,350
   * - Repair buffers added, cells resized by repair
     - 7, 16
   * - Moved (all of them resized cells), unchanged cells moved
     - 1,688, 0
   * - Nets routed again
     - 80,432

Most swaps go to the xp5 drive, INV, NOR2, AOI31 and OAI31 to xp67, and NAND3
and NOR3 to x1. The largest group, for ``OAI322``, is an ``OR3x1`` feeding an
``OAI221xp5`` (3,266). Every group and swap was checked on its whole truth
table against the banned cell, and the check fails on an ``OAI322`` built
from an ``OR3`` and an ``OAI211`` alone, which leaves out one input.

The first repair ran on global-route estimates and padded 625 ends that met
hold with 1,149 buffers, because the estimate reads hold at SS 11 ps lower
than extraction. Repair before routing therefore acts only on ends that miss,
and the hold margin of 4 ps is applied on the extracted wires after routing,
where every end met it. The incremental global route drops the wires of every
net whose pins change, swaps included, so 80,432 nets were routed again, and
about half of them came back with their frozen wiring. Chained incremental
global routes left some gcell edges a track over, so the route stage routes
globally from scratch once. One edge beside scan flops in lane 6 and two
end-of-line spacing faults on M2 beside a wider ``OAI31xp67`` were cleared by
padding and legalizing the changed cells nearby (6 cells moved, at most
1.19 um). Run again from the route stage, the ECO wrote the same DEF and
netlist.

Cell area grew by 351 um2 (2.3 %), so the flow's utilization count is
54.6 %, over the 54.5 % that the floorplan check allows for repair of the
frozen netlist. That band judges the frozen flow, and the ECO is held to its
own checks below, so the figure is reported and not judged.

The ECO's own checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it compares
     - Seen to fail on
   * - ``make eco-check``, banned
     - no instance of a banned master anywhere
     - the frozen DEF (44,350)
   * - ``make eco-check``, macros
     - every macro's name, master, origin and orientation as frozen
     - one macro moved by one site
   * - ``make eco-check``, power grid
     - every VDD and VSS wire and via on every layer as frozen
     - one M2 via of VDD removed
   * - ``make eco-check``, keep-out
     - no cell, macro, row or M1 to M4 shape inside, blockages as frozen
     - one M3 wire and one cell moved into it
   * - ``make eco-check``, outline and pins
     - die, rows and every pin as frozen
     - ``core_clk`` moved by one track
   * - ``make eco-kit-fails``
     - the group and swap truth tables, the banned count after reading
     - a wrong group and swap, the frozen layout
   * - ``make eco-kit-equiv``
     - the ECO netlist against the RTL (scan outputs off, ``scan_en`` at 0)
     - not shown failing in this record

The ECO was built again by ``make`` in an empty build folder from commit
0ef3694 (frozen layout included, 5 minutes, then 4 minutes for the ECO): the
DEF and netlist equal those that were signed off. On that build every own
check passed, and each failing case failed as it must:

.. list-table::
   :header-rows: 1

   * - Rule
     - Result
     - Time
   * - ``make eco-check``
     - 0 failed: no banned master among 1,008,697 components, 19 macros, every
       VDD and VSS shape (70,302 and 71,101), keep-out, outline, 2,866 rows,
       732 pins as frozen
     - 51 s
   * - ``make eco-kit-fails``
     - both wrong replacements and the frozen layout's banned cells caught
     - 20 s
   * - ``make eco-check-fails``
     - each of the seven faults failed its own item alone
     - 332 s
   * - ``make eco-kit-equiv``
     - ``EQUIVALENT`` (exit 0), ``scan_en`` at 0, scan outputs off, 19 macros
       compared at their pins
     - 45 s
   * - ``make gating`` on the ECO netlist
     - 16,564 of 25,181 flops gated (65.8 %), as frozen
     - 30 s
   * - ``make scan-sim`` on the ECO netlist
     - ``SCAN SHIFT PASS: 16 chains`` (1,662 or 1,663 flops, and 245)
     - 7 s
   * - ``make reset-sim-netlist`` on the ECO netlist
     - ``RESET X PASS``, 0 unknown samples
     - 2 s

Sign-off of the ECO (eco)
-------------------------

``signoff run signoff/nampa_pbc_eco.toml -j 8 --record --out build/signoff/eco``
ran at commit 0ef3694 on the ECO's routed database, with every corner
extracted by the updated rules and the frozen synthesized netlist as the
reference, and took 70 minutes. 28 checks passed, ``frozen`` among them
(ports, pins, pin order, outline and every shape on V7, M8, V8 and M9
unchanged). ``mutants`` failed with the frozen design's draw and survivors,
because ``signoff/pending`` had no row under the ECO configuration's name,
so the verdict was ``SIGNOFF FAIL``. With the row added, the mutant check
alone (``--only mutants``, run ``eco_mutants``) gave ``OPEN``. Excerpt::

    PASS  frozen       8 of 8 items passed, 834 s
    FAIL  mutants      1 of 2 items passed, 1042 s
    PASS  slack        36 of 36 items passed, 2143 s
    PASS  drc          3 of 3 items passed, 2400 s
    PASS  routing      6 of 6 items passed, 4087 s
    SIGNOFF FAIL nampa_pbc_eco (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (full6)
     - ECO (eco)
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
   * - Banned instances
     - 44,350
     - 0
   * - Cells added, removed, resized, moved (sign-off's count)
     -
     - 7,357, 3,675, 40,691, 1,688
   * - Nets routed again (sign-off's count)
     -
     - 55,854
   * - Placed cells, SLVT share
     - 97,367, 0.9 %
     - 101,049, 0.9 %
   * - Utilization (sign-off's count)
     - 51.3 %
     - 51.8 %
   * - Power at the workload
     - 225.6 mW
     - 226.4 mW
   * - Static drop, VDD and VSS
     - 1.70 %, 1.69 %
     - 1.70 %, 1.69 %
   * - DRC, LVS, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - Mutants, all modules and control
     - 24 of 30, 20 of 20
     - 24 of 30, 20 of 20

The sign-off counts 55,854 nets as routed again, where the ECO's route stage
destroyed and routed 80,432 and the changed-instance list finds 52,175 with
other wiring than frozen. The command compares nets by its own rule, which
this record does not reproduce. Setup at SS lost 25 ps against the frozen
layout, 6.5 ps of it to the heavier wires and the rest to the groups, which
add a stage to the paths that held an xp33-only cell.

Hand-off views
--------------

``make handoff`` wrote the views of section Views of the integration notes
from the ECO's database in under a minute: the GDS, the abstract, Liberty at
SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each from a session
of its own, the netlist, the SPEF with the updated rules under each corner's
name, both modes' SDC, ``macro_power.csv`` (195.1 mW over the 19 macros,
Liberty's part and sign-off's fixed figure), ``block_power.txt`` (226.4 mW,
drop 1.70 % on VDD and 1.69 % on VSS) and ``changed_instances.tsv``.
