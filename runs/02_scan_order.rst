Scan order by clock gate
========================

After the clock tree, run A2 needed 6,922 hold cells, 5,574 of them in front of
scan inputs (SI). The chains were stitched along a serpentine of 10 um columns
over the whole die. Consecutive flops were neighbours but often sat behind
different clock gates, so each scan path from QN to SI crossed two subtrees.
The skew between gated branches is larger than the clock-to-Q of a scan flop
at FF, so hold repair padded these short paths.

The stitch now groups the flops by the clock gate that drives them (or by the
port, for an ungated flop), orders each group along the serpentine, and joins
the groups by taking next the group whose first flop is nearest the last flop
so far. The order is then cut into 15 balanced ``core_clk`` chains and one
``hclk`` chain, as before, and a chain still never ends on a synchronizer's
first stage.

Report lines::

    scan order: 24936 flops behind 42 clock gates or ports
    scan order: 245 flops behind 3 clock gates or ports
    hold cells 2232, of which on macro inputs 0 and on scan inputs 505

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - On scan inputs
     - On macro inputs
     - Setup WNS at global route (ps)
     - Hold WNS at FF (ps)
   * - A2 (serpentine)
     - 6,922
     - 5,574
     - 0
     - 47.4
     - 8.3
   * - B (by clock gate)
     - 2,232
     - 505
     - 0
     - 63.1
     - 7.8
   * - J (final layout)
     - 2,029
     - 429
     - 0
     - 86.4 (extracted)
     - 6.8 (extracted)

Chain lengths are unchanged (1,662 or 1,663 flops on each ``core_clk`` chain,
245 on the ``hclk`` chain), and the floorplan check traces every chain from
its scan input to its scan output. A shift simulation through the chains was
not run with this order.
