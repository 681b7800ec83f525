Release 1.6 build: clock detours routed again, balance guard, ECO reroutes
=======================================================================

Release 1.6 keeps the RTL of release 1.4 (3fcf7ae), its floorplan and its
flow up to the route stage; those stages' keys matched, so their
databases are release 1.5's (with the SRAM antenna diodes). The repair
stage and every stage after it, and the ECO round and dma4, ran again.

What changed
------------

- ``flow/clock_detours.tcl`` (commit 2215ae5): a clock net whose wire runs
  more than twice its pins' half-perimeter and 300 um beyond it
  (``flow/detours.py``) loses its wires and guides and is routed again with
  every other wire kept: before the repair stage's clock step, after each
  of that stage's passes, and once in the clean stage. On release 1.5's
  route-stage database, a trial global route of its nine detoured clock
  nets with the other guides kept gave eight of them 25% to 80% of their
  first guides' length (a scratch script, not committed).
- ``flow/clock_balance.tcl`` (2215ae5): a chain of balance buffers stops
  two steps (0.26 ns) under the latest pin, not one. On release 1.5's base
  16 of 942 chain buffers took over 0.2 ns, the first of a chain up to
  0.36 ns (read on its final database and SPEF at the slow corner), and
  the step's first pass took the latest pin from 2.835 to 3.062 ns.
- ``eco/round.tcl`` (bc1a029): the detoured path nets are routed again up
  to three times while their list changes, and a pass of ``mend_misses``
  follows when a slew, capacitance or SRAM-output miss remains.
- Own checks (4f6e009): ``scripts/clock_detours`` (``make clock-detours``)
  on the final database, failing on release 1.5's base with seven nets
  (among them ``clknet_4_12_0_u_control.c3_clk``, 2,093 um for 904 um);
  ``scripts/ir_share`` (``make ir-share``), sign-off's ir figure plus the
  3 mV estimated along the banks' own straps against the 6.0 mV share,
  failing on release 1.5's base report at 6.81 mV. Both in ``make
  own-checks``, with six self-test cases in ``make check-selftest``.

Base revision
-------------

Repair, timing and clean stages and finish, 8 threads, flow of commit
bc1a029 (the stages' own inputs are those of 2215ae5):

- Repair stage (14:23 to 16:29). The route stage's nine detoured clock
  nets (539 to 2,431 um beyond their half-perimeter; the worst
  ``clknet_4_7_0_u_control.c2_clk``, 2,969 um for 538 um) were routed
  again first; the clock step then split 6 leaf nets with 8 buffers (16
  on 13 nets on release 1.5), and one net that its route had detoured
  (``clknet_0_u_control.c3_clk``, 1,185 um for 456 um) was routed again.
  The balance read ``clk_core`` from 1.312 to 2.619 ns (release 1.5:
  1.299 to 3.091 ns), moved no gate, and added 417, 98 and 2 buffers in
  three passes (517 in all, against 936), ending at 2.314 to 2.728 ns
  (0.414 ns). The repair passes' routes detoured four clock nets, which
  were routed again six times in all (``clknet_5_13_0_clk_core`` and
  ``clknet_5_15_0_clk_core_split17691`` twice each). Setup -1.740 ns after the
  balance, +0.284 ns after four repair passes, and +0.129 ns and hold
  +0.073 ns at the end, by the stage's own extraction. Most of the added
  time was in the plain global routes that give the rerouted nets their
  guides.
- Timing stage: setup +0.168 ns, hold +0.080 ns.
- Clean stage: 194 pins had lost their diode to repair buffers and got one
  again; no join over 200 by the estimate (highest 185, bank 5's
  ``A_DIN[30]``); 83 margin diodes; one antenna round; no clock net
  detoured. The electrical mend found bank 7's ``A_BM[0]`` at 1.64 ns of
  slew against 0.595 ns and ``_22892_`` driving 0.380 pF against 0.300 pF,
  and buffered both; the buffer took the pin off its diode's net, and it
  got a diode again. No router violation; setup +0.179 ns and hold
  +0.080 ns by the stage's own extraction, no slew or capacitance miss
  (the fanout lines count the diodes, which sign-off does not).
- Finish report (nominal extraction): setup +0.27 ns, TNS 0.
- Own scripts so far on ``base/6_final.odb``: ``make clock-tree-report``
  ``clk_core`` insertion 2.790 ns and skew 0.500 ns, ``clk_ring`` 1.080 ns
  and 0.295 ns, all four pass; ``make clock-detours`` passes (none of
  1,954 clock nets).
- The final GDS is pictured in runs/release-1.6-base.png
  (``flow/gds_image.py``).

ECO revision
------------

``make eco`` on this base (round of commit bc1a029, 8 threads, 17:07 to
17:34, beside the base's sign-off run):

- Before repair the base read -0.133 ns at 7.52 ns by the round's own
  extraction (4 endpoints); sizing alone reached +0.0003 ns, under the
  0.32 ns target, so the pass also buffered. After the pass (240 cells
  changed, 429 nets routed again): -0.043 ns.
- Four nets on paths under the target ran detours (``net16395``, 2,121 um
  for a half-perimeter of 404 um; ``net16167``, ``net16141`` and
  ``_01559_``); routed again once, the round read +0.223 ns and a second
  look found none left.
- The electrical mend buffered bank 11's ``A_DOUT[19]`` (67.0 fF against
  64 fF) and ``A_DOUT[14]`` (63.2 fF, over the 3% margin); the two new
  buffers' inputs got their diodes; six pins within 10% of an antenna
  limit got one.
- End: ``round1: clean by its own extraction: yes, worst setup slack
  0.2204569922347669 ns against the target 0.32 ns``; 207 of 37,826 base
  cells changed (36 added, 171 resized).
- ``make eco-rewired-nets``: 7 clock nets and 154 other nets outside the
  changed cells' nets have new wires (release 1.4: 11 and 171; release
  1.2: 3 and 140), written to signoff/eco_rewired_nets.
- ``scripts/margin_terms`` on ``eco/6_final.odb`` at 7.52 ns (4 threads)::

    case              worst slack   change  largest loss  endpoint
    sign-off               0.2203  +0.0000        0.0000
    capacitance +2%        0.1298  -0.0905        0.1077  u_crossbar.g_bank[1].u_bank.u_sram.u_macro/A_DIN[2]
    fill, grounded         0.1513  -0.0690        0.1757  u_crossbar.g_bank[1].u_bank.u_sram.u_macro/A_DIN[2]
    both                   0.0497  -0.1706        0.2869  u_crossbar.g_bank[1].u_bank.u_sram.u_macro/A_DIN[2]
    kit Liberty            0.0597  -0.1606        0.2206  u_crossbar.g_bank[3].u_bank.u_sram.u_macro/A_BM[2]

Against the figures listed before: +0.220 ns at 7.52 ns, as release 1.2
listed (+0.246 ns on release 1.4); +0.060 ns with the kit's cell Liberty
0.1.4, 4 ps under release 1.2's +0.064 ns (release 1.4: +0.097 ns); 7
clock and 154 other rewired nets against release 1.2's 3 and 140.

Revision dma4
-------------

``make dma4`` on the ECO's final database (17:34 to 17:40): the carry
gate ``_41407_`` (``sg13g2_nand3_1``) takes bit 0 on its pin C in place of
bit 2, as before.

Sign-off
--------

``make -k signoff SIGNOFF_FLAGS=--record`` (commit 486947d's tree, 5 jobs
per configuration): the base's run from 17:08, the ECO's and dma4's from
17:40, each followed by ``make own-checks`` on its database and its views.

Base revision, 17:08 to 19:28::

  SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.160 ns at the slow corner and hold +0.076 ns, both modes and three
corners; port skew 0.358 ns; 66.0 mW; IR drop 0.31% on ``VDD`` (3.73 mV at
``clkbuf_5_12_0_clk_core``) and 0.18% on ``VSS`` (2.19 mV); 37,810 placed
cells, 604,476 um2 of cell area, 57.9% utilization; DRC, LVS, antenna,
routing, electrical (sign-off counts the diodes as capacitance and not as
fanout), clocks, coverage (99.35% of lines, 98.61% of branches), mutants
(29 of 30, 19 of 20) and bench pass. ``--record`` wrote 23 figures into
runs/signoff.csv as the base's rows.

Own scripts on ``base/6_final.odb`` and its GDS: every floorplan and scan
line (15), 98.14% of flops gated, 8 of 8 chains shift, 8 of 8 outputs
known, ``clk_core`` 2.790 ns and 0.500 ns and ``clk_ring`` 1.080 ns and
0.295 ns, idle power 11.2% of busy at the slow corner (14.9% on release
1.5), 2,976 of 2,976 SRAM pins with a diode, no detoured clock net — and
two misses:

- ``make ir-share``: ``FAIL ir-share VDD: 3.73 mV by sign-off (at
  clkbuf_5_12_0_clk_core (484.08, 838.652)) + 3.0 mV along the banks'
  straps = 6.73 mV (share 6.0 mV)``; ``VSS`` passes at 2.19 mV.
- ``make antenna-strict``: ``FAIL antenna-strict: 2 gates over an antenna
  limit by the stricter deck``, both ``Ant.b_Metal4 first, 200.4``, at
  (300.14, 409.0 to 411.4); they are the two gate fingers of the hold
  buffer ``hold18585`` (``sg13g2_dlygate4sd3_1``), whose input is the net
  ``g_slot[3].u_request.held_wdata[22]``. No SRAM pin, and no gate that an
  SRAM drives, is over the limit. The flow's ``check_antennas`` did not
  put that pin within 10% of its limit, so the clean stage gave it no
  margin diode; the cause of the difference was not traced. The sign-off
  command's notes that give this deck (``signoff help closing``) let a
  ratio up to 220 stand; the project's check fails at 200, and the miss
  is listed (signoff/pending, antenna-strict).

ECO revision, 17:40 to 20:05::

  SIGNOFF PASS creede_tcm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.220 ns at the slow corner and hold +0.080 ns at 7.52 ns; port
skew 0.358 ns; 68.5 mW; IR drop 0.30% on ``VDD`` (3.64 mV) and 0.19% on
``VSS`` (2.22 mV); 37,846 placed cells, 606,135 um2; the frozen check's
items (ports, logic, clock tree, pins, pin order, outline, layers)
unchanged.

Revision dma4, 17:40 to 20:05::

  SIGNOFF PASS creede_tcm-dma4: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's timing, power and IR figures; coverage on the patched RTL 99.35%
of lines and 98.63% of branches; mutants 29 of 30 and 19 of 20.

Own scripts on the ECO's and dma4's databases (``CORE_PERIOD=7.52``), the
same on both where not named: every floorplan and scan line, 98.14% of
flops gated, 8 of 8 chains, 8 of 8 outputs known, ``clk_core`` 2.781 ns
and 0.493 ns and ``clk_ring`` 1.080 ns and 0.295 ns, idle power 11.2%
(11.7% typical), 2,976 of 2,976 SRAM pins with a diode, ``make
antenna-strict`` ``PASS antenna-strict: 0 gates over an antenna limit by
the stricter deck`` on both GDS, no detoured clock net. The ECO's wire
and frozen comparisons find exactly the 7 clock and 154 other listed nets
(exit 3 as listed); dma4's find exactly its two expected nets, and 207 of
37,826 base cells (0.547%) changed over both ECOs. ``make ir-share``
fails on both at 6.64 mV (3.64 mV + 3.0 mV) against 6.0 mV; ``VSS``
passes at 2.22 mV.

Views of the three revisions were written (``make views``) and their SDC
periods checked (``make views-period``): 7.8125 ns for the base, 7.52 ns
for the ECO and dma4.
