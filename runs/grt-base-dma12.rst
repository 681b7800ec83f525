Base run at DMA_DEPTH 12 to global route
========================================

This run took the base revision (DMA_DEPTH 12, 7.8125 ns) from synthesis
through global route and one pass of detailed routing with the fixes of the column-overflow record: placement
density 0.45, clock nets without the tree's rule before global routing, and
lighter global-route adjustments. It used 5 threads to the tree and 8 after.
Figures are the flow's own reports at the slow corner in the functional
mode; hold is over both corners.

Global route
------------

The first global route, at 0.2, 0.3, 0 and 0 on Metal2 to Metal5, stalled
near 200 overflow (879, 241, 198 and 235 after 5, 10, 15 and 20 extra
iterations). What was left sat at the mouths of the west channels, one track
over on Metal3 and Metal5, where the slot ports, the request registers that
follow them into the channels and the bank buses of the even banks all leave
the channel. With Metal3 at 0.15 the route ended with one overflowing gcell,
and at 0.05 with none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          359621        170074           47.29%             0 /  0 /  0
   Metal3          509992        208852           40.95%             0 /  0 /  0
   Metal4          462359        132800           28.72%             0 /  0 /  0
   Metal5          535910         60297           11.25%             0 /  0 /  0
   Total          1867882        572023           30.62%             0 /  0 /  0

Two runs in between failed in the flow's incremental routes, which stop on
any overflow at all, unlike the first route. At Metal3 0.15, hold repair at
global route worked through 515 endpoints, stuck at -0.100 ns on a scan input
(``g_slot[2].u_request.held_offset[1]``), and its added buffers ended the
stage::

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 6%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Without repair at global route, the route after power recovery stopped on the
one remaining gcell (GRT-0116). The run that passed therefore has no timing
repair at global route and no antenna repair there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS at 7.8125 ns
     - WNS at 7.52 ns
     - Hold
     - Overflow
   * - tree
     - 32,511
     - 56.8%
     - +0.283 ns
     - -0.010 ns
     - +0.073 ns
     - 
   * - global route, no repair
     - 32,511
     - 56.8%
     - -1.029 ns (TNS -8.99 ns, 37 endpoints)
     - not reported
     - -0.344 ns (TNS -8.09 ns, 113 endpoints)
     - 0

After the tree, ``clk_core`` has 3.033 ns of insertion delay at the slow corner
(mean 2.795 ns) and a spread of 0.465 ns between registers. The global-route
slacks are the stage's own metrics with parasitics estimated from the global
routes. Setup lost 1.3 ns against the tree, more than usual, because nets
between channels and the spine now take their real detours around the banks.

Open
----

- Setup and hold after global route must be repaired. The flow's repair at
  global route cannot run while its incremental routes stop on overflow, so
  either the repair moves ahead of global routing (after the tree, with more
  margin) or the routes keep enough spare capacity for the repair buffers.
- The insertion delay after the tree is 0.033 ns over the specification's
  3.0 ns.
- Detailed routing from this global route was stopped after its first pass
  for lack of time. That pass left 45,013 violations, half of them shorts on
  Metal2, where the spine's cell pins and the vertical trunks now share a
  layer that global routing was allowed to fill to 80%::

     Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
     Metal Spacing        0      0   6237      0    163      0    478      0    101
     Short                0     51  21479     74   5072     11   2438      9    508

  Whether later passes converge is unchecked. Antenna repair, fill and the
  GDS were not reached.
