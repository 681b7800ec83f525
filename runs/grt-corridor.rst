Routing corridor down the spine (rejected)
==========================================

Detailed routing of the base run at DMA_DEPTH 12 left 45,013 violations after
its first pass, half of them Metal2 shorts in the spine, where the vertical
trunks that pass the macro rows share Metal2 with the pins of the spine's
cells (record grt-base-dma12). We tried to give those trunks clean tracks:
the corridor variant (``FLOW_VARIANT=corridor``, flow/variant_corridor.mk)
keeps a hard placement blockage 240 um wide down the middle of the spine,
from the foot of the columns to their top (x 504 to 744 um, y 106 to
1629 um), and raises the placement density to 0.55 so that the same cells
fit. Global-route adjustments were 0.3, 0.3, 0.05 and 0.05 on Metal2 to
Metal5. The RTL is that of commit 0034117 (synchronized core reset), run at
8 threads beside the base run.

Result
------

The corridor made routing much worse. The placer moved the spine's logic
into the bank channels and the north band, as the picture shows (macros grey,
flops blue, logic orange, corridor white), and wire length rose by about half.
The channels, 128 um tall, then overflowed in both directions::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          303209        203100           66.98%             3 /  7 / 10519
   Metal3          355572        270255           76.01%             5 /  2 / 5127
   Metal4          429898        186614           43.41%             3 /  7 / 11181
   Metal5          503219        191524           38.06%             6 /  1 / 1571
   Total          1591898        851493           53.49%            17 / 17 / 28398

.. image:: grt-corridor.png
   :width: 45%

Of the 26,300 units of overflow in the router's congestion report, 17,126
lie in the west column, 6,857 in the east column, 1,281 in the corridor and
1,036 in the cell strips beside it.
Setup after the tree was -0.657 ns at 7.8125 ns, on the slot inputs to the
request clock gates (an ``o21ai_1`` driving the gate enable across the west
channel), and -6.313 ns on the global routes before repair, against +0.202 ns
and -3.904 ns for the base run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Density
     - Adjustments (Metal2 to Metal5)
     - Overflow
     - Demand
     - WNS after the tree at 7.8125 ns
   * - base
     - 0.45
     - 0.2, 0.05, 0, 0
     - 410
     - 581,008
     - +0.202 ns
   * - corridor
     - 0.55
     - 0.3, 0.3, 0.05, 0.05
     - 28,398
     - 851,493
     - -0.657 ns

The run was stopped after its first global route. The spine's cells belong
near the channel mouths and the middle of the spine, and a corridor that
takes them away costs more horizontal routing than it saves vertically.

Region adjustment
-----------------

The first try reduced Metal2 only outside the corridor, by
``set_global_routing_region_adjustment`` with 0.45 over four rectangles that
cover the core around it. The router then reported 8,902,491 Metal2
resources against 451,776 tracks (a reduction of -1870%), so the command
raised the capacity instead of lowering it. That run was stopped and the
command is no longer used.
