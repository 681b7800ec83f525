Runs of creede_tcm
==================

One row for each flow run that decided something. Slack is at the slow corner
in the functional mode against 7.52 ns, the ECO period, unless a column says
otherwise; hold is over both corners. Rows from "frozen RTL" on are from the
RTL with the synchronized core reset; the rows before them are from the
earlier RTL. Cell area excludes macros (16 macros add
791,816 um2). The record behind each row is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GRT overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - DMA 16, first RTL
     - place
     - -0.458
     - -0.46
     - not run
     - not run
     - not run
     - 31,713
     - 526,775
     - place-trial
   * - DMA 16, stall rework
     - place
     - +0.190
     - 0
     - not run
     - not run
     - not run
     - 31,655
     - 527,838
     - place-trial
   * - DMA 11
     - place
     - +0.206
     - 0
     - not run
     - not run
     - not run
     - 29,440
     - 471,461
     - place-trial
   * - DMA 12
     - place
     - +0.145
     - 0
     - not run
     - not run
     - not run
     - 29,725
     - 483,363
     - place-trial
   * - DMA 13
     - place
     - -0.358
     - -0.36
     - not run
     - not run
     - not run
     - 30,702
     - 496,668
     - place-trial
   * - DMA 16, stall rework
     - cts
     - +0.078
     - 0
     - +0.048
     - not run
     - not run
     - 34,568
     - 625,718
     - place-trial
   * - DMA 16, stall rework
     - grt
     - not reached
     - 
     - 
     - about 24,900
     - 
     - 
     - 
     - place-trial
   * - DMA 12, density 0.45
     - place
     - +0.130
     - 0
     - not run
     - not run
     - not run
     - 
     - 
     - grt-column-overflow
   * - DMA 12, density 0.45
     - cts
     - -0.010 (+0.283 at 7.8125)
     - 
     - +0.073
     - not run
     - not run
     - 32,511
     - 
     - grt-base-dma12
   * - DMA 12, density 0.45
     - grt, no repair
     - -1.029 at 7.8125
     - -8.99 at 7.8125
     - -0.344
     - 0
     - not run
     - 32,511
     - 
     - grt-base-dma12
   * - DMA 12, density 0.45
     - route, pass 0 only
     - not reported
     - 
     - 
     - 0
     - 45,013
     - 32,511
     - 
     - grt-base-dma12
   * - frozen RTL, corridor
     - grt, first route
     - -6.313 at 7.8125, before repair
     - 
     - -1.510
     - 28,398
     - not run
     - 
     - 
     - grt-corridor
   * - frozen RTL
     - place
     - +0.071 (+0.289 at 7.8125)
     - 0
     - not run
     - not run
     - not run
     - 29,588
     - 482,117
     - route-base
   * - frozen RTL
     - cts
     - -0.091 (+0.201 at 7.8125)
     - -0.09
     - +0.057
     - not run
     - not run
     - 32,284
     - 575,852
     - route-base
   * - frozen RTL
     - grt, setup repair
     - -0.372 at 7.8125
     - 
     - -0.800 (no hold repair)
     - 410
     - not run
     - 
     - 
     - route-base
   * - frozen RTL
     - route, passes 0 and 1
     - -2.52 at 7.8125 (sign-off)
     - 
     - -0.334 (sign-off)
     - 410
     - 40,641 (router)
     - 
     - 
     - route-base
   * - frozen RTL, two strips
     - place
     - +0.275 (+0.436 at 7.8125)
     - 0
     - not run
     - not run
     - not run
     - 29,629
     - 482,875
     - floorplan-strips
   * - frozen RTL, three strips
     - place
     - +0.064 (+0.255 at 7.8125)
     - 0
     - not run
     - not run
     - not run
     - 29,629
     - 
     - floorplan-strips
   * - frozen RTL, two strips
     - grt before the tree
     - -0.520 at 7.8125, no repair
     - 
     - not run
     - 0
     - not run
     - 
     - 
     - floorplan-strips
   * - frozen RTL, three strips
     - grt before the tree
     - -1.302 at 7.8125, no repair
     - 
     - not run
     - 0
     - not run
     - 
     - 
     - floorplan-strips
   * - frozen RTL, two strips
     - cts
     - +0.284 at 7.8125
     - 0
     - +0.080
     - not run
     - not run
     - 
     - 
     - route-strips
   * - frozen RTL, two strips
     - grt, setup repair
     - +0.052 at 7.8125
     - 0
     - -0.676 (no hold repair)
     - 0
     - not run
     - 
     - 
     - route-strips
   * - frozen RTL, two strips
     - route, first pass
     - not reported
     - 
     - 
     - 0
     - 46,413 (router), stopped in the second pass
     - 
     - 
     - route-strips
   * - frozen RTL, two strips, padding
     - place
     - +0.003
     - 0
     - not run
     - not run
     - not run
     - 30,202
     - 488,326
     - route-strips
   * - frozen RTL, two strips, padding
     - cts
     - -0.138 (-0.019 at 7.8125)
     - -0.25
     - +0.048
     - not run
     - not run
     - 32,797
     - 582,188
     - route-strips
   * - frozen RTL, two strips, padding
     - grt, setup repair
     - -0.054 at 7.8125
     - -0.05
     - -0.425 (no hold repair)
     - 140
     - not run
     - 
     - 
     - route-strips
   * - frozen RTL, two strips, padding
     - route, first pass
     - not reported
     - 
     - 
     - 140
     - 19,933 (router)
     - 
     - 
     - route-strips
   * - frozen RTL, two strips, padding
     - route, eight passes and one antenna round
     - not reported
     - 
     - 
     - 140
     - 0 (router), 14 antenna nets
     - 
     - 
     - route-strips
   * - frozen RTL, two strips, repair stage (ninth run)
     - finish, whole sign-off
     - +0.029 (at 7.8125)
     - 0
     - +0.031
     - 
     - 36,222 minimum-area and 4 Metal2 spacing (patches dropped by extraction)
     - 
     - 583,437
     - route-eco
   * - frozen RTL, two strips, repair stage (twelfth run)
     - finish, sign-off checks drc, routing, slack, electrical, clocks
     - -0.095 (at 7.8125)
     - -0.10
     - +0.034
     - 
     - 0
     - 
     - 
     - route-eco
   * - frozen RTL, two strips, timing stage (second run)
     - finish, whole sign-off
     - +0.132 (at 7.8125)
     - 0
     - +0.070
     - 
     - 0
     - 34,435
     - 585,227
     - route-timing
   * - frozen RTL, two strips, timing stage (fourth run)
     - finish, sign-off stopped after its timing checks
     - +0.154 (at 7.8125)
     - 0
     - +0.075
     - 
     - not finished
     - 
     - 
     - route-timing
   * - ECO trial at 7.52 on the fourth run's base, 0.3 ns margin
     - round 1, first pass (own extraction)
     - +0.077
     - 0
     - +0.055
     - 
     - not run
     - 
     - 
     - eco-rounds
   * - frozen RTL, two strips, timing stage (fifth run)
     - timing stage (own extraction)
     - +0.159 (at 7.8125)
     - 0
     - +0.076
     - 
     - not run
     - 
     - 
     - route-timing
   * - frozen RTL, two strips, timing stage (fifth run)
     - finish, whole sign-off (every check passes; stale pending row)
     - +0.157 (at 7.8125)
     - 0
     - +0.080
     - 
     - 0
     - 
     - 
     - route-timing
   * - ECO round 1 at 7.52 on the fifth run's base
     - stopped in repair (RSZ-0074)
     - -0.136 before repair
     - -0.23
     - +0.080
     - 
     - not run
     - 
     - 
     - eco-rounds
   * - frozen RTL, two strips, timing stage (fifth run)
     - whole sign-off with signoff/pending empty: SIGNOFF PASS
     - +0.157 (at 7.8125)
     - 0
     - +0.080
     - 
     - 0
     - 
     - 585,560
     - route-timing
   * - ECO rounds 1 and 2 at 7.52 on the fifth run's base
     - round 1 (three passes), round 2 clean (own extraction)
     - +0.036
     - 0
     - +0.081
     - 
     - not run
     - 
     - 
     - eco-rounds
   * - ECO rounds 1 and 2 at 7.52 on the fifth run's base
     - whole ECO sign-off: SIGNOFF PASS
     - +0.036 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 
     - 586,950
     - eco-rounds
   * - Release run from an empty build/, commits 8c1d810 to e46071b
     - base: whole sign-off, SIGNOFF PASS
     - +0.157 (at 7.8125)
     - 0
     - +0.080
     - 
     - 0
     - 34,452
     - 585,560
     - release-run
   * - Release run from an empty build/, commits 8c1d810 to e46071b
     - ECO rounds 1 and 2, whole ECO sign-off: SIGNOFF PASS
     - +0.036 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 34,522
     - 586,950
     - release-run
   * - Base built from an empty build/ at commit 0cc7f5c, signed off at 29f68c7
     - base: whole sign-off, SIGNOFF PASS, own scripts, views at 7.8125
     - +0.157 (at 7.8125)
     - 0
     - +0.080
     - 
     - 0
     - 34,452
     - 585,560
     - eco-rounds
   * - ECO 1.1 (run 5, commit cb624da) on that base
     - ECO round 1, one pass; whole ECO sign-off: 30 passed, record failed for want of a row
     - +0.220 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 34,455
     - 586,695
     - eco-rounds
   * - Release 1.1 build from an empty build/, commits b068124 to 778e0f5
     - base: whole sign-off, SIGNOFF PASS (30), own scripts, views at 7.8125
     - +0.157 (at 7.8125)
     - 0
     - +0.080
     - 
     - 0
     - 34,452
     - 585,556
     - release-1.1
   * - Release 1.1 build, ECO round 1 on that base
     - whole ECO sign-off with --record, then in ``make signoff``: SIGNOFF PASS (31); own scripts, views at 7.52
     - +0.220 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 34,455
     - 586,695
     - release-1.1
   * - ECO runs 6 to 10 (the other nets special in a scratch session) on the release 1.1 base
     - ECO round 1; void: the router read the design before the nets were made special, and run 10's GDS failed sign-off's routing (185 Metal2 shorts) and LVS (73 shorts)
     - +0.221 (at 7.52)
     - 0
     - +0.080
     - 
     - 0 by the router; 244 by sign-off
     - 34,455
     - 
     - eco-rounds
   * - ECO held routes read from DEF, on run 9's input (531 nets)
     - scratch detailed route only; every other wire held: 174 violations from the 17th iteration, stopped at 25 minutes; clock and far wires held: 372, stopped
     - 
     - 
     - 
     - 
     - 174; 372
     - 
     - 
     - eco-rounds
   * - ECO run 11 (run 5's round script) on the release 1.1 base, commit 30ea9e8
     - ECO round 1, one pass; ``eco_wire_diff``: 3 clock nets and 140 outside nets changed, as run 5
     - +0.220 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 34,455
     - 
     - eco-rounds
   * - dma4 with ``dma_first`` from bit 2, on run 10's database and on run 11's
     - the change in metal; setup lost 0.040 ns (other wires free) and 0.090 ns (every other wire held)
     - +0.181; +0.130 (at 7.52)
     - 0
     - +0.080; +0.081
     - 
     - 0
     - 34,455
     - 
     - dma4
   * - dma4 as built (the carry gate's input moved), on run 11's database, commit 30ea9e8's files
     - the change in metal, 2 nets rerouted with every other wire held; sign-off --only equiv, rtl, frozen, slack, routing, lvs, antenna, placement: all passed
     - +0.220 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 34,455
     - 
     - dma4
   * - mended ring crossings, RTL of d5be59d, flow as committed at 6b260c5
     - global route, after repair
     - -0.011 (at 7.8125)
     - 
     - -0.354
     - 150 (Metal5 139)
     - 
     - 32,369
     - 
     - release-1.3
   * - the same
     - route_clean (the timing stage's 4 Metal5 shorts routed again, every other wire kept)
     - +0.111 (at 7.8125)
     - 0
     - +0.080
     - 
     - 0
     - 
     - 
     - release-1.3
   * - ECO round on that base, repeater chains on SRAM outputs removed
     - ECO round 1
     - +0.014 (at 7.52)
     - 0
     - +0.076
     - 
     - 0
     - 
     - 
     - eco-rounds, release-1.3
   * - dma4 on that ECO
     - the change in metal, 2 nets routed with every other wire held
     - +0.014 (at 7.52)
     - 0
     - +0.076
     - 
     - 0
     - 
     - 
     - release-1.3
   * - the same base, ECO round of 6f74e36 (constraints read after the wires, hold repair held to the setup target)
     - ECO round 1
     - +0.198 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 
     - 
     - eco-rounds, release-1.3
   * - dma4 on that ECO
     - the change in metal, 2 nets routed with every other wire held
     - +0.198 (at 7.52)
     - 0
     - +0.081
     - 
     - 0
     - 
     - 
     - release-1.3
   * - RTL of 3fcf7ae (enable word taken when two samples agree), read registers fixed at their SRAM outputs (e114a76)
     - repair stage (route_eco), at 7.8125
     - -1.045 (at 7.8125)
     - 
     - +0.080
     - 693
     - 
     - 
     - 
     - release-1.4
   * - the same RTL, flow of release 1.3 with the timing stage's buffers beside weak gates (abb8ba5)
     - route_clean
     - +0.223 (at 7.8125)
     - 0
     - +0.064
     - 82 (Metal5 74)
     - 0
     - 
     - 
     - release-1.4
   * - ECO round on that base
     - ECO round 1
     - +0.057 (at 7.52)
     - 0
     - +0.071
     - 
     - 0
     - 
     - 
     - release-1.4
   * - the same RTL, frozen outline, stitcher of bf7520f, routed wires kept (flow of aa68895)
     - route_clean; whole sign-off: SIGNOFF FAIL (28 passed; clocks: port skew 0.577), setup +0.195 at 7.8125; own scripts failed insertion 3.390, skew 0.869, idle power 16.7%
     - +0.206 (at 7.8125, stage's extraction)
     - 0
     - +0.080
     - 46 (Metal5 40)
     - 
     - 
     - 
     - release-1.4
   * - ECO round on that base
     - ECO round 1, not clean
     - -0.092 (at 7.52, round's extraction)
     - -0.117
     - +0.075
     - 
     - 
     - 
     - 
     - release-1.4
   * - the same RTL and placement, tree without latency balancing (flow of daa61a8, taken back in 4e07007)
     - route_clean; clock_tree_report: clk_core insertion 3.161, skew 1.823, clk_ring skew 0.701
     - +0.226 (at 7.8125, stage's extraction)
     - 
     - 
     - 39 (Metal5 34)
     - 
     - 
     - 
     - release-1.4
   * - ECO round on that base
     - ECO round 1, not clean
     - +0.116 (at 7.52, round's extraction)
     - 0.000
     - +0.080
     - 
     - 
     - 
     - 
     - release-1.4
   * - the same RTL and placement, tree without padding, balance step of 7e9d065 judged within one pass (stopped in its timing stage)
     - repair stage (route_eco); clock_tree_report: clk_core 2.126 to 3.135, skew 1.009
     - +0.069 (at 7.8125, stage's extraction)
     - 
     - +0.015
     - 39 (Metal5 34)
     - 
     - 
     - 
     - release-1.4
   * - fifth layout: the same RTL and placement, balance passes routed one by one (flow of 6f3bd8f)
     - route_clean; whole sign-off: SIGNOFF PASS (29 passed), setup +0.200 and hold +0.056 at 7.8125; own scripts: clk_core insertion 2.727, skew 0.549, idle power 10.9%
     - +0.186 (at 7.8125, stage's extraction)
     - 0
     - +0.080
     - 39 (Metal5 34)
     - 0
     - 34,353
     - 583,230
     - release-1.4
   * - ECO round on that base
     - ECO round 1, clean
     - +0.246 (at 7.52, round's extraction)
     - 0
     - +0.076
     - 
     - 
     - 
     - 
     - release-1.4
   * - release 1.5: the fifth layout's placement and tree, antenna diodes at the SRAM pins from the global route stage on (flow of 1085d22)
     - route_clean; whole sign-off: SIGNOFF FAIL (clocks, electrical), setup +0.221 and hold +0.041 at 7.8125; own scripts: clk_core insertion 3.095 and skew 0.830 (both over), idle power 14.9%; antenna-strict 0 gates
     - +0.229 (at 7.8125, stage's extraction)
     - 0
     - +0.049
     - 39 (Metal5 34)
     - 0
     - 38,347
     - 612,440
     - release-1.5
   * - ECO round on that base (round of e82dda5)
     - ECO round 1 with the detour reroute, not clean
     - -0.185 (at 7.52, round's extraction)
     - -0.270
     - +0.074
     - 
     - 
     - 
     - 
     - release-1.5
   * - release 1.6: release 1.5's route stage, clock detours routed again, balance guard of two steps (flow of bc1a029)
     - finish; whole sign-off: SIGNOFF PASS (29 passed), setup +0.160 and hold +0.076 at 7.8125; own scripts: clk_core insertion 2.790 and skew 0.500, idle power 11.2%; antenna-strict 2 gates at 200.4 (one hold buffer's input); IR share 6.73 mV against 6.0
     - +0.179 (at 7.8125, clean stage's extraction)
     - 0
     - +0.080
     - 39 (Metal5 34)
     - 0
     - 37,810
     - 604,476
     - release-1.6
   * - ECO round on that base (round of bc1a029), and dma4 on it
     - ECO round 1, clean; whole sign-off of the ECO and of dma4: SIGNOFF PASS (30 passed each), setup +0.220 and hold +0.080 at 7.52
     - +0.220 (at 7.52, round's extraction)
     - 0
     - +0.080
     - 
     - 
     - 37,846
     - 606,135
     - release-1.6
   * - release 1.7, first try: VDD stripe over the west column's short straps in the floorplan (b3035a8)
     - repair stage, stopped in its second balance pass: the first pass took the latest clk_core pin from 2.626 to 3.052 ns
     - 
     - 
     - 
     - 41 (Metal5 35)
     - 
     - 
     - 
     - release-1.7
   * - release 1.7: release 1.6's flow to the timing stage (repeated to the figure), the stripe drawn by the clean stage (ed371a5)
     - finish; own scripts: clk_core insertion 2.795 and skew 0.511, no detoured clock net, every SRAM pin with a diode, 16 of 16 banks with a stack on each short VDD! strap; stricter antenna deck: 2 gates at 200.4 (hold18585's input); no sign-off run
     - +0.191 (at 7.8125, clean stage's extraction)
     - 0
     - +0.058
     - 39 (Metal5 34)
     - 0
     - 
     - 
     - release-1.7
   * - ECO round on that first base (round of ed371a5)
     - ECO round 1, clean; net16141 (bank 8's read data) stayed at 1,256 um for a half-perimeter of 378 um; dma4 and sign-off not run
     - +0.082 (at 7.52, round's extraction)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1.7
   * - release 1.7, second base: the antenna margin after the clean stage's last route (9e09ce8)
     - clean stage and finish; whole sign-off of the base: SIGNOFF PASS (29 passed); stricter antenna deck 0 gates; IR 3.75 mV on VDD
     - +0.161 (at 7.8125)
     - 0
     - +0.060
     - 39 (Metal5 34)
     - 0
     - 37,813
     - 604,502
     - release-1.7
   * - ECO round on the second base (round of 9e09ce8), and dma4 on it
     - ECO round 1, not clean: bank 8's read nets net16158, net16152 and net16167 went round banks 10 and 11 after their routes again; sign-off of the ECO and of dma4 failed slack at -0.038 and was stopped
     - -0.038 (at 7.52, round's extraction)
     - 
     - 
     - 
     - 
     - 
     - 
     - release-1.7
