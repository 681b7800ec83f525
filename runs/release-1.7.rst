Release 1.7 build: a VDD stripe over the west column's short VDD! straps
======================================================================

Release 1.7 keeps the RTL of release 1.4 (3fcf7ae) and release 1.6's flow,
and adds one ``VDD`` stripe on TopMetal1 over the short ``VDD!`` straps of
the west column's four banks, which the regular stripes miss. Release 1.6
missed the block's IR-drop share by the estimate of 3 mV along those
banks' straps (6.73 mV against 6.0 mV).

Why the west column
-------------------

The regular ``VDD`` stripes lie at x = 61.48 + 75.6k um. Each bank's 32
short ``VDD!`` straps run 38.83 um into the bank from its pin edge (the
kit's LEF), which puts them between 90.03 and 128.86 um in the west column,
500.16 to 538.99 um and 708.50 to 747.32 um in the middle columns and
1118.66 to 1157.48 um in the east column. Stripes at 515.08, 741.88 and
1119.88 um cross the last three bands; none crosses the west band (read
from the floorplan database by a trial ``pdngen`` run and by
``scripts/ir_share`` on the route stage's database: 12 of 16 banks have a
``VDD`` stack on each short strap).

First try: the stripe in the floorplan (stopped)
------------------------------------------------

Commit b3035a8 added the stripe in ``flow/pdn.tcl`` (at 109.45 um, 36
stacks to each west bank and 30 to the rails). The flow ran from the
floorplan at 8 threads from 21:52:

- Global route: 41 units of overflow, 35 on Metal5 (release 1.6: 39 and
  34).
- Repair stage: the clock step and the advance step read ``clk_core`` from
  1.352 to 2.626 ns, as release 1.6 read 1.312 to 2.619 ns. The first
  balance pass added 407 buffers ahead of 127 groups (release 1.6: 417),
  and after it the pins read 2.189 to 3.052 ns, where release 1.6's pass
  had kept its latest pin at about 2.7 ns.

A copy of the stage, stopped after that pass and writing its database
(8 threads; the same figures in its log), read with the nominal
extraction at the slow corner (a scratch script, not committed):

- The latest pins, at 2.837 ns, were registers of
  ``u_crossbar.g_lane[5].return_data``. Their branch leaves
  ``clkbuf_5_15_0_clk_core`` at 1.280 ns, and the balance chain's head,
  ``u_crossbar_g_lane__5___u_gate_u_gate_balance_1_1``, took its input at
  1.743 ns with 0.883 ns of slew and gave its output at 2.155 ns: 0.46 ns
  after the output of ``clkbuf_5_15_0_clk_core`` on the wire and 0.41 ns in
  one ``sg13g2_buf_4``, where the balance counts 0.13 ns a buffer.
- The pass had routed ``clknet_5_15_0_clk_core`` again, since four of its
  six loads became chain heads: 1,425 um with 45 vias before the pass,
  2,127 um with 92 vias after it (51 of them Via2). The clock-detour step
  routed it again at 2,125 um. Its worst load slew went from 0.370 to
  0.883 ns.

The run was stopped in its second balance pass (floor 2.702 ns, 403 more
buffers), since no later pass lowers the latest pin and the 3.0 ns
insertion target was already missed. The balance is sensitive to how the
passes route the tree's upper nets again, and the stripe in the
floorplan changed every route after it.

Second try: the stripe drawn by the clean stage
-----------------------------------------------

Commit ed371a5 takes the stripe out of the floorplan and draws it on the
routed database, so that every stage up to the clean stage is release
1.6's. ``flow/grid_eco.py`` plans it on the clean stage's start copy: the
stripe at 109.44 um from the bottom to the top of the regular stripes, a
pin box of ``VDD``, a Via4 and TopVia1 stack on each ``VDD!`` strap that
it crosses (the stacks that pdngen gives the regular stripes, at the same
places as the first try's), no via to the rails, and the nets whose Metal5
wires lie within 0.5 um of a stack. ``flow/route_clean.tcl`` draws the
plan before the session's first route and routes those nets again with
the timing stage's reported nets. On the first try's route database with
pdngen's stripe taken out, the plan gave 144 stacks and 2 nets at them,
which a trial session routed again to 0 router violations.

Base revision, run of record
----------------------------

``make finish`` from an empty build/ at 8 threads, flow of ed371a5, from
23:12 (synthesis of the same RTL, whose key had not changed, was reused
from 21:48):

- Global route: 39 units of overflow, Metal5 34, as release 1.6.
- Repair stage (23:47 to 02:29, beside a CI dry run under ``nice``): as
  release 1.6 to the figure. Nine detoured clock nets routed again first;
  the clock step split 6 leaf nets with 8 buffers; the balance read
  ``clk_core`` from 1.312 to 2.619 ns and added 417 buffers ahead of 125
  groups in its first pass; the stage ended at +0.129 ns setup and
  +0.073 ns hold by its own extraction.
- Timing stage: ended 02:36.
- Clean stage (02:36 to 03:05), the first with the grid plan:
  ``grid_eco: 1 stripes, 144 stacks, 6 nets with Metal5 wires at the
  stacks`` (36 stacks on each west bank, 32 of them on its short straps);
  the six nets (``_12442_``, ``_16920_``,
  ``g_slot[3].u_request.held_wdata[3]``, ``net11812``, ``net11816``,
  ``net16446``) were routed again with the stage's other nets. Then 194
  pins got their diode again and 83 pins within 10% of an antenna limit
  got one; one antenna round; no detoured clock net. The electrical mend
  buffered bank 10's ``A_DIN[25]`` (0.5966 ns of slew against
  0.5952 ns) and bank 4's ``A_DOUT[4]`` (63.25 fF, over the 3% margin
  under 64 fF), where release 1.6's clean stage had buffered bank 7's
  ``A_BM[0]`` and ``_22892_``: the six nets' new routes changed what the
  stage's later routes met. No router violation; ``clean: 0 electrical
  misses on the final wires`` (the new guard); setup +0.191 ns, hold
  +0.058 ns, TNS 0 by the stage's own extraction (release 1.6: +0.179 and
  +0.080 ns).

- Finish (03:05 to 03:07): ``6_final.odb`` and ``6_final.gds``.

Own scripts on ``base/6_final.odb``, run one by one (not ``make
own-checks``):

- ``scripts/clock_tree_report``: ``clk_core`` 3,982 clock pins from 2.284
  to 2.795 ns, ``PASS clk_core insertion delay: 2.795 ns``, ``PASS clk_core
  skew: 0.511 ns``; ``clk_ring`` 1.080 ns and 0.295 ns (release 1.6: 2.790,
  0.500, 1.080, 0.295).
- ``scripts/clock_detours``: ``PASS clock-detours: none of 1954 clock
  nets``.
- ``scripts/macro_diodes``: ``PASS macro-diodes: 0 of 2976 pins without a
  diode beside them``.
- ``scripts/ir_share`` with the self-test report ``ir_over.json`` in place
  of a sign-off report, for its reading of the database only:
  ``ir-share: 16 of 16 banks have a VDD stack on each short VDD! strap``
  (on the route stage's database of the stopped run with pdngen's stripe
  taken out: 12 of 16).
- ``make electrical-guard-selftest FLOW_VARIANT=base``: the database as it
  is, ``0 electrical misses on the final wires``; with 696 drivers of SRAM
  inputs made ``sg13g2_buf_1``, ``342 electrical misses`` (the worst
  2.57 ns of slew at bank 5's ``A_DIN[28]``) and the guard stops:
  ``guard self-test: PASS``.

``make -k own-checks CHECKS_BUILD=build/checks/base`` (03:11 to 03:35):
every floorplan and scan line of ``check-floorplan-final`` passes, 98.14%
of flops gated, 8 of 8 chains shift, 8 of 8 control outputs known after
reset, the clock trees as above, idle power 11.2% of busy at the slow
corner, every SRAM pin with its diode, and no line failed. The stricter
antenna deck had not ended when the run was stopped at 03:35 for the end
of the session, and ``make ir-share`` had no sign-off report to read.

The ECO round started on this base at 03:07; by 03:34 its first pass had
sized to +0.004 ns and was buffering, and it was stopped with the rest.

Not run yet on this layout: the ECO round to its end, dma4, the whole
sign-off of the three revisions (so no sign-off figure of its IR drop,
and ``make ir-share`` has not judged it), the stricter antenna deck and
the views.
