First full pass of the frozen RTL to GDS
========================================

This run took the frozen RTL (synchronized core reset, DMA_DEPTH 12) from
synthesis to a GDS at 7.8125 ns, on the base floorplan with a placement
density of 0.45, at 8 threads. Synthesis, floorplan, placement and the tree
were also run at 4 threads and gave the same figures. The global route
stage is our own (flow/grt.tcl), and it goes on with overflow, so that
detailed routing and the GDS could be reached however dirty. Figures are the
flow's own reports at the slow corner in the functional mode (flow/report.tcl
for placement and the tree); hold is over both corners.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS at 7.8125 ns
     - WNS at 7.52 ns
     - Hold
   * - place
     - 29,588
     - 52.8%
     - +0.289 ns
     - +0.071 ns
     - 
   * - tree
     - 32,284
     - 56.7%
     - +0.201 ns
     - -0.091 ns
     - +0.057 ns

After the tree, ``clk_core`` has 3.211 ns of insertion delay at the slow
corner (mean 2.874 ns) and a spread of 0.520 ns, and 1.642 ns at the fast
corner. ``clk_ring`` has 1.215 ns with a spread of 0.086 ns. These rest on
placement estimates of the clock wires. On the routed database, extracted at
the slow corner with the SRAM clock pins included (``make
clock-tree-report``), ``clk_core`` has 2.632 ns of insertion delay and 0.476 ns
of skew, and ``clk_ring`` 1.156 ns and 0.093 ns, within the specification's
3.0 ns and 0.6 ns. The worst path after the tree is the SRAM read of bank 10
into its read register.

Global route
------------

The first global route, at adjustments of 0.2, 0.05, 0 and 0 on Metal2 to
Metal5, ended with overflow after its 30 extra iterations, mostly vertical
on Metal4 and around the middle of the die (y 700 to 900 um, where the upper
macro of the third pair and the lower one of the second face the gap
between them)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          359621        171025           47.56%             0 /  1 / 85
   Metal3          509992        218287           42.80%             0 /  1 /  3
   Metal4          462359        127261           27.52%             0 /  2 / 321
   Metal5          535910         64435           12.02%             1 /  0 /  1
   Total          1867882        581008           31.11%             1 /  4 / 410

On the global routes' parasitics setup was -3.904 ns and hold -0.800 ns
before repair. Slew and capacitance repair added 117 buffers, and setup
repair (setup margin 0.3 ns) brought the worst slack to -0.372 ns on the SRAM
read path of bank 10 (``read_data[4]``). That figure rests on estimated
parasitics, which read worse than extracted ones.

Two repairs could not run at this stage:

- Hold repair reroutes each buffer's nets, and with overflow left every such
  update scans the whole routing grid (``FastRouteCore::getOverflow3D`` on
  every call, seen in the process's stack). It had not ended after 25 and
  then 12 minutes, with 1,125 endpoints at -0.800 ns, so hold is repaired only
  after the tree (margin 0.08 ns) for now.
- Antenna repair inserted 322 diodes in its first round and then rerouted
  their nets for over forty minutes without ending (``repairAntennas`` in
  ``mazeRouteMSMD``). That run was stopped and the route below has no antenna
  repair.

Detailed route
--------------

Detailed routing ran from this global route. A run capped at five passes
took about twenty minutes a pass (57,887 violations after pass 0, 46,227
after pass 1, 40,638 at 40% of pass 2) and was stopped in its third pass for lack of
time. The GDS comes from a run of the same stage stopped after passes 0 and
1 (``DETAILED_ROUTE_END_ITERATION = 1``, 6 threads), which ended with 40,641
violations, two thirds of them Metal2 shorts::

   [INFO DRT-0199]   Number of violations = 40641.
   Viol/Layer        Via1 Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          2      0      0      0      0      3      0
   Metal Spacing        0   8392      0    222    460      0     68
   Min Area             0      1      0      0      0      0      0
   Off Grid             0      1      0      0      0      0      0
   Recheck              0      2      0      1      0      0      0
   Short                0  24855      2   3870   1972      1    789

Fill (plain fillers), the final report and the GDS followed. The finish
stage renames the tie nets, which ties.tcl names after their tie cells,
because a Verilog reader refuses a net and an instance of one name (Yosys
in sign-off: "Failed to detect width for identifier").

.. image:: route-base.png
   :width: 45%

The picture is the final GDS (flow/gds_image.py).

Sign-off
--------

``signoff run signoff/creede_tcm.toml --record`` ran whole on this GDS, in
``func`` and ``shift`` at the slow, typical and fast corners (10 jobs).
Twenty-one checks passed, among them bench, gatesim, equiv, rtl, structure,
grid, ir and power, and the figures are recorded in runs/signoff.csv. These failed, each with a row in signoff/pending::

   FAIL  antenna      0 of 1 items passed
   FAIL  crossings    6 of 7 items passed
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        31 of 39 items passed
   FAIL  lvs          8 of 10 items passed
   FAIL  routing      4 of 19 items passed
   FAIL  clocks       11 of 16 items passed
   FAIL  drc          3 of 15 items passed

Setup at the slow corner is -2.52 ns (193 of 9,498 endpoints, from the DMA
head's address register to bank 7's ``A_DIN``), output setup on ``stall``
-0.467 ns, and hold -0.334 ns at the fast corner (396 endpoints, slot inputs
into the request registers). LVS finds 701 shorts. The crossings failure was
one unlisted crossing, from ``u_core_reset.stage3`` to the ring's half of the
snapshot handshake, which the synchronized reset created. It now has a
``[[crossing]]`` entry with its reason, and ``--only crossings`` passes.
The DRC deck (93 minutes) found 6,171 errors in 12 rules, 5,520 of them
Metal2 spacing (M2.b), all from the unfinished route. Density was not
checked.

The own checks on the final database (``make -k own-checks``): floorplan and
scan 13 of 13, gated flops 99.34%, scan shift through all 8 chains, no
control output unknown after reset, and clock trees within 3.0 ns and 0.6 ns
by the own script (``clk_core`` 2.632 ns, skew 0.476 ns). Idle power failed,
17.3% of busy against 15%. The own clock script and the sign-off run's
clock check disagree: signoff puts the ``clk_core`` port registers at a mean
of 3.294 ns and up to 4.367 ns at the slow corner. That is not explained yet.

What it decided
---------------

Global routing of this floorplan overflows where the vertical nets cross
the macro rows near the middle of the die, and repair or antenna work on the
global routes cannot run while it does. The next step is to lower the
vertical demand at the macro rows, and to move hold repair to the routed
database as a scripted ECO stage.
