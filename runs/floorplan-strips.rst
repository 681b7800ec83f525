Upright banks: two strips against three
=======================================

The first GDS (runs/route-base.rst) came from two landscape macro columns
against the west and east core edges. The 394 um spine between them was the
only way north and south on Metal2 and Metal4, and global routing left 410
units of overflow where about 1,400 nets crossed the busiest macro row on
about 1,640 tracks. Detailed routing then stopped at 40,641 violations. Lower
density, layer adjustments and a cell-free corridor (runs/grt-corridor.rst)
were settings on the same topology, and none removed the cause.

The SRAM's LEF allows rotation (``SYMMETRY X Y R90``), so the banks can
stand upright (118.78 x 416.64 um) with their pin edge running north and
south. We compared two arrangements of four upright columns on the frozen
outline, with the frozen RTL and the same flow settings (density 0.45,
global-route adjustments 0.2, 0.05, 0 and 0 on Metal2 to Metal5), both
placed at 8 and 6 threads from one synthesis:

- ``two_strips`` (flow/geometry.tcl, the base): the outer columns on the
  west and east core edges with their pins facing inwards, the middle
  columns back to back, and two logic strips of 371 um, each faced by eight
  pin edges.
- ``three_strips`` (flow/variant_three_strips.mk): two back-to-back column
  pairs, with strips of 183 um at the west and east edges and one of 367 um
  in the middle, so that the west ports land in a strip without crossing a
  column.

Both have the same bank rows (gaps of 50.5 um), the same pin windows and the
same grid. ``make grt-trial`` routes the placed database globally before the
tree (flow/grt_trial.tcl) and counts nets against tracks at every gcell edge
(flow/cross_sections.py). A net counts once for each layer on which its
guides run across the cut. The pin-box count is the lower bound that every
net whose pins lie on both sides of the cut must cross it once.

.. list-table::
   :header-rows: 1

   * - 
     - two_strips
     - three_strips
   * - Placed cells
     - 29,629
     - 29,629 (same netlist)
   * - Placed WNS at 7.52 ns (7.8125 ns)
     - +0.275 ns (+0.436 ns)
     - +0.064 ns (+0.255 ns)
   * - Busiest horizontal cut, pin boxes
     - 1,604 nets on 3,134 tracks (51.2%)
     - 1,636 nets on 3,134 tracks (52.2%)
   * - Busiest horizontal cut, global routes
     - 1,847 on 3,134 (58.9%), Metal2 1,102 of 1,567 (70%), Metal4 745 of 1,567 (48%)
     - 1,969 on 3,134 (62.8%), Metal2 1,009 (64%), Metal4 960 (61%)
   * - Busiest vertical cut, global routes
     - 1,868 on 9,360 (20.0%)
     - 1,940 on 9,360 (20.7%)
   * - Extra iterations to clear overflow
     - 19
     - 23
   * - Overflow after global route
     - 0
     - 0
   * - Layer usage, Metal2 to Metal5
     - 49.2%, 27.9%, 24.9%, 5.6%
     - 51.6%, 29.6%, 32.9%, 8.1%
   * - Wire length
     - 4.146 m
     - 4.621 m (+11%)
   * - WNS on the global routes at 7.8125 ns, before the tree and repair
     - -0.520 ns
     - -1.302 ns

Both arrangements route globally without overflow, against 410 units for the
landscape columns. ``two_strips`` is better on every line: each strip carries
the lane buses once, while ``three_strips`` runs them through three strips,
two of them half as wide, which costs 11% of wire and 0.8 ns on the global
routes. ``two_strips`` is the base floorplan. Its west column stands on the
die edge, and the port wires reach strip 1 through the north band and the
gaps between bank rows on Metal3 and Metal5 (120 tracks a layer in each gap
for at most 87 pins).

The busiest cut of ``two_strips`` uses 70% of its Metal2 tracks and 48% of
its Metal4 tracks before repair, at the issue's limit of about 70% on Metal2.
The global router fills Metal2 first. The placement picture (3_place.png of
each run) shows the crossbar logic gathered in the middle of each strip at
the height of the second and third bank rows, where the busiest cuts lie.

.. image:: floorplan-two-strips.png
   :width: 45%

.. image:: floorplan-three-strips.png
   :width: 45%

Placed ``two_strips`` (left) and ``three_strips`` (right). Blue cells are
flops, orange the rest of the logic.

What was not done: the landscape floorplan cannot be counted by the same
script, since its database is gone; its figures are those of
runs/route-base.rst and the earlier hand count. The pin-box count ignores
nets that cross a cut more than once.
