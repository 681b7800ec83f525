Clock tree: what the own report measured, and the repeater distance
===================================================================

Runs on the routed database of commit 224b2a5 (macro clock gates at their
banks; the flow as committed before this record) and on clock trees built
again from that run's placed database.

The own report read no wires
----------------------------

``scripts/clock_tree_report`` and ``scripts/idle_power`` called
``extract_parasitics`` and then timed the design. That fills OpenROAD's
extraction database but does not annotate the timer: ``report_net`` on the
routed ``clk_core`` net gave 0.000 pF of wire after it, against 0.168 pF
with sign-off's SPEF of the same database read in. Every figure that the
two scripts gave on a routed database was therefore for pins only:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` on the routed database of commit 224b2a5
     - Latest pin (ns)
     - Earliest pin (ns)
     - Spread (ns)
     - Mean (ns)
   * - Own report as it was (wires not annotated)
     - 2.445
     - 1.652
     - 0.793
     - 2.083
   * - Sign-off's slow-corner SPEF read in
     - 3.416
     - 2.727
     - 0.688
     - 2.919
   * - Own report now (extracted, written as SPEF, read back, x1.11)
     - 3.452
     - 2.752
     - 0.700
     - 2.935

The scripts now write the extracted wires as SPEF and read them back, and
refuse to report when the timer sees no wire on the clock nets (self-test
case ``no_wires``: a SPEF whose clock net has no wire, which the report
must reject). This explains the 0.37 ns difference between the own
insertion figure and sign-off's latency that review row LF-2 left open:
sign-off's latency figure is the mean arrival, 2.912 ns, and the own mean is
now 2.935 ns. With wires, the committed flow's tree misses both targets:
3.452 ns of insertion (limit 3.0) and 0.700 ns of spread (limit 0.6).

Repeater distance
-----------------

The tree builder puts a repeater every ``CTS_BUF_DISTANCE`` along its
branches. On the routed path to ``u_dma_lane.head_addr[2]`` the root branch
has three ``sg13g2_buf_16`` in a row at 100 um, each about 0.12 ns. Trees
built again from the same placed database (``make do-cts`` on a copy),
measured by the own report on the tree's placement estimates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest pin (ns)
     - Spread (ns)
     - Latest and earliest
   * - 100 um (committed before)
     - 3.015
     - 0.465
     - ``u_control.align_load``; ``u_axi.u_aw_hold.count``
   * - 200 um
     - 2.477
     - 0.466
     - ``g_slot[0].u_request.held_wdata``; ``u_crossbar.g_lane[5].return_data``
   * - 200 um, ``-balance_levels``
     - 2.477
     - 0.466
     - the same tree
   * - 200 um, cluster diameter 60 um
     - 2.477
     - 0.466
     - the same tree
   * - 300 um
     - 2.510
     - 0.601
     - bank 6 ``A_CLK``; ``u_crossbar.g_lane[5].return_data``
   * - 200 um, then ``repair_clock_nets -max_wire_length 200``
     - 3.781
     - 1.323
     - 269 buffers on 143 nets

The flow now builds the tree at 200 um. On the routed database of the
earlier tree, routing added 0.44 ns to the latest pin and 0.24 ns to the
spread; the same again would leave 2.9 ns of insertion and a spread of
about 0.7 ns, so the spread stays open.

Long leaf nets
--------------

Sign-off's clock-pin slew at the typical corner (569 ps at
``u_control.bank_capture[1]``, 38 pins over 150 ps) comes from leaf nets
that span the die: ``clknet_4_4_0_u_control.c2_clk`` has 8 sinks over
780 um, since the register group behind one gate (the control unit's
per-bank capture registers) stands beside all sixteen banks. 124 clock nets
of the 200 um tree span over 300 um (half-perimeter of their pins). Buffering
them with ``repair_clock_nets`` (last row above) doubles the spread; it is
not in the flow.
