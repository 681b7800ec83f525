Repair on the routed database
=============================

The routed database of the committed flow (macro clock gates at their
banks) failed sign-off on setup (-0.980 ns), hold (-0.157 ns), 63 slew and
125 capacitance limits, with 14 antenna nets. The paths showed the cause:
on the detailed routes, drivers that global-route repair had sized for its
estimates carried several times the load (``_21757_``, an ``inv_1``, at
352 fF and 2.47 ns; ``_22957_``, a ``nand2_1``, at 179 fF and 1.37 ns). The
flow now has a stage after detailed routing, ``route_eco``
(flow/route_eco.tcl), which extracts the routed wires, repairs on them and
routes only what it changed. All figures here are the stage's own at the
slow corner in ``func`` at 7.8125 ns, on wires extracted with the kit's
rules and scaled by 1.11 (slow) and 0.89 (fast), as sign-off does.

The router cannot read its own routes back
------------------------------------------

A detailed route in a new session on the routed database stops with
DRT-1010 ("Unsupported non-orthogonal wire") on wires that are orthogonal
in the database. The decoded wires of the named nets all have a path that
starts with a wire extension, at a pin stub on an SRAM's edge (x = 747.19,
1118.79 um) or the die's edge (x = 0.5 um); the router's reader joins that
point to the next path. Each worker that meets one stops the run, so every
attempt named another 70 to 80 nets (79, 75, 72, 70 in four attempts on the
earlier database). Dropping the wires of all 2,257 nets with an extension
left 704,635 violations after the router's first pass and 691,816 after its
second, and that run was stopped. The stage now routes every signal net
again from its guides in its first route (11 minutes, clean after 17
passes); later routes in the same session keep the router's own copy of the
design and route only the nets that changed.

First run: one repair pass
--------------------------

Flow of this change on the base revision, with a clock pass (a buffer at the
``clk_core`` port, buffers on the far registers of long leaf nets), a
balance pass (delay ahead of early register groups' gates) and one repair
pass (``repair_design`` with 10% slew and capacitance margins,
``repair_timing`` for setup to 0.3 ns and hold to 0.08 ns).

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slew / cap / fanout misses
     - Cells changed
   * - routed database
     - -1.496 ns
     - -27.0 ns
     - -0.387 ns
     - 99 / 113 / 34
     - 
   * - clock pass (full route again)
     - -2.837 ns
     - -347.3 ns
     - -0.208 ns
     - 379 / 289 / 33
     - 22
   * - balance pass
     - -2.754 ns
     - -302.6 ns
     - -0.003 ns
     - 379 / 290 / 33
     - 143
   * - repair pass
     - -2.018 ns
     - -78.3 ns
     - +0.070 ns
     - 96 / 170 / 3
     - 740

The route from the guides seemed to come out with about four times the slew
misses of the first route (99 to 379) at the same wire length (4.227 m
against 4.228 m); the fourth run below shows that this was the extraction's
scaling, not the route. One repair pass does not converge, because repair times the nets
that it changes on estimates: its buffers' routes come out longer, and an
SRAM data pin (bank 5 ``A_DIN[9]``) was left with 3.15 ns of slew. The
antenna round after it took the antenna nets from 86 to 4. The run was
stopped there.

Second run: repair repeated
---------------------------

The repair pass repeats on each new extraction, up to four times, until
setup, hold, slew, capacitance and fanout all pass. The clock and balance
passes came out as in the first run.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slew / cap / fanout misses
     - Cells changed
   * - first repair pass
     - -2.018 ns
     - -78.3 ns
     - +0.070 ns
     - 96 / 170 / 3
     - 740
   * - second repair pass
     - -1.005 ns
     - -2.6 ns
     - +0.081 ns
     - 86 / 166 / 3
     - 

The second pass converged on setup but hardly on slew and capacitance. Its
``repair_design`` found 132 slew and 281 capacitance misses, inserted 13
buffers, and reported every net mended. The resizer had no estimate for the
nets it changes (EST-0027, "no estimated parasitics. Using wire load
models"), so a net read as mended as soon as it was touched, and the SRAM
address pins of bank 15 still had up to 1.96 ns of slew after routing. The
run was stopped in its third pass.

Third run: placement estimates for changed nets
-----------------------------------------------

With ``estimate_parasitics -placement`` ahead of each ``read_spef``, the
resizer estimates the nets it changes from their placement and keeps the
extracted wires of the rest. Inside the incremental router that stopped the
first repair pass's setup repair, at its 73rd step with -0.895 ns left::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental router now starts after each pass's edits. Each changed cell
is moved by one database unit, so that the router routes its nets, and
legalization puts it back on a site.

Fourth run: the extraction's scaling
------------------------------------

``adjust_rc`` scales the extracted values, not the last scaled ones, and the
next extraction in the same session comes out divided by the last factor.
The stage wrote the fast corner at 0.80 of nominal instead of 0.89, and
every extraction after the first read 1.25 times high, so the figures after
the first pass in the runs above are pessimistic at the slow corner. The
factor now goes back to 1 after each use. With it, the clock pass's full
route changes little:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slew / cap / fanout misses
     - Cells changed
   * - routed database
     - -1.496 ns
     - -27.0 ns
     - -0.387 ns
     - 99 / 113 / 34
     - 
   * - clock pass (full route again)
     - -1.370 ns
     - -22.2 ns
     - -0.216 ns
     - 84 / 113 / 33
     - 22
   * - balance pass
     - -1.419 ns
     - -11.9 ns
     - -0.048 ns
     - 84 / 112 / 33
     - 144

The balance pass found ``clk_core`` pins from 1.977 to 2.730 ns after the
clock pass (0.753 ns of spread) and put 144 buffers ahead of gates, for
2.281 to 2.730 ns on its estimates. The first repair pass then changed 385
cells, and its route stopped with DRT-0206 on five nets whose pins were not
all reached (``_04005_ 1 pin not visited``). Repair also swaps like pins and
clones gates, which changes a cell's connections but not its master, so
those cells were not counted as changed and their nets kept their old
wires. A cell now counts as changed when its master or any connection
changed.

The fifth run counted reconnected cells. Its first repair pass changed 977
cells (added, resized or reconnected) and then stopped on moving a macro::

   [ERROR ODB-0359] Attempt to change the origin of FIRM instance u_crossbar.g_bank\[10\].u_bank.u_sram.u_macro

An SRAM whose input got a new buffer counts as reconnected, and the step
that marks a changed cell's nets for the incremental router moved it. Only
placed cells are moved now; a macro's nets lose their wires and are routed
again from their guides.

Sixth run: timing met on the extracted wires, stopped on unrouted nets
----------------------------------------------------------------------

Flow of this record's last change before its fix below (log kept outside
the repository). Every pass completed:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Slew / cap / fanout misses
     - Cells changed
   * - routed database
     - -1.496 ns
     - -27.0 ns
     - -0.387 ns
     - 99 / 113 / 34
     - 
   * - clock pass
     - -1.370 ns
     - -22.2 ns
     - -0.216 ns
     - 84 / 113 / 33
     - 71
   * - balance pass
     - -1.417 ns
     - -11.8 ns
     - -0.048 ns
     - 84 / 114 / 33
     - 225
   * - first repair pass
     - +0.004 ns
     - 0
     - +0.045 ns
     - 18 / 62 / 3
     - 977
   * - second repair pass
     - +0.022 ns
     - 0
     - +0.058 ns
     - 17 / 62 / 3
     - 63
   * - third and fourth passes
     - +0.042 ns
     - 0
     - +0.058 ns
     - 17 / 62 / 3
     - 18

With the extraction scaled correctly and the changed nets estimated, setup
and hold pass on the extracted wires after the first repair pass. What is
left does not move in later passes: 17 SRAM input pins over their 0.6 ns
slew limit (worst bank 15 ``A_ADDR[5]`` at 0.84 ns), 62 capacitance misses
(read-data register outputs at 0.36 pF against 0.30 pF, bank 14 ``A_DOUT[7]``
at 0.11 pF against 0.06 pF) and three gated-tree root buffers with a fanout
of 16 against 8 (``clkbuf_0_g_slot[3].u_request.request_clk``, and the read
buffer's output and the ring snapshot trees). The antenna rounds took the
antenna nets from 77 to 2, 1 and 0, with the router clean after each.

The stage then stopped at its routed-design check ("the design has unrouted
nets") and wrote nothing. The first repair pass had changed an SRAM's
connections, and the pass dropped the wires of all that macro's nets. The
router keeps its own copy of the design within a session and learns of a
net only through its guides, so the macro's other nets, whose cells had not
moved, stayed without wires. Only placed cells' nets lose their wires now
(the nets at a macro pin that repair changed also reach a new or moved
cell), and the stage writes its database before the check, which lists the
unrouted nets.

Seventh run: the same, and unrouted nets from earlier passes
------------------------------------------------------------

Flow of commit 1bf06e9. The passes came out as in the sixth run: setup
+0.012 ns and hold +0.042 ns after the first repair pass, +0.094 ns and
+0.062 ns after the fourth, 1,347 cells added, resized or reconnected in all
passes, and 19 slew, 60 capacitance and 3 fanout misses left; the antenna
rounds took 77 antenna nets to 2, 1 and 0. The stage then stopped again at
its routed-design check, which now lists the nets (``ODB-0232 Net ... is
not routed``): 178 of them, 158 repair nets (``netNNNNN``), 17 of the
balance pass's nets ahead of gates and 3 of the clock pass's leaf splits.
None belongs to a macro, so the router within the session left some nets of
moved cells without wires although it ended each pass with no violation.
The timing above counts those nets with their pins only, so it is not a
figure of a routed design. The database before fill is kept in the build
folder (``5_4_eco_unfilled.odb``); no finished database came out of this
stage, and sign-off has not run on it. Not yet tried: routing the listed
nets again before the check, or a fresh session for the stage's last route.


Why the seventh run's nets had no wires
---------------------------------------

Read on the seventh run's database before fill, in scratch sessions: each
of the 178 nets without wires also had no route guides, while all 33,694
nets with wires had them. The detailed router routes from guides, so it
never saw those nets and ended clean. The guides were missing because the
incremental global router does not route every net that was made before
it started. In a new session on that database, an incremental route around
reconnected pins of the 178 nets changed nothing; a plain ``global_route``
routed exactly those 178 nets (the others keep their guides) in 20 s. After
that, a trial ``repair_design`` added 235 buffers, the incremental route
around their legalization gave guides to 113 of the 235 new nets, and a
second plain global route routed the rest (1,235 nets in 76 s).

The stage therefore starts with a plain global route, routes any net still
without guides before each detailed route, and stops as soon as a detailed
route leaves any net of two pins or more without wires, naming the nets
(``flow/eco_route.tcl``; the timing ECO rounds share it). The session's
global router also takes the flow's layers and capacities now
(``flow/global_route.tcl``); before, it had its defaults.

Eighth run: the guides in place, a stop inside the global router
----------------------------------------------------------------

Flow of commit e334df7. The stage's global routes gave guides to the nets
that had none before every detailed route: 7 clock-pass leaf splits, 14
balance nets and 140 nets of the first repair pass. The passes came out
close to the seventh run's (setup -0.300 ns and hold -0.003 ns after the
first repair pass, 23 slew, 76 capacitance and 3 fanout misses). In the
second repair pass the global route for 9 nets without guides stopped inside
the router (``vector::_M_range_check: __n (which is 0) >= this->size()
(which is 0)``), after three such routes had passed in the same session, and
the stage ended without a database. The cause inside the router was not
found. A fallback that gave such nets one guide a layer over their pins'
bounding box was tried in a scratch session on the seventh run's database:
the detailed router took the 178 nets, but one of its workers grew past
16 GB in the first pass, and the trial was stopped. It is not in the flow;
the stage stops, naming the error, if the global route stops again.

Ninth run: misses mended per net, a finished database
-----------------------------------------------------

Flow of commit 963e90b, run from a second checkout of that commit with the
same base results up to detailed routing, and taken into the build folder
with the stage key that commit gives (the files the key covers are the
same). The clock pass also split the three gated-tree roots with a fanout
of 16 into two copies each and buffered 22 far registers on 9 leaf nets
over 0.18 ns; the repair passes mended what ``repair_design`` left, net by
net (``flow/electrical.tcl``: 77, 32 and 1 nets in the three passes). Nets
without guides before a detailed route: 11, 12, 133, 10, 1 and 9 (all
routed by the stage's global route).

Extracted figures at the slow corner's extreme (RC x 1.11; hold at x 0.89),
7.8125 ns:

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS
     - hold WNS
     - slew / capacitance / fanout misses
     - cells changed in the pass
   * - routed database
     - -1.496 ns
     - -0.387 ns
     - 99 / 113 / 34 (listed pins)
     -
   * - clock pass
     - -1.344 ns
     - -0.216 ns
     - 85 / 113 / 30
     - 132
   * - balance pass
     - -1.425 ns
     - -0.039 ns
     - 76 / 111 / 30
     - 195
   * - first repair pass
     - -0.817 ns
     - +0.002 ns
     - 29 / 30 / 0
     - 1,003
   * - second repair pass
     - +0.160 ns
     - +0.032 ns
     - 0 / 1 / 0
     - 152 (2 removed)
   * - third repair pass
     - +0.305 ns
     - +0.032 ns
     - 0 / 0 / 0
     - 17
   * - antenna rounds (131, 4, 1 nets)
     - +0.304 ns
     - +0.030 ns
     - 1 / 0 / 16
     - diodes
   * - repair after antennas, antennas (10 nets), fill
     - +0.068 ns
     - +0.035 ns
     - 9 / 6 / 4
     - 164

The balance pass took the clock pins from 1.944 to 2.680 ns (spread
0.737 ns) to 2.231 to 2.680 ns (0.450 ns) on its estimates. The stage's
routed check passed and it wrote 5_4_eco.odb with 1,663 cells added,
resized or reconnected in all passes; antenna check 0 nets.

What is left comes from the repair after the antenna rounds: ``repair_design``
fixed the 16 fanout misses that the diodes made with ``sg13g2_buf_1``
buffers, whose routes then came out long (``fanout18667`` drives 0.44 pF
against 0.30 pF, with 2.86 ns of slew at its loads against 2.51 ns), and
nothing repairs after that pass. The next run bars ``sg13g2_buf_1`` in the
stage and repeats repair and antennas up to twice.

Sign-off of the ninth run
~~~~~~~~~~~~~~~~~~~~~~~~~

``make finish`` on the stage's database, then ``signoff run
signoff/creede_tcm.toml -j 7 --record`` (85 minutes) and ``make -k
own-checks`` on its final database, at commit 963e90b's flow. Excerpts::

  PASS  equiv        6 of 6 items passed
  FAIL  antenna      1 of 2 items passed
          fail pending/*: nothing fails under the pending row creede_tcm:antenna: remove the row
  PASS  lvs          10 of 10 items passed
  FAIL  slack        39 of 40 items passed
          fail pending/*: nothing fails under the pending row creede_tcm:slack: remove the row
  FAIL  clocks       16 of 17 items passed
          fail pending/*: nothing fails under the pending row creede_tcm:clocks: remove the row
  FAIL  routing      5 of 9 items passed
          fail rules/Metal_Spacing/Metal2: 9 ...
          fail rules/Min_Area/Metal2: 8053 ...
          fail rules/Min_Area/Metal3: 1036 ...
          fail rules/Min_Area/Metal4: 267 ...
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  OPEN  electrical   10 of 19 items passed
          fail slew/func/slow_1p08V_125C: 9 pins over; worst _37944_/B 2.867 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 10 pins over; worst fanout18667/X 446.5 fF (at most 300)
          fail capacitance/func/typ_1p20V_25C: 3 pins over
          fail capacitance/func/fast_1p32V_m40C: 1 pins over
  FAIL  drc          3 of 7 items passed
          fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
          fail rule/M2.d: 31078 of 'Min. Metal2 area (µm²) = 0.144'
          fail rule/M3.d: 4071 of 'Min. Metal3 area (µm²) = 0.144'
          fail rule/M4.d: 1073 of 'Min. Metal4 area (µm²) = 0.144'
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF FAIL creede_tcm (not signed off): 23 passed; failed: routing, antenna, drc, slack, clocks; open: electrical

Worst slack by the command's timing (``timing/MODE/CORNER/sta.tsv``):
setup +0.029 ns in ``func`` at the slow corner (lane 9 ``return_data[31]``
from ``u_control.lane_select[38]``), hold +0.031 ns at the fast corner
(``g_slot[1].u_request.held_row[6]`` from ``slot_addr[26]``); ``shift``
passes with at least +0.031 ns of hold. Antenna, slack and clocks pass and
failed only on their pending rows, which are removed.

The own scripts on the same database::

  15 passed, 0 failed                      (check-floorplan-final)
  PASS gated-flops: 99.34% of flops gated (limit 95%), 27 ungated
  PASS chain 0 ... chain 7                 (scan-shift-sim, 8 of 8 chains)
  PASS axi_arready ... stall               (xprop-sim, 8 of 8 outputs)
  clk_core: 3936 clock pins (16 on SRAMs), arrival 2.221 to 2.687 ns, mean 2.327 ns
  PASS clk_core insertion delay: 2.687 ns (limit 3.0 ns)
  PASS clk_core skew: 0.466 ns (limit 0.6 ns)
  PASS clk_ring insertion delay: 1.210 ns (limit 3.0 ns)
  PASS clk_ring skew: 0.133 ns (limit 0.6 ns)
  PASS idle-power: idle standard-cell power is 12.3% of busy (limit 15%)

(The clock script scaled the extracted wires by 1.11 in this run.)

The routing and DRC misses are the router's minimum-area patches: the stage
extracted its wires seven times in the session that then wrote its
database, and extraction drops the patches from the database it works on,
as the routing check's note says. The 4 Metal2 spacing errors lie at the
same places as 4 of the routing check's 9 and were not looked at further.
The next run extracts in a session of its own, from a copy of the database
(``flow/extract_spef.tcl``), and scales the wires by 1.12 and 0.88, as
sign-off does: at 1.11 the stage saw no capacitance miss at three SRAM
data outputs that sign-off put at 65.4 to 65.6 fF against 64 fF.

Tenth and eleventh runs: extraction in its own session
------------------------------------------------------

The tenth run (the ninth's flow with ``sg13g2_buf_1`` barred in the stage
and repair and antennas repeated up to twice after the antenna rounds) was
stopped in its second repair pass once the ninth run's sign-off showed the
dropped patches, since its database would have lost them too.

The eleventh run added the extraction in a session of its own: the stage
writes a copy of its database, a second OpenROAD session extracts it at
1.12 and 0.88 of the kit's nominal rules (``flow/extract_spef.tcl``, 26 s on
the final database) and the stage reads the two SPEF files back. The timing
ECO rounds extract the same way now. Its figures up to the balance pass
followed the ninth run's (setup -1.483 ns, hold -0.039 ns after balance, at
the larger RC). In the first repair pass, whose setup repair had removed a
cell (1,020 cells added, resized or reconnected, 1 removed), the detailed
router stopped with a segmentation fault in its pin access::

  eco: repair1: 2189 nets routed again
  Signal 11 received
   3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
   4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
   ...
   8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...>&)

The ninth run's second pass had removed two cells without a fault, so the
removal is a suspect, not a proven cause: the router keeps its own copy of
the design within the session. The twelfth run's setup repair removes no
buffer (``-skip_buffer_removal``); it was running at the commit that adds
this record.

Twelfth run: the flow as committed at f886a93
---------------------------------------------

Flow of commit f886a93 (extraction in its own session at 1.12 and 0.88,
``sg13g2_buf_1`` barred, no buffer removal, repair after antennas up to
twice), run from a second checkout of that commit with the same base
results and taken into the build folder with that commit's stage key. No
segmentation fault this time. Extracted figures, 7.8125 ns:

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS
     - hold WNS
     - slew / capacitance / fanout misses
     - cells changed in the pass
   * - routed database
     - -1.551 ns
     - -0.390 ns
     - 104 / 120 / 34
     -
   * - clock and balance passes
     - -1.483 ns
     - -0.039 ns
     - 82 / 116 / 30
     - 132 and 201
   * - repair passes 1 to 4
     - -0.380, -0.175, -0.080, -0.075 ns
     - +0.006 to +0.033 ns
     - 20 / 25 / 0, then 0 / 0 / 0
     - 1,019, 156, 37, 41
   * - antennas, round 1, and repair
     - -0.062, then +0.084 ns
     - +0.029, +0.032 ns
     - 0 / 1 / 13, then 0 / 1 / 1
     - 142
   * - antennas, round 2, and repair
     - +0.082, then -0.106 ns
     - +0.031, +0.029 ns
     - 0 / 1 / 6, then 0 / 1 / 1
     - 69
   * - final, after fill
     - -0.106 ns (one endpoint)
     - +0.029 ns
     - 0 / 1 / 2
     - 1,797 in all passes

At sign-off's RC scaling, setup repair no longer reached the flow's
0.3 ns margin: the fourth pass ended at -0.075 ns, and the last repair after
the antennas lost 0.19 ns again, with nothing after it to recover. Left:
one capacitance miss (0.31 pF against 0.30 pF) and two fanout misses, one a
clock leaf buffer (``clkbuf_4_1_0_u_control.c2_clk``, 13 against 8). The
antenna check found no net. The stage wrote its database; what sign-off
made of it is below, or was not run.

On the twelfth run's GDS (``make finish``), ``signoff run --only routing``
(no sign-off; its own output folder)::

  FAIL  routing      6 of 7 items passed, 347 s
          fail pending/*: nothing fails under the pending row creede_tcm:routing: remove the row

The minimum-area and Metal2 spacing errors of the ninth run are gone, and
the routing row is removed.

Later runs of the command on the same GDS, each with its own output folder
(no sign-off): ``--only drc`` (2,763 s at 6 cores) passed every rule of the
kit's decks and failed only on the pending row, which nothing failed under::

  FAIL  drc          3 of 4 items passed, 2763 s
          fail pending/*: nothing fails under the pending row creede_tcm:drc: remove the row
          note: density was not checked

``--only slack,electrical,clocks``: clocks passed (port spread 0.261 ns,
clock-pin slew at most 96.7 ps), hold passed (+0.034 ns, fast corner), and
setup missed at one endpoint by 0.095 ns (the stage's own extraction had
said 0.106 ns)::

  fail setup/func/slow_1p08V_125C: -0.095271 ns (at least 0), u_control.lane_select[38]$_DFF_PN0_/Q
       to u_crossbar.g_lane[9].return_data[22]$_DFF_P_/D; 1 of 9499 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _26143_/X 310.5 fF (at most 300)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
  note: antenna diodes count as capacitance, and not as fanout

The failing path is one net: ``_26143_``, an ``and2_1``, drives 310 fF over
about 1 mm to the ``a22oi_1`` ahead of the register (1.25 ns, then 1.64 ns
at the far gate). ``scan_in[6]`` reaches its scan flop's ``SCD`` with only an
antenna diode beside it; the ninth run's GDS failed the same item. The clock
leaf buffer's fanout of 13 counts six antenna diodes, which sign-off does
not count as fanout. These three misses are what the timing stage after
this one repairs (runs/route-timing.rst).
