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
