Global route overflow over the bank columns
===========================================

The first global routes of creede_tcm did not converge. With the layer
adjustments then in the flow (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5)
about 10,600 gcells overflowed, for a total of about 24,000 (DMA_DEPTH 16,
after the tree). Nearly all of it was vertical, and two thirds of it lay
over the SRAMs, where the router sees no vertical capacity at all.

Cause
-----

The router is right about the SRAMs. The macro's LEF blocks Metal1 and
Metal3 over its whole area, and on Metal4 its supply pins and obstructions
leave only gaps of 0.26 um, so no vertical track crosses a bank on Metal2 or
Metal4. Metal5 is free but horizontal. Every net that runs north or south
therefore has to cross each macro row inside the spine, which is 394 um wide
at DMA_DEPTH 12 and gives about 1,640 vertical tracks on the two layers
before any reserve.

We counted the nets whose pins lie on both sides of a horizontal line
through each macro row. At a placement density of 0.60 the busiest row (the
upper bank of pair 1, y = 1184 um) was crossed by 1,477 nets after
placement and 1,534 after the tree. The crossbar's lane buses and return
data account for most of them, and about one in six are extra copies that the
repair buffers add when they split a lane bus across two pair levels. At
the flow's adjustments the spine offered about 1,000 tracks, so the router
spilled the rest over the banks. The picture shows this for DMA_DEPTH 12
after the tree at 0.4, 0.3, 0.05 and 0.05: black is overflow over a bank,
red overflow in the spine.

.. image:: grt-column-overflow.png
   :width: 45%

The overflow sits in the six inner macro rows only, and none of it is at the
macro edges or the pins, so pin access and the gcell grid were not the
cause. Channels have no vertical overflow.

Fix
---

Two changes brought the overflow down:

- Placement density 0.45 in place of 0.60. The placer then spreads the
  spine logic into the north and south bands, and the busiest row falls from
  1,477 to 1,332 nets. Setup at 7.52 ns after placement moved from +0.145 ns
  to +0.130 ns. A density of 0.38 was no better (1,374 nets).
- Global-route adjustments of 0.2 on Metal2 and none on Metal4 and Metal5,
  set before global routing only, so that the placer still works with its own
  0.3. Metal3 went from 0.3 to 0.05 in the base run, whose global route is
  recorded separately, because the west channel mouths then overflowed by
  one track.

Clock nets now lose the tree's non-default rule before global routing. Under
congestion the router drops that rule one clock net at a time and repeats all
its extra iterations after each, which made the earlier runs take over an
hour without finishing.

Each experiment was a global route alone (10 extra iterations, no rules on
the clock nets) on a copy of the database. Overflow is the router's own
total::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          359621        158366           44.04%             0 /  0 /  0
   Metal3          355572        164743           46.33%             1 /  0 /  3
   Metal4          462359        127687           27.62%             0 /  0 /  0
   Metal5          535910         86166           16.08%             1 /  0 /  6
   Total          1713462        536962           31.34%             2 /  0 /  9

.. list-table::
   :header-rows: 1

   * - Database
     - Density
     - Adjustments (Metal2 to Metal5)
     - Overflow
   * - DMA 16, after the tree
     - 0.60
     - 0.65, 0.5, 0.15, 0.15
     - about 24,000
   * - DMA 12, after the tree
     - 0.60
     - 0.4, 0.3, 0.05, 0.05
     - 15,649
   * - DMA 12, after the tree
     - 0.60
     - 0.2, 0.3, 0, 0
     - 2,601
   * - DMA 12, placed
     - 0.45
     - 0.4, 0.3, 0.05, 0.05
     - 3,529
   * - DMA 12, placed
     - 0.45
     - 0.3, 0.3, 0.05, 0.05
     - 1,682
   * - DMA 12, placed
     - 0.38
     - 0.3, 0.3, 0.05, 0.05
     - 3,203
   * - DMA 12, placed
     - 0.45
     - 0.2, 0.3, 0, 0
     - 9
