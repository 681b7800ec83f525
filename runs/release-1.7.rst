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

First base (flow of ed371a5)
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
antenna deck had not ended when the run was stopped at 03:35, and ``make ir-share`` had no sign-off report to read.

The ECO round started on this base at 03:07 and was stopped at 03:34
with the rest, in its first pass.

Later, on the same database (build/ kept, from 04:26):

- ``make antenna-strict`` (04:33 to 04:52, 4 threads): ``FAIL
  antenna-strict: 2 gates over an antenna limit by the stricter deck``,
  the two fingers of ``hold18585``'s input at 200.4 on Metal4, as on
  release 1.6's base. ``check_antennas -verbose`` on the final database
  read that pin at 196.51 (cumulative, Metal4, limit 200), within the
  clean stage's 10% margin, and no margin diode was on its net
  (``g_slot[3].u_request.held_wdata[22]``): the clean stage's one margin
  round had not listed it, so a route after that round had brought it
  into the margin. Which route did it was not found: the stage's margin
  report (``5_6_clean_margin.log``) was empty when read, with the
  time stamp of the stage's last ``check_antennas``, which writes no
  report of its own (the cause was not traced).
- ``make antenna-margin-selftest`` (commit 88711bc) on a copy of this
  database: the guard stops it as it is, ``2 pins within 10% of an
  antenna limit on the final wires: hold18837/A hold18585/A``.
- ``make eco`` (04:31 to 05:10): ``round1: clean by its own extraction:
  yes, worst setup slack 0.0818 ns`` against 0.32 ns (release 1.6:
  +0.2205 ns). The one path under 0.35 ns (read with the round's SPEF at
  the slow corner, a scratch script) is bank 8's ``A_DOUT[30]`` to
  ``u_crossbar.g_bank[8].u_bank.read_data[30]``: its repeater
  ``wire16141`` (x = 466 um, in the west strip) drives ``_36174_``
  (x = 761 um, in the east strip of the middle columns) over
  ``net16141``, which crosses banks 10 and 11. The round routed that net
  again twice and it stayed at 1,285 and then 1,256 um (0.257 pF) for a
  half-perimeter of 378 um, round the top of the bank row at y = 966 um;
  the base had it at 1,276 um. Its dma4 was stopped for the second
  base below.


Second base: the antenna margin after the last route
----------------------------------------------------

Commits 88711bc, ed5ffaa and 9e09ce8 (``flow/antenna_margin.tcl``):

- ``antenna_margin_rounds`` adds the margin's diodes round after round
  until a check finds no pin within 10% of a limit; the clean stage runs
  it once more after its last route, and the ECO round runs it in place
  of its one margin round.
- ``antenna_margin_guard`` stops the clean stage, the ECO round and dma4
  on any pin within the margin on their final wires.
- ``electrical_margin_looks``: after the margin rounds the extracted
  wires are read again, any electrical miss is mended, a new buffer's
  SRAM pin gets its diode and the margin rounds run again, up to three
  more looks.

The procedures sat first in ``flow/antenna_mend.tcl`` (88711bc), which
the repair stage also reads, and ``make finish`` began that stage again
(05:24); it was stopped within a minute and the procedures moved to a
file of their own (ed5ffaa). Its restart had deleted the repair stage's
result ``5_4_eco.odb`` and the keys of the stages from the repair stage
on. ``5_4_eco.odb`` was written again from the stage's own
``5_4_eco_unfilled.odb`` by the stage's last steps (filler placement
and ``global_connect``; 250,621 fillers, as the stage's log of 02:21
reads), and the keys of the repair and timing stages were written by
``flow/stages.py``'s own key function, after it had given the same keys
as those stored for the stages before them (scratch script, not
committed). The timing stage's database is the one made at 02:30.

Clean stage, first run (05:31 to 06:13, flow of ed5ffaa): as the first
base up to the margin round; then ``clean: margin check 1: 2 pins within
10% of an antenna limit: hold18837/A hold18585/A``, two diodes, one net
routed again, ``margin check 2: 0 pins``. The electrical guard then
stopped the stage: ``capacitance 0.3033 over 0.3000 at
g_slot[3].u_request.held_wdata[16]$_DFF_P_/Q``, a net beside the one
routed again. Commit 9e09ce8 adds ``electrical_margin_looks``.

Clean stage, run of record (06:15 to 06:57, flow of 9e09ce8, 8 threads),
then finish (to 07:04):

- As the first base to the electrical mends (grid: 144 stacks and the
  same 6 nets; 194 pins' diodes again; 83 margin diodes; bank 10's
  ``A_DIN[25]`` and bank 4's ``A_DOUT[4]`` buffered).
- Margin check 1: ``hold18837/A`` and ``hold18585/A``, two diodes; check
  2: none. Look 2 buffered the register output of
  ``g_slot[3].u_request.held_wdata[16]`` (0.3033 pF against 0.300 pF),
  and its margin check found none: ``clean: 1 more looks mended
  electrical misses after the margin rounds``.
- ``clean: 0 nets in violations after the new route``, ``no pin within
  10% of an antenna limit on the final wires``, ``0 electrical misses on
  the final wires``; setup +0.190 ns, hold +0.059 ns by the stage's own
  extraction.

On ``base/6_final.odb`` and its GDS, before the sign-off run's own checks:

- ``make antenna-strict`` (into build/checks/early2, 4 threads): ``PASS
  antenna-strict: 0 gates over an antenna limit by the stricter deck``.
- ``make antenna-margin-selftest``: the database as it is passes; with its
  85 margin diodes taken out the guard stops the copy (21 pins within
  10%, the first ``_28161_/A1``): ``margin self-test: PASS``.
- ``make electrical-guard-selftest``: 0 misses as it is, 342 with the 696
  SRAM-input buffers made ``sg13g2_buf_1``: ``guard self-test: PASS``.
- ``scripts/clock_tree_report``: ``clk_core`` 2.284 to 2.793 ns, skew
  0.509 ns; ``clk_ring`` 1.080 and 0.295 ns: all four pass.

Sign-off of the second base
---------------------------

``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` (07:04 to
10:01, beside the ECO round, dma4 and their sign-off runs)::

    SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Setup +0.161 ns (bank 8's ``A_DOUT[18]`` into its read register) and
  hold +0.060 ns, both modes, three corners; port skew 0.352 ns on
  ``clk_core``; clock slew 144.05 ps at the typical corner (limit 150);
  worst slew at the slow corner 0.590 ns at bank 14's ``A_REN`` (limit
  0.595); 65.95 mW; 37,813 placed cells, 604,502 um2.
- IR drop: ``VDD`` 3.75 mV (0.31%), ``VSS`` 2.22 mV (0.19%), both at the
  clock tree's leaf buffers at x = 484 um.
- Own scripts (``make own-checks``, in the same target), every line
  passed (76 PASS lines, no FAIL): every floorplan and scan line, 98.14%
  of flops gated, 8 of 8 chains shift, 8 of 8 outputs known, ``clk_core``
  2.793 and 0.509 ns, ``clk_ring`` 1.080 and 0.295 ns, idle power 11.2%,
  2,976 of 2,976 SRAM pins with a diode, ``PASS antenna-strict: 0 gates
  over an antenna limit by the stricter deck``, no detoured clock net, and
  ``PASS ir-share VDD: 3.75 mV by sign-off ... + 0.3 mV along the banks'
  straps = 4.05 mV (share 6.0 mV)`` with ``16 of 16 banks have a VDD
  stack on each short VDD! strap``. Views written at 7.8125 ns and their
  periods checked.

The GDS is pictured in runs/release-1.7-base.png (``flow/gds_image.py``).

ECO round on the second base
----------------------------

``make eco`` (07:04 to 07:44, beside the base's sign-off run):

- Before repair -0.132 ns at 7.52 ns; sizing reached +0.0026 ns, so the
  pass also buffered (244 cells, 431 nets routed again): -0.061 ns.
- Six detoured nets on paths under the target routed again
  (``net16167`` 1,516 um for a half-perimeter of 356 um, ``net16395``
  2,135 for 404, ``net16141`` 1,276 for 378, ``net16158`` 882 for 363,
  ``net16152`` 815 for 385, and ``_01559_``): -0.013 ns. Three were then
  detoured (``net16158`` 1,437 um, ``net16152`` 1,170, ``net16167`` 801),
  routed again once more: -0.037 ns, and the same three stayed detoured.
- Electrical mends on bank 11's ``A_DOUT[14]`` and ``A_DOUT[19]``, their
  diodes, two margin diodes (``place13707/A``, ``fanout16689/A``), no
  more look needed.
- End: ``round1: clean by its own extraction: no, worst setup slack
  -0.0378 ns against the target 0.32 ns``; 210 of 37,829 base cells
  changed; no pin within the antenna margin; no electrical miss.

Read with the ECO's final SPEF at the slow corner (a scratch script), the
three paths under 0.35 ns are all of bank 8's read data: ``read_data[22]``
over ``net16158`` (+0.047 ns), ``read_data[25]`` over ``net16152``
(+0.198 ns) and ``read_data[18]`` over ``net16167`` (+0.287 ns). Each
runs from a repeater in the west strip at x = 474 to 487 um to a NAND in
the east strip at x = 757 to 765 um, across banks 10 and 11 (x = 500 to
747 um), where Metal2 to Metal4 are blocked and the only way straight
across is Metal5, the layer whose overflow the global route already
leaves over the middle columns (39 units, 34 on Metal5). On the base
``net16158`` crossed on Metal5 at 365 um. The pass made its driver an
``sg13g2_buf_16`` and its route went to 882 um; on the ECO's final
database it runs 1,437 um, 371 um of it on Metal5 and 637 um on Metal3,
round through the channel between the bank rows at y = 499 um; the
other two also cross mostly on Metal3 (``net16152`` round the top at
y = 976 um, ``net16167`` through the channel at y = 513 um). The first base's round met the same on
``net16141``. The round's reroutes are a draw for those tracks: the
first base ended at +0.082 ns, this one at -0.038 ns, on bases that
differ only round ``hold18585`` and ``held_wdata[16]``.

dma4 and the sign-off runs of the ECO and dma4
----------------------------------------------

``make dma4`` (07:44 to 07:51) on the ECO's final database: the carry gate
``_41407_`` takes bit 0 in place of bit 2, as before; ``dma4: no pin
within 10% of an antenna limit on the final wires``, ``dma4: 0
electrical misses on the final wires``; -0.038 ns at 7.52 ns, as the ECO.

``make signoff-eco`` and ``make signoff-dma4`` with ``--record`` (from
07:45 and 07:51, 5 jobs each): every check that ended passed but one
(ECO: lock, design, size, structure, placement, equiv, grid, frozen,
antenna, macros, lvs, parasitics, electrical, corners, crossings; dma4
the same and routing), and both failed ``slack``::

    fail setup/func/slow_1p08V_125C: -0.037819 ns (at least 0),
    u_crossbar.g_bank[8].u_bank.u_sram.u_macro/A_DOUT[22] to
    u_crossbar.g_bank[8].u_bank.read_data[22]$_DFF_P_/D; 1 of 9594
    endpoints miss, by 0.03782 ns in all

the figure of the round's own extraction to the picosecond. Both runs were
stopped at 10:12, with ``ir``, ``power``, ``clocks``, ``drc``, ``bench``,
``coverage``, ``mutants`` and the rest not ended, since their verdict
could no longer be a pass and the records had to be written. No own script and no
view was run on these two databases. Release 1.6's ECO and dma4 stay the
hand-off.

