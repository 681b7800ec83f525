Timing ECO to 133 MHz: rounds
=============================

The ECO takes the base revision's routed database to ``clk_core`` at
7.52 ns with no RTL change (specification, Late change): ``make eco`` copies
the base's final database and runs the rounds of eco/ on the copy
(eco/rounds.py), each in a session of its own. A round holds the clock nets
and the tree's cells (``dont_touch``) and the registers' sizes, and works in
passes (flow/eco_pass.tcl): the slew and capacitance misses mended net by
net, with a 3% margin at the SRAM outputs; setup, sizing within the
footprint before buffering, no buffer removed; hold; then legalization of
the changed cells only, routing of their nets, extraction in a session of
its own at sign-off's RC scaling (1.12 and 0.88), and antennas. A round
stops when its own extraction is clean or after ``ECO_ROUND_PASSES``
passes. Cells changed count against the base's cells (fillers left out)
with the 4% limit of the specification; antenna diodes count as added.

Figures are each round's own, at the slow corner in ``func`` at 7.52 ns.

Earlier database: two rounds, one pass each
-------------------------------------------

On a base database of an earlier flow (before the repair stage's per-net
mends), two rounds of one repair each reached -0.737 ns at 7.52 ns with
814 cells changed (2.4%). That base is gone; the figures are the ones the
README of that time quotes, and the log is not kept.

Trial on a base that sign-off did not pass
------------------------------------------

Round 1 of commit 2b8875e's round script, with the setup margin at 0.1 ns,
on the base database of the timing stage's second run (runs/route-timing.rst),
which sign-off then failed on one SRAM output's capacitance (64.76 fF
against 64 fF). It ran beside other runs and was stopped in its finish
steps, once the base had to be made again.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Base cells changed
   * - base database
     - -0.164 ns (3 endpoints)
     - -0.196 ns
     - +0.079 ns
     -
   * - pass 1 (13 resized, 6 pin swaps, 1 hold buffer; every net routed
       again), antennas (50 diodes)
     - -0.053 ns
     - -0.053 ns
     - +0.077 ns
     - 14, then 64 with the diodes
   * - pass 2 (6 SRAM outputs and 1 SRAM input buffered, 5 resized,
       7 pin swaps, 3 hold buffers), antennas (5 diodes)
     - -0.099 ns
     - -0.180 ns
     - +0.078 ns
     - 79
   * - pass 3
     - -0.061 ns
     - -0.091 ns
     - +0.080 ns
     - 88
   * - pass 4, fill
     - -0.082 ns
     - -0.082 ns
     - +0.080 ns
     - 91 (0.26%)

Each pass's repair ended at its 0.1 ns margin on its own estimates
(``repair_timing`` reported +0.100 ns), and each routed result came back
0.15 to 0.2 ns worse at the same few endpoints (lane 9's return data and the
``stall`` output): the changed nets are timed on placement estimates until
they are routed. The round script's margin is 0.3 ns from this trial on
(``ECO_ROUND_MARGIN``), the flow's own setup margin.

Trial at the 0.3 ns margin
--------------------------

Round 1 of commit 54f5c7f's round script on the timing stage's fourth base
database (runs/route-timing.rst), which sign-off then failed on one SRAM
input's slew at the fast corner. It ran beside the timing stage's fifth run
and was stopped in its second pass, once the base had to be made again.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Base cells changed
   * - base database
     - -0.139 ns
     - -0.314 ns
     - +0.082 ns
     -
   * - pass 1 (105 and 1 resized, 32 pin swaps; every net routed again)
     - +0.077 ns
     - 0
     - +0.055 ns
     - 96 (0.28%)
   * - antennas (52 and 1 diodes)
     - +0.084 ns
     - 0
     - +0.061 ns
     - 
   * - pass 2 (7 SRAM outputs over the limit or the margin on rerouted
       nets buffered, 10 resized, 15 pin swaps, 46 hold buffers to the
       0.08 ns margin): stopped in its detailed route
     - not reached
     -
     -
     -

At the 0.3 ns margin, sizing alone met 7.52 ns on the routed wires in one
pass, with 0.28% of the cells changed.

Round 1 on the fifth run's base: stopped in repair
--------------------------------------------------

``make eco`` at commit 0ac04bb on the GDS of the timing stage's fifth run
(runs/route-timing.rst), beside that base's sign-off run. The round's first
extraction read setup -0.136 ns (TNS -0.231 ns, 2 endpoints) and hold
+0.080 ns at 7.52 ns. Sizing to the 0.3 ns margin resized 92 cells and
swapped pins on 29 (+0.205 ns on its estimates, 6 endpoints still under the
margin); the buffering repair that follows then stopped the session::

  [WARNING RSZ-0075] makeBufferedNet failed for driver input201/X
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39731_/Y' and
          net '_16045_' at grid (205200, 1018800): found route to 1 pins, expected 2

This is the first round since the passes start the incremental router ahead
of their edits (commit 54f5c7f's timing stage and the fourth run's trial
started it after them, and the trial needed no buffering). Inside the
incremental router, buffering builds its trees from the global routes, and
that net's guides reach only one of its pins. Not yet tried: rounds that
size only (the trial met 7.52 ns by sizing alone), or that give such nets
their guides again before buffering. No ECO database was written; no
round has been judged by sign-off.


Rounds 1 and 2 on the fifth run's base: buffering only under 0.15 ns
--------------------------------------------------------------------

The round script now buffers only where sizing leaves the worst setup slack
under the timing stage's margin (``ECO_TIMING_MARGIN``, 0.15 ns), which
the timing stage's fifth run showed to hold at sign-off (own +0.159 ns,
sign-off +0.157 ns). ``make eco`` with this script (8 threads, beside the
base's sign-off run), on the same base database as the stopped round
above, 19:01 to 20:10 for both rounds and their finish steps.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Base cells changed
   * - base database
     - -0.136 ns (2 endpoints)
     - -0.231 ns
     - +0.080 ns
     -
   * - pass 1 (92 resized and 29 pin swaps to +0.205 ns on its estimates,
       no buffering; every net routed again, clean after the router's
       23rd pass)
     - +0.084 ns
     - 0
     - +0.067 ns
     - 85 (0.25%)
   * - antennas (36 diodes)
     - -0.164 ns (lane 7's ``return_data[0]``)
     - -0.164 ns
     - +0.067 ns
     -
   * - pass 2 (4 SRAM outputs over the 3% margin buffered, 19 resized,
       21 pin swaps to +0.164 ns, no buffering; 29 hold buffers on
       write-buffer scan inputs to the 0.08 ns margin), antennas (1 diode)
     - -0.021 ns
     - -0.021 ns
     - +0.080 ns
     - 172
   * - pass 3 (3 resized, 14 pin swaps to +0.163 ns)
     - +0.036 ns
     - 0
     - +0.081 ns
     - 176
   * - round 1, fill; round 2 (clean on its first extraction, nothing
       changed)
     - +0.036 ns
     - 0
     - +0.081 ns
     - 176 of 34,468 (0.51%): 106 resized, 70 added (37 diodes, 29 hold
       buffers, 4 SRAM output buffers)

Round 1 ended clean by its own extraction after three passes; round 2
found nothing to repair and wrote the same routing. Two effects cost margin
on the way: a diode with its jumper on a critical net (pass 1's antennas,
-0.25 ns at one endpoint), and the gap between a pass's estimates for the
nets it changed and the same nets routed (0.12 to 0.18 ns). The 0.036 ns
left is thinner than the base's 0.157 ns; the ECO's sign-off run below
read 0.036 ns too.

Sign-off of the ECO revision
----------------------------

The first whole run of ``signoff run signoff/creede_tcm_eco.toml`` on the
rounds' GDS was stopped after 25 minutes, once its power check had failed
and its IR check could not run::

  FAIL  power        3 of 4 items passed, 1469 s
          fail period/clk_core: the workload test=workload runs clk_core at 7.812 ns, and the
          mode func signs it off at 7.52 ns; pass the bench that period in power.workload
  ERROR ir           0 of 1 items passed, 1469 s

The ECO configuration now gives the workload ``+period_ns=7.52`` ahead of
the plusargs that sign-off adds (commit 7396cb6); ``--only power,ir`` on the
same GDS then passed both (68.2 mW over the busy window at 7.52 ns). The
whole run again (8 jobs, beside the release build's first stages and a CI
run, 75 minutes)::

  PASS  frozen       8 of 8 items passed, 542 s
  PASS  electrical   19 of 19 items passed, 1528 s
  PASS  slack        39 of 39 items passed, 1532 s
  PASS  lvs          10 of 10 items passed, 2083 s
  PASS  drc          3 of 3 items passed, 4483 s
          note: density was not checked
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS creede_tcm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures (runs/signoff.csv, rows ``creede_tcm-eco``): ``clk_core`` at
7.52 ns, setup +0.036 ns, hold +0.081 ns, 0.467% of the base's cells
changed by the frozen check's count (the goal allows 4%; 33 added, 106
resized and 22 moved, the moved ones being resized cells that legalization
shifted, as the check's own start and final listings show, and no diode
counted), 586,950 um2 of
cell area (base 585,560), 68.2 mW at full load (base 65.7 mW at
7.8125 ns). The macros, pins, outline, clock tree and the TopMetal1 grid are
held by the frozen check. Every signal net was routed again from its guides
in round 1's first detailed route, the clock nets too (the router misreads
the routed database, runs/route-eco.rst), so the clock wires are new wires
on the same guides.

The own scripts on the ECO's database (``CORE_PERIOD=7.52 make -k
own-checks CHECKS_VARIANT=eco``) all passed: ``clk_core`` insertion
2.667 ns and skew 0.471 ns, ``clk_ring`` 1.197 ns and 0.123 ns; idle power
12.4% of full load at 7.52 ns; 99.34% of flops gated (27 ungated); 8 of 8
chains shifted; 8 of 8 control outputs known after reset; 15 of 15
floorplan and scan lines. ``make views VIEWS_VARIANT=eco`` wrote the ECO
revision's views. The picture runs/eco.png is the ECO's GDS on Metal2 to
Metal5 (flow/gds_image.py).

Release 1.1: rounds that keep the frozen wires
----------------------------------------------

Until release 1.0 every round's first detailed route dropped the wires of
every signal net and routed them again from their guides, clock nets
included, because the router had stopped with DRT-1010 ("non-orthogonal
wire") when it read a routed database. We looked for the cause on this
machine's OpenROAD with the base of the release 1.1 build (commit 0cc7f5c's
flow):

- The detailed router reads the wires that it wrote itself. A
  ``detailed_route`` on the base's detailed-routed database
  (``5_2_route.odb``) with every wire kept ran without DRT-1010, ended with
  0 violations in 91 s at 4 threads, and changed no wire of its 33,360
  nets (``scripts/eco_wire_diff``). The router writes every segment, via and
  patch as a path of its own.
- Its reader misreads one other form: a path that turns into a point with
  an extension. Such a path is read as one diagonal segment. We made one by
  merging two segments of one net on that database
  (tests/cases/wire_paths/merge_turn.py), and the router stopped on it::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1116.96, 1679.16) end=(1118.79, 1679.32), layer Metal2 on net net12340

- ``eco/wire_paths.py`` writes every wire that is not in the router's own
  form again in that form, with the same shapes. On the copy above the
  router then routed cleanly and kept every wire. ``make
  wire-paths-selftest`` repeats the whole case. The base's routed
  databases of this build (``5_2_route.odb``, ``5_4_eco.odb``,
  ``6_final.odb``) held no path in another form, so on this base the step
  changes nothing. We could not reproduce the failures of the runs that
  led to the workaround, whose databases are gone.

A round now runs ``wire_paths.py`` on its start database and keeps every
wire. The router's first iterations then route only the nets without
wires, and its repair iterations rip up old wires only where new ones meet
them. Two more changes came with the margin that the specification now
derives (Base revision and ECO): the round aims at +0.32 ns by its own
extraction (``ECO_ROUND_TARGET``), and repair beyond sizing is by load
splitting. Antennas are repaired by diodes only, since on release 1.0's
base a diode with its jumper on a critical net cost 0.25 ns at its
endpoint.

Every run below is ``make eco`` on the base of this build (the same base
database as release 1.0's: its sign-off run gave every figure of
runs/signoff.csv again), 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Round script
     - Result
   * - 1 (commit 255f49f)
     - Round to +0.32 ns, six passes, rebuffering allowed below the target
     - Stopped in pass 1 on the rebuffering move, as in the earlier trial:
       ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       '_39731_/Y' and net '_16045_'``
   * - 2 (commit e6f74c3)
     - Load splitting and gate cloning in place of rebuffering; every
       clock net held FIXED while the router works (an own Tcl step that
       wrote the clock nets' wires as FIXED and back)
     - Pass 1: 236 cells touched, +0.217 ns on the repair's estimates and
       +0.220 ns routed. Pass 2 gained nothing (+0.220 ns after sizing) and
       stopped: a clock net, ``clknet_2_1__leaf_u_crossbar.g_lane[5].return_clk``,
       had lost its wires to a changed cell and the router, holding it
       FIXED from its first read, left it unrouted
   * - 3 (commit 3ad1749)
     - As 2, gate cloning left out, four passes
     - The same stop in pass 2
   * - 4 (commit 5787ddf)
     - As 3, one pass
     - +0.220 ns by the round's extraction, 189 of 34,468 base cells
       changed (186 resized, 3 diodes). ``eco_wire_diff``: 633 of 33,983
       nets with new wires, no clock net, 142 outside the changed cells'
       nets. ``eco_frozen_check`` passed (35,640 grid wires and vias,
       1,685 clock nets' wires, 6,018 cells on clock nets, 16 macros), and
       so did every other own script (``clk_core`` 2.677 ns and 0.477 ns).
       Sign-off's LVS then failed on two shorts between resized cells'
       outputs and held clock wires, and the run was stopped::

         fail shorts: 2 shorts: _19431_ [_22288_/Y (258.48, 1139.67)] with clknet_1_0__leaf_u_arbiter.dma_state_clk [...], _01611_ [_23437_/Y (205.44, 368.55)] with clknet_1_0_0_g_slot[2].u_request.request_clk [...]

   * - 5 (commit cb624da)
     - As 4, no wire held FIXED
     - The same round (+0.220 ns, 189 cells changed). ``eco_wire_diff``: 631
       of 33,983 nets with new wires, 3 of them clock nets (the two that
       were shorted in run 4 and ``clknet_4_1__leaf_u_dma_lane.head_clk``)
       and 140 outside the changed cells' nets. ``eco_frozen_check``: the
       grid, the cells on clock nets and the macros unchanged, the same 3
       clock nets' wires changed. Both misses are listed in signoff/pending.

Holding every routed net FIXED was tried first, on a trial start (the
base's ``5_4_eco.odb``, 4 threads): the router's repair stalled at 155
violations around the changed cells' pins and the trial was stopped. The
router's repair iterations are therefore what changes nets outside the
changed cells': they rip up old wires, clock wires among them unless held,
where the new wires of the changed nets conflict with them, and a held
wire that a resized cell's new pin shape meets is left shorted.

Sign-off of run 5
~~~~~~~~~~~~~~~~~

The whole ``signoff run signoff/creede_tcm_eco.toml`` on run 5's GDS (8
jobs, beside a CI run, 80 minutes) passed every check but one::

  PASS  frozen       8 of 8 items passed, 164 s
  PASS  lvs          10 of 10 items passed, 1584 s
  PASS  slack        39 of 39 items passed, 2774 s
  PASS  drc          3 of 3 items passed, 4479 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for creede_tcm-eco: run once with --record, and commit it
  SIGNOFF FAIL creede_tcm-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Release 1.0's ECO rows had been taken out of runs/signoff.csv before the
run, since its slack (+0.036 ns) lies outside the check's 2% of the period
from this one. Its figures: setup +0.220 ns at 7.52 ns (bank 10's SRAM
read to its read register), hold +0.081 ns, 68.2 mW, 586,695 um2 of cells,
34,455 placed cells, 0.676% changed by the frozen check (186 resized, 47
moved), 631 nets rerouted by its count, the same count that
``eco_wire_diff`` gives. A run of the checks that give the main figures
with ``--record``, started to write the ECO's rows, was cut off by a
machine stop before it ended and wrote none.

The own scripts on the database (``CORE_PERIOD=7.52 make -k own-checks
CHECKS_VARIANT=eco``) passed: ``clk_core`` 2.677 ns and 0.477 ns, ``clk_ring``
1.192 ns and 0.119 ns, idle power 12.4%, 99.34% gated, 8 of 8 chains, 8
of 8 outputs known, 15 of 15 floorplan and scan lines; the wire and frozen
comparisons failed on the 3 clock nets and 140 other nets and let the
misses through as listed in signoff/pending. ``make views
VIEWS_VARIANT=eco`` wrote the views with ``clk_core`` at 7.52 ns, and
``make views-period`` passed on them; on the base's views it passed at
7.8125 ns and failed when told 7.52 ns.

Release 1.2: holding the other wires
------------------------------------

Run 4 showed that a wire held FIXED does not keep the router off it: the
router met two held clock wires with the new wires of two changed nets at
the pins of ``_22288_`` and ``_23437_`` (neither cell was resized in that
round), and its own check did not report the shorts. A special net, by
contrast, is never routed, and the router treats its wires as obstacles.
This fourth attempt made each detailed route of the round in a scratch
session: every routed net but the ones to route became a special net, its
wire written again as special wires of the same shapes, and only the
routed nets' wires were copied back into the round's session. Before each
route, the resized and moved cells were compared with every held wire at
their legal places, to put back any cell whose pin would meet a held wire.

Every run is ``make eco`` on the release 1.1 build's base (8 threads), one
round of one pass, with the same repair as run 5 (186 cells resized, 50
pin swaps, then 3 antenna diodes).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Round script
     - Result
   * - 6
     - The scratch session made the other nets special, found the pins'
       access points (``pin_access``) and routed
     - 534 nets routed, 0 violations, setup +0.220 ns. ``eco_wire_diff``:
       no clock net changed, 3 nets outside the changed cells' nets, which
       the incremental global route had left without wires. No cell met a
       held wire.
   * - 7
     - Nets left without wires that no changed cell touches take their
       start wires again; a pin-swapped cell has only its swapped pins'
       nets routed
     - DRT-0206 ("pin not visited") on 19 SRAM output nets; stopped
   * - 8
     - As 7, every net of a swapped cell routed again
     - The same stop
   * - 9
     - Two faults of 7 and 8 fixed (net names with backslashes dropped
       from the list of nets to route, and held nets' guides); every held
       net's guides dropped
     - Stalled at 140 violations; stopped
   * - 10
     - Only the nets that take their start wires again lose their guides
     - 531 nets routed, 0 violations, setup +0.221 ns. ``eco_wire_diff``
       and ``eco_frozen_check`` passed: no clock net and no net outside
       the changed cells' nets changed.
   * - 11
     - Run 5's round script again (this release's)
     - See below

Run 10 was not what it seemed. Sign-off's routing and LVS checks on its
GDS (``signoff run ... --only lvs,routing,...``) failed::

  FAIL  routing      4 of 11 items passed, 236 s
          fail rules/Short/Metal2: 185 in .../routing/violations.txt: _00033_ and net14487 at 805.920 275.100 um, ...
  FAIL  lvs          9 of 10 items passed, 413 s
          fail shorts: 73 shorts: _17606_ [_20352_/Y (244.32, 1207.71)] with net16735 [...] and 68 more

In the scratch copy, the routed net ``net14487`` lay on the special wire
of the held net ``_00033_``. The router reads the design once a session,
at its first command, and that was ``pin_access``, before the nets were
made special: it never saw them as special, routed as in run 5 with every
wire free, and only the routed nets' wires were copied back, next to old
wires that it had moved aside. Runs 6 to 10 are void for that reason.

The scratch session was then made as the method that held on sky130
describes, with the copy read from DEF in a session of its own, on run 9's
input (531 nets to route):

* The router then read 33,454 special nets and routed against them. With
  every other wire held it came to 174 violations by its 17th iteration
  and stayed there until it was stopped at 25 minutes. Of the 249
  violations after its third iteration, 173 lay within 0.5 um of a resized
  cell: the held wires around the changed cells' pins leave no legal
  access.
* With the clock nets and every net farther than 2 um from a resized cell
  held, and the 2,675 nets nearer left to the router, it began with 11,609
  violations and stood at 372 when it was stopped at 25 minutes.
* Read from the database rather than DEF, the held nets stopped the router
  (DRT-0053, "updateGCWorker cannot find frNet"), and with their pins
  disconnected it crashed reading the design (signal 11).

No run held the clock wires and routed cleanly in the time this release
had, so the round goes back to run 5's routing (run 11) and the two misses
stay listed in signoff/pending, now after this fourth attempt. What
remains to try is to put back the resized cells whose pins the held wires
block, found from the violations of a held route of a few iterations, and
route again; the timing cost of that is not known. The held route does
serve revision dma4 (runs/dma4.rst), where no cell changes and two nets
are routed.

Release 1.3: the layout of the mended ring crossings
---------------------------------------------------

The mended RTL was laid out again from synthesis (runs/release-1.3.rst),
and the round was run on the new base's routed database with the same
script. Its first run ended with a miss::

  eco: round1: clean by its own extraction: no, worst setup slack -0.2133209225198644 ns against the target 0.32 ns

The worst path was bank 10's SRAM read into bit 3 of its read register,
which the placer had put in the other logic strip. The base's repair had
laid seven wire repeaters on ``A_DOUT[3]`` by way of both strips (the first
at x = 356 um, the fifth at x = 1,096 um, the register at x = 775 um), 1.05
ns of the path, and sizing and load splitting gained nothing on a path
that has no gate of its own between the SRAM and the register. The round
now removes a chain of three wire repeaters or more on an SRAM output when
its end is under the round's target, and routes the net directly, before
its passes. The removal runs outside the incremental global router, which
stopped on the merged nets' old routes (GRT-0703) in a first try.

.. list-table::
   :header-rows: 1

   * - Run (base database)
     - Chains removed
     - Worst setup after removal
     - Worst setup at the end
     - Hold at the end
     - Cells changed
   * - base of route_clean's first form (every net routed again), no removal
     - none
     -
     - -0.213 ns
     - +0.051 ns
     - 228
   * - the same base, chains ending under 0 ns
     - 2 (11 repeaters)
     - -0.078 ns
     - -0.021 ns (bank 10, ``A_DOUT[8]``)
     - +0.054 ns
     - 242
   * - the same base, chains of three or more ending under 0.32 ns
     - 6 (26 repeaters)
     - -0.079 ns
     - +0.022 ns
     - +0.038 ns
     - 244
   * - final base (route_clean keeping every other wire), round of 20edaa6
     - 6 (26 repeaters)
     - -0.014 ns
     - +0.014 ns
     - +0.076 ns
     - 161 (51 added, 81 resized, 3 moved, 26 removed)
   * - the same base, round of 6f74e36, as committed
     - 6 (26 repeaters)
     - -0.014 ns
     - +0.198 ns
     - +0.081 ns
     - 129 (15 added, 88 resized, 26 removed)

The round of 20edaa6 ended at +0.014 ns by its own extraction, but
sign-off failed its database on one input path at -0.051 ns:
``slot_addr[43]`` into slot 3's ``held_wdata[3]``, through two delay cells
(``hold18596``, ``hold18597``, 1.28 ns) that the round's hold repair had
added. The port budgets of the constraints take as reference the register
whose clock arrival is nearest the mean (``at_mean_arrival``), and it is
chosen when the file is read. The round read the file on the routed
database before its extracted wires were in, and so named
``u_axi.u_read_buffer.g_entry[4].data[0]``, whose clock reaches it at
2.568 ns at the slow corner on sign-off's parasitics, where sign-off names
``g_entry[2].tag[0]`` at 2.633 ns. Every input path therefore read 65 ps
better in the round. Timed on that database, the path read:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Slack
   * - set up as the round (flow extraction, slow and fast corners, the
       constraints read before the wires)
     - ``g_entry[4].data[0]``
     - +0.0138 ns
   * - sign-off's slow-corner SPEF, functional SDC, one corner
     - ``g_entry[2].tag[0]``
     - -0.0510 ns
   * - sign-off's SPEF at both corners, functional or flow SDC
     - ``g_entry[1].data[53]``
     - -0.0518 ns
   * - the flow's extraction at the slow corner, flow SDC, one corner
     - not printed
     - -0.0510 ns

The round of 6f74e36 reads the constraints once its extracted wires are
in (it names ``g_entry[1].data[53]``, as the third row), and its hold
repair keeps the round's setup target on the paths that it delays
(``-setup_margin`` of ``ECO_ROUND_TARGET``). Its pass added 12 cells
(6 hold buffers, and 6 buffers on SRAM outputs over the capacitance
limit) where the earlier one added 46 (40 hold buffers). The earlier
reference also made every input path read 65 ps early for hold; the
earlier pass found 48 endpoints under the hold margin, this one 6. The
round ended at +0.198 ns. dma4's change reads the constraints the same
way. The base flow's SDC, as its stages write it, names
``u_axi.u_aw_hold.count[0]``, whose clock comes 6 ps after sign-off's
reference on the base's sign-off parasitics (2.639 against 2.633 ns), so
the base's stages read the input paths 6 ps pessimistic; they were not
changed.

The round still ends under the specification's 0.32 ns (listed miss). It
rewires 13 clock nets and 143 nets outside the changed cells' nets, which
signoff/eco_rewired_nets names exactly and the two comparisons excuse and
no more.
