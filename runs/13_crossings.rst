Release 1.3: the crossing races
===============================

A top-level simulation of release 1.2 found two faults at the clock-domain
crossings, both on legal input. Release 1.3 mends them in the RTL, adds a
test for each to the bench, and rebuilds the frozen design at the locked
outline with the same floorplan, macros, pins, keep-out and power grid (run
R). The kit-update ECO then runs again on run R's routed database.

Faults and mends
----------------

The ingress registers ``vin_ready`` and ``tin_ready`` from
``open_next = enable & alloc_valid & ~alloc_take``. At the edge at which the
configuration receiver loads ``enable`` = 0 and a new ``cfg_out_base``, the
readies were loaded from the old ``enable`` = 1, so they stood high for one
cycle in which the core's copy was 0. A first beat taken in that cycle opened
a block, and since ``cfg_base_load`` was also 1 in that cycle, the block took
the new base. After a register-file reset the whole record set was written
from beat 0; after ``CTRL`` = 1, ``CTRL`` = 0, ``OUT_BASE`` = B in successive
``hclk`` cycles, a block of the old image was written at B. The open term is
now gated by the capture as well (``cfg_capture`` from ``pbc_cdc``), so
outside a block the readies are low for the cycle after any capture. A first
beat taken at the capture edge itself still races the clear, follows the
previous block, and leaves the new restart for the block after.

``hresetn`` clears the status receiver's ``status_ack`` and
``status_armed``, but the status sender (``status_settle``,
``status_req``) was reset by the core reset alone. After a reset pulse the
disarmed receiver could acknowledge a stale request, the sender took that as
the answer to its new one, and after the next short handshake the receiver
captured the snapshot 505 ps after the sender reloaded it. The design's own
assertion on the snapshot fired. The sender is now also reset while the
synchronized ``hresetn`` is low, as the configuration receiver already was,
and then waits its 31 cycles.

The configuration channel under a core reset was read for the same fault.
Its sender runs on ``hclk``, so after it drops a request it cannot load new
data until at least one ``hclk`` cycle (2.5 ns) later, while the receiver's
synchronizer sees the low within two ``core_clk`` cycles (1.87 ns). A
receiver disarmed by a core reset therefore captures nothing until a new
request rises with its data, and a send that it acknowledges without a
capture is repeated when the core asks for its configuration. No change was
made there. ``core_reset_writes`` passes on both RTLs.

``git diff 95a50ed 8ffb13c -- rtl/`` touches ``rtl/pbc_cdc.sv``,
``rtl/pbc_ingress.sv`` and ``rtl/nampa_pbc.sv`` (the new wire). The twelve
bench runs of release 1.2 passed on the mended RTL.

Testbench
---------

Three tests ride on existing runs (``tests/README.rst``, section Crossing
races): ``capture_race`` on ``+test=restart``, ``hresetn_pulses`` on
``+test=hresetn`` and ``core_reset_writes`` on ``+test=core_reset``.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.2 RTL (95a50ed)
     - Fix taken out of the 1.3 RTL
     - Release 1.3 RTL
   * - ``capture_race``
     - FAIL, 200 of 200 seeds
     - FAIL, 200 of 200 (``open_on_capture.py``)
     - PASS, seeds 1 to 100
   * - ``hresetn_pulses``
     - FAIL, 200 of 200 seeds, on the snapshot assertion
     - FAIL, 200 of 200 (``status_sender_hresetn.py``)
     - PASS, seeds 1 to 100
   * - ``core_reset_writes``
     - PASS, 200 of 200 seeds
     - (no fault)
     - PASS, seeds 1 to 100

``make review-fails`` runs the two copies as cases ``capture`` and
``status-hresetn`` beside the seven review cases. All nine failed on their
faults (1,398 s in a separate build, 1,302 s inside ``make signoff``). The
status fault shows only through the design's own assertion: at zero delay the
reloaded snapshot arrives as a newer copy that is consistent in itself.

Run R
-----

Synthesis of the release 1.3 RTL gave 77,482 cells (release 1.2: 77,569),
with the instances and nets numbered anew. The flow and its settings are
release 1.2's, unchanged, and the whole layout from the netlist to GDS and
views took about 5 minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run Q (1.2)
     - Run R (1.3)
   * - Global route: setup WNS at SS, hold WNS at FF, overflowing edges
     - 51.9 ps, 7.5 ps, 0
     - 87.6 ps, 7.5 ps, 0
   * - Routed, after the hold ECO: setup WNS at SS, hold WNS at FF
     - 77.8 ps, 9.7 ps
     - 97.2 ps, 9.5 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Cells, cell area (routed, without fill and taps)
     - 91,857, 14,950.2 um2
     - 92,477, 15,020.3 um2
   * - Banned instances before the kit update
     - 38,229
     - 38,482

The floorplan check on the routed database passed every item (``make
check-final``: 762 signal pins in place, keep-out and its notches blocked,
scan chains of 1,662 and 1,663 flops and one of 246, utilization 53.4 %).
MD5s: synthesized netlist 700253e6, routed DEF db497376 and netlist
3fa67c24.

Kit-update ECO on run R
-----------------------

``make eco-kit`` on run R's routed database replaced every banned instance.
With the updated rules the frozen layout read 80.7 ps of setup at SS and
9.6 ps of hold at FF, and after the ECO 67.9 ps and 9.4 ps, with no limit
violation and no banned instance left. Against the frozen DEF it added 7,479
instances, removed 3,738, resized 34,751 and moved 1,661 (release 1.2:
7,251, 3,624, 35,423, 1,686). The ECO's own checks passed (``make
eco-check``: 0 failed). MD5s: ECO DEF 0e369e81, netlist dc6ca2cf.

No ECO or metal-change script of release 1.2 was specific to run Q's
database. The ECO stages in ``eco/`` are the same scripts, run again on run R.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in the working build at commit
c2c3687, whose synthesis, layout and views the same RTL had already built, in
2 h 15 min (02:05 to 04:20), with CI in a fresh clone beside it for its first
11 minutes. Every own check and failing case passed, the nine cases of
``make review-fails`` among them (1,302 s). The ECO's equivalence::

   Verdict: EQUIVALENT (exit 0)

The frozen design's run ``full13`` (``build/signoff/full``) and the ECO's
``eco13`` (``build/signoff/eco``) ended::

   SIGNOFF OPEN nampa_pbc (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nampa_pbc_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

and wrote their figures to ``runs/signoff.csv``. The mutant draw and its
survivors are release 1.2's (25 of 30, survivors 14, 20, 23, 26 and 29; 19 of
20 in control logic, survivor 105), so the edits to ``pbc_cdc`` and
``pbc_ingress`` moved no drawn mutant, and the new tests caught no survivor.
The command's proofs stopped at their CPU limits for 14 and 20 again, so the
``tool:`` rows stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - full12 (1.2)
     - full13 (1.3)
     - eco12 (1.2)
     - eco13 (1.3)
   * - Setup, func, SS / TT / FF (ps)
     - 79.1 / 180.3 / 234.1
     - 103.0 / 215.0 / 258.8
     - 69.8 / 175.2 / 230.0
     - 69.9 / 202.6 / 248.2
   * - Hold, func, SS / TT / FF (ps)
     - 18.7 / 14.6 / 9.3
     - 14.3 / 15.9 / 9.1
     - 12.8 / 14.0 / 7.1
     - 14.0 / 14.9 / 7.6
   * - Feedthroughs, slowest at SS / FF (ps)
     - 152.8 / 81.8
     - 159.7 / 84.2
     - 160.9 / 85.9
     - 166.1 / 87.5
   * - Static drop, VDD / VSS
     - 1.69 % / 1.69 %
     - 1.69 % / 1.69 %
     - 1.69 % / 1.69 %
     - 1.69 % / 1.69 %
   * - Drop at the keep-out's edge (``make keepout-drop``)
     - 4.84 mV
     - 4.81 mV
     - 4.83 mV
     - 4.81 mV
   * - Power at the workload
     - 214.0 mW
     - 213.8 mW
     - 214.6 mW
     - 214.5 mW
   * - Synthesized cells (sign-off's count), placed cells
     - 77,569, 91,857
     - 77,463, 92,477
     - 95,484
     - 96,218
   * - Utilization (sign-off's count)
     - 50.6 %
     - 50.7 %
     - 51.1 %
     - 51.2 %
   * - Wire length
     - 1,048,431 um
     - 1,022,867 um
     -
     - 1,028,824 um
   * - Lines, branches covered
     - 99.7 %, 99.8 %
     - 99.7 %, 99.8 %
     - 99.7 %, 99.8 %
     - 99.7 %, 99.8 %

Setup at SS after the ECO equals release 1.2's, and the frozen design gained
24 ps, with a placement that started anew on the renumbered netlist; the worst
paths were not compared with run Q's. The share of flops behind a clock gate
is 98.6 % on both netlists (151 gates), and the SLVT share 2.1 % frozen and
2.0 % after the ECO (floorplan check).

Hand-off views
--------------

``make handoff`` on ``eco13`` passed its constraints check, with every worst
slack within 0.074 ps of sign-off's::

   HANDOFF SDC PASS func FF setup: 248.303 ps, sign-off 248.229 ps, difference 0.074 ps
   HANDOFF SDC PASS func FF hold: 7.592 ps, sign-off 7.592 ps, difference 0.000 ps
   VIEWS PASS: 680 arc tables in corner order SS > TT > FF

and both of its failing cases failed. The abstract check passed on the
hand-off LEF and failed on the bloated abstract (``DRT-0073``).

CI
--

``HOME=<empty folder> .ci/run`` passed in a fresh clone of commit c2c3687 in
647 s, while ``make signoff`` shared the machine, and of commit 4036a10 in
752 s, alone. Its mutant check read the same draw and survivors as the runs
of record.

Not done
--------

No clean-clone release run of release 1.3 was made (``make signoff
SIGNOFF_FLAGS=--release`` from an empty ``build/``), so the rebuild of these
databases byte for byte from the commit is not shown. The stages of run R
were built from the RTL of 8ffb13c before the bench and document commits, and
``make signoff`` at c2c3687 found their inputs unchanged.
