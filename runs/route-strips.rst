Routing the upright-bank floorplan
==================================

These runs take the frozen RTL through the flow on the ``two_strips``
floorplan (runs/floorplan-strips.rst), at 8 threads. Figures before sign-off
are the flow's own, at the slow corner in ``func``: flow/report.tcl at
7.52 ns on placement estimates, and the global route stage's report at
7.8125 ns on global-route estimates. Clock figures come from
``scripts/clock_tree_report --estimate`` on the tree's database (slow corner,
functional constraints, placement estimates).

First run: no cell padding, light layer adjustments
---------------------------------------------------

Density 0.45 and global-route adjustments of 0.2, 0.05, 0 and 0 on Metal2 to
Metal5, as on the first GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area
     - Setup
     - Hold
     - Clock
   * - place
     - 29,629
     - 482,875 um2
     - +0.275 ns at 7.52
     - 
     - 
   * - tree
     - 32,248
     - 571,358 um2
     - +0.011 ns at 7.52, +0.284 ns at 7.8125 after repair
     - +0.079 ns
     - ``clk_core`` 2.923 ns at most, skew 0.346 ns
   * - global route
     - 
     - 
     - -0.516 ns before repair, +0.052 ns after (7.8125)
     - -0.676 ns
     - 

The first global route after the tree ended without overflow after 19 of its
30 extra iterations, at 25.7% usage (Metal2 50.9%, Metal3 29.7%, Metal4
26.5%, Metal5 5.9%). Two repairs could not run at this stage:

- Hold repair. Each hold buffer reroutes its nets, and the incremental
  router then updates the whole grid's congestion history
  (``GlobalRouter::updateDirtyRoutes`` in the process's stack). With 890
  endpoints at -0.676 ns, it had not moved past its first iteration after
  twenty minutes and was stopped. Hold is repaired after the tree only.
- Antenna repair. Its first round inserted 360 diodes, and the incremental
  route of their nets then stopped the stage::

     [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Detailed routing from this global route did not converge. The first pass
ended with 46,413 violations, and the second had removed only 4,100 of them
at 40% when it was stopped::

   [INFO DRT-0199]   Number of violations = 46413.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   7296      0    283      0    251      0    127
   Recheck             61      0   4076      0   2094      0   1238      0    316
   Short                0     60  24604     95   4601     16    831      7    448

Two thirds are Metal2 shorts, as on the first GDS, although global routing
was clean this time. The global router had filled Metal2 to 51% of its
derated capacity, and the placement picture (runs/floorplan-two-strips.png)
shows the crossbar packed into the middle of each strip. We read this as
Metal2 pin access in dense cell areas.

Layer adjustments
-----------------

On the same tree, global routes with half of Metal2 withheld:

.. list-table::
   :header-rows: 1

   * - Adjustments, Metal2 to Metal5
     - Overflow after 30 iterations
     - Usage, Metal2 to Metal5
   * - 0.2, 0.05, 0, 0
     - 0 (19 iterations)
     - 50.9%, 29.7%, 26.5%, 5.9%
   * - 0.5, 0.3, 0.1, 0
     - 38 (Metal5 35)
     - 59.8%, 43.8%, 48.0%, 13.6%
   * - 0.5, 0.1, 0.1, 0
     - 124 (Metal5 117)
     - 59.9%, 36.8%, 43.3%, 9.6%

The Metal5 overflow lies over the middle columns. Its gcells have no
Metal5 capacity at all in the columns where a TopMetal1 stripe crosses a
bank (x 662 to 670, 698 to 706 and 734 to 742 um over the east middle
column)::

   comment: capacity:0 usage:1 overflow:1
   bbox = (698.4000, 1101.6000) - (705.6000, 1108.8000) on Layer -

The grid connects each stripe to every Metal4 supply strap of its net that
it crosses, and every such via stack puts a pad on Metal5. At a stripe pitch
of 75.6 um the west middle column is crossed by three stripes and the east
one by four, so over the two middle columns hardly a Metal5 track runs
clear, and the nets between the strips crowd into the gaps between bank
rows. The Floorplan chapter counted about 1,600 free tracks there, which
assumed one stripe of each net a column. A macro grid with its own
TopMetal1 stripes, one of each net over each bank, was tried on the
floorplan database: the core stripes were then cut over the banks and the
macro grid's stripes were left unconnected to them (``PSM-0069``, every
bank's ``VDD!`` unconnected), so it was not used.

Second run: cell padding
------------------------

Cell padding of two sites in global placement and one in detailed placement
spreads the cells over the whole strips (runs/place-padded.png), with
adjustments of 0.5, 0.3, 0.1 and 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area
     - Setup
     - Hold
     - Clock
   * - place
     - 30,202
     - 488,326 um2
     - +0.003 ns at 7.52
     - 
     - 
   * - tree
     - 32,797
     - 582,188 um2
     - -0.138 ns at 7.52, -0.019 ns at 7.8125 after repair
     - +0.048 ns
     - ``clk_core`` 3.188 ns at most (over 3.0 ns), skew 0.433 ns
   * - global route
     - 
     - 
     - -5.484 ns before repair, -0.054 ns after (7.8125)
     - -0.425 ns
     - 

The spread cells cost 0.27 ns of placed slack and 0.27 ns of clock insertion,
and global routing ended with 140 units of overflow (Metal5 95, Metal4 31,
Metal3 14) at Metal2 70.6% of its halved capacity. Slew and capacitance
repair added 1,147 buffers on 396 long nets before setup repair.

.. image:: place-padded.png
   :width: 45%

Detailed routing of the padded run converged far better. Its first pass took
7 minutes (23 before) and left 19,933 violations, with Metal2 shorts down
from 24,604 to 4,779, and the second pass stood at 16,068 at 30%::

   [INFO DRT-0199]   Number of violations = 19933.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   3098      0    130      0    193      0    166
   Recheck             40      0   3339      0   2168      0   2519      0    728
   Short                0     39   4779     39   1409      2    690      5    582

That run had been capped at three passes, and it was stopped and started
again without the cap and with one round of antenna repair. The same
global route (the stage ran again and gave the same figures) then routed
clean in eight passes, in 34 minutes for the whole stage::

   [INFO DRT-0199]   Number of violations = 19933.
   [INFO DRT-0199]   Number of violations = 4478.
   [INFO DRT-0199]   Number of violations = 3905.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair found 598 violations and inserted 840 diodes, and the
router's second run routed clean again. Fourteen nets remain over the ratio
after that one round::

   [INFO GRT-0012] Found 598 antenna violations.
   [INFO GRT-0015] Inserted 840 diodes.
   [INFO ANT-0002] Found 14 net violations.

The routed wire length is 4.261 m.

What was not done: hold repair on the routed database (a stage that
extracts the routed wires, repairs hold, and routes only the changed nets
again) was not run, since no routed database converged, and is not in the
flow. The grid change above was not carried into the flow.

Sign-off and own checks on the GDS
----------------------------------

``make finish`` wrote the GDS; the flow's final report gives -0.44 ns of
setup at 7.8125 ns and 118 hold misses on its single extraction. The whole
``signoff run --record`` on this GDS (``func`` and ``shift``, slow, typical
and fast corners, 68 minutes) ended in SIGNOFF FAIL with 22 checks passed,
and the kit's DRC deck found nothing (density not checked)::

   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row creede_tcm:drc: remove the row
   SIGNOFF FAIL creede_tcm (not signed off): 22 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical

Its other checks::

   PASS  equiv, crossings, placement, parasitics, corners, bench, grid,
         coverage, macros, power, rtl, gatesim, ir, constrained, exceptions,
         sdc, mutants, lock, design, size, structure
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row creede_tcm:routing: remove the row
   FAIL  lvs          10 of 11 items passed
         fail pending/*: nothing fails under the pending row creede_tcm:lvs: remove the row
   OPEN  antenna      0 of 1 items passed
         fail nets: 14 nets break an antenna rule ... (ratio 253.51, at most 200.00)
   OPEN  electrical   6 of 19 items passed
         fail slew/func/slow_1p08V_125C: 107 pins over; worst u_crossbar.g_bank[10].u_bank.u_sram.u_macro/A_CLK 1.928 ns (at most 0.5952)
   OPEN  slack        31 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.73104 ns, u_dma_lane.head_addr[2]$_DFF_PN0_/Q to u_arbiter.g_counter[2].u_gate.u_gate/GATE; 41 of 9498 endpoints miss
         fail output_setup/func/slow_1p08V_125C: -0.064445 ns, u_arbiter.stall_core_done[1]$_DFF_PN0_/Q to stall
         fail hold/func/slow_1p08V_125C: -1.0029 ns, g_slot[0].u_request.held_bank_select[10]$_DFF_PN0_/Q to u_crossbar.g_bank[10].u_bank.u_sram.u_macro/A_ADDR[2]; 69 of 9410 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.38239 ns, ... to u_crossbar.g_bank[10].u_bank.u_sram.u_macro/A_ADDR[2]; 87 of 9410 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 570.69 ps (at most 150), u_control.bank_capture[1]$_DFF_PN0_/CLK; 21 of 4088 pins over

Routing, DRC and LVS are clean: they fail only because their pending rows
from the first GDS were still listed, and the rows were removed. The
port-register spread, which failed at 1.07 ns on the first GDS, passes at
0.202 ns. The run's clock figures are a latency of 2.912 ns and a skew of
0.528 ns, where the own script gives 2.544 ns and 1.004 ns (SRAM clock pins
included). The two still differ by 0.37 ns on the latency, which is not
explained yet (review row LF-2).

The own checks (``make -k own-checks``) pass apart from one line::

   PASS idle-power: idle standard-cell power is 14.9% of busy (limit 15%)
     tree above gates     4.670 mW   13.6%
   clk_core: 3936 clock pins (16 on SRAMs), arrival 1.540 to 2.544 ns, mean 2.310 ns, SRAMs 1.540 to 2.324 ns
   PASS clk_core insertion delay: 2.544 ns (limit 3.0 ns)
   FAIL clk_core skew: 1.004 ns (limit 0.6 ns)

Floorplan and scan 15 of 15, gated flops 99.34%, scan shift through all 8
chains and no control output unknown after reset also pass.

The worst misses share one cause. Each bank's macro clock gate drives the
bank's ``A_CLK`` alone, and the tree builder skips a net with one sink
(``CTS-0041 ... macro_clk has 1 sinks. Skipping...``). Bank 10's gate stands
far from its macro, so its ``A_CLK`` has 1.93 ns of slew, the hold check at
its address pins grows to 1.0 ns, and banks 10, 14 and 15 are clocked up to
1 ns before the registers, which is the own skew figure. On the final database every
macro gate stands 175 to 390 um from its bank's ``A_CLK`` pin, pulled
towards the arbitration logic that drives its enable (bank 10's gate sits
383 um away, in the gap below its bank row). The fix is to place each macro
gate next to its macro's clock pin, and hold it there, before the tree is
built; it was found after the run and is not in the flow.

Third run: macro clock gates at their banks
-------------------------------------------

The flow of commit 224b2a5 adds flow/macro_gates.tcl after detailed
placement, so that each macro gate stands within about 24 um of its bank's
``A_CLK``. It ran as the variant ``gatefix`` (same settings, separate
build folder) through to the GDS: global routing left 119 units of overflow
(140 before), and the router again reached 0 violations, with 14 antenna
nets after one round. Only the timing, electrical, clocks and antenna checks
of sign-off were run on it (``signoff run ... -D variant=gatefix --only
slack,electrical,clocks,antenna``), so it is no sign-off run.

.. list-table::
   :header-rows: 1

   * - 
     - Second run (aed4ceb)
     - Third run (224b2a5)
   * - Setup, slow corner
     - -0.731 ns
     - -0.980 ns (DMA head address to bank 1 ``A_ADDR``), 33 endpoints
   * - Output setup (``stall``)
     - -0.064 ns
     - passes
   * - Hold, slow / fast corner
     - -1.003 / -0.382 ns, 69 / 87 endpoints
     - -0.088 / -0.157 ns, 2 / 50 endpoints
   * - Slew and capacitance misses, slow corner
     - 107 and 131
     - 63 and 125
   * - Clock-pin slew over 150 ps, typical corner
     - 21 pins
     - 38 pins
   * - Antenna nets
     - 14
     - 14
   * - Own clock script, ``clk_core``
     - 2.544 ns, skew 1.004 ns
     - 2.445 ns, skew 0.793 ns
   * - Flow's final report at 7.8125 ns
     - WNS -0.44 ns, 118 hold misses
     - WNS -0.31 ns, 41 hold misses

The bank clocks are fixed: ``A_CLK`` is no longer among the slew misses, the
hold at the banks' address pins fell from 1.0 ns to under 0.16 ns, and the
SRAM clock pins now arrive from 1.834 ns. The own skew figure still fails,
now on the AXI address-hold counters, which are clocked at 1.652 ns. Setup
is 0.25 ns worse, on the DMA head's address into bank 1.
