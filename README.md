# Creede-TCM

Creede-TCM is the 16 KB data memory of the baseband DSP, in IHP SG13G2. Each
cycle it serves one packet of up to four load/store slots and one 64-bit AXI4
DMA beat, through a crossbar of ten request lanes to sixteen 256x32 SRAM
banks, and a register ring on its own 20 MHz clock holds the bank enables and
the per-slot conflict counters. The base revision closes at 128 MHz
(7.8125 ns); a timing ECO with no RTL change then takes it to 133 MHz
(7.52 ns). Revision dma4, a change of function in metal on the 133 MHz
database, grants a refused DMA beat first priority after four refused
cycles in place of eight.

<img src="runs/floorplan.png" width="320" alt="Floorplan of creede_tcm: sixteen numbered banks in four upright columns, standard-cell density in grey, pin marks on the west, north and south edges">

*The final database (base/6_final.odb) of release 1.6, the RTL of commit
3fcf7ae with the flow of bc1a029, drawn by `make picture`
(flow/floorplan_picture.py); releases 1.5 and 1.6 keep release 1.4's
fifth layout's floorplan and placement up to the clock tree.
The sixteen banks stand in four upright columns, and the dark bar on each
bank is its pin edge, which faces one of the two logic strips. The grey levels give the
placed standard-cell area per 40 um bin over the row area, in steps of 20%
from below 20% (lightest) to 60% and more (darkest). The white rims around
the banks are their 10 um keep-outs. The red marks are the pins, labelled
by port group. Release 1.6's routed base GDS is pictured in
runs/release-1.6-base.png (flow/gds_image.py).*

**Status: release 1.6, RTL of release 1.4 (3fcf7ae), with the antenna diodes at the SRAM pins and the clock nets' detours routed again. All three revisions sign off (SIGNOFF PASS for the base, the 133 MHz ECO and dma4), and their `clk_core` trees meet the insertion and skew targets. Listed misses: the block's IR-drop share (6.73 mV against 6.0 mV), the ECO's setup margin (+0.220 ns against 0.32 ns), the ECO's slack with the kit's cell Liberty 0.1.4 (+0.060 ns, 4 ps under the +0.064 ns listed before), the nets that the ECO rewires, and two gates of one hold buffer's input at 200.4 against 200 by the stricter antenna deck in the base (the ECO and dma4 GDS read none).**

**Release 1.7, in progress: the base revision is signed off with every
own script; its ECO round misses 7.52 ns, so release 1.6 stays the
hand-off of all three revisions (runs/release-1.7.rst).** Release 1.7
keeps the RTL (3fcf7ae) and release 1.6's flow, with three changes:

- One more `VDD` stripe, over the west column's short `VDD!` straps,
  which the regular stripes miss, drawn by the clean stage on the routed
  database (`flow/grid_eco.py`) with a stack on each strap it crosses;
  the nets at the new stacks are routed again. That takes the strap
  estimate of `make ir-share` from 3.0 to 0.3 mV. Drawn in the floorplan
  instead, the stripe changed every later route, and the clock balance's
  first pass took the latest `clk_core` pin from 2.626 to 3.052 ns; that
  run was stopped.
- The antenna margin's diodes after the clean stage's last route, round
  after round, and a guard that stops the clean stage, the ECO round and
  dma4 on any pin within 10% of an antenna limit on their final wires
  (`flow/antenna_margin.tcl`, `make antenna-margin-selftest`). On the
  first base of this release the stricter deck read the two fingers of
  `hold18585`'s input at 200.4, as on release 1.6's base: `check_antennas`
  read that pin at 196.5 on the final wires, brought into the margin by a
  route after the stage's one margin round.
- Electrical mends and the margin's diodes go round together after the
  margin rounds, and the clean stage, the ECO round and dma4 stop on any
  slew, capacitance, fanout or SRAM-output miss left on their final wires
  (`electrical_guard`, `make electrical-guard-selftest`).

The base of record (flow of 9e09ce8, 8 threads): every stage up to the
timing stage is release 1.6's; the clean stage drew the stripe (144
stacks), gave `hold18585` and `hold18837` their margin diodes, buffered
the register output that their route left at 0.3033 pF, and ended with
no router violation, no pin within the antenna margin and no electrical
miss. Whole `signoff run --record`: `SIGNOFF PASS creede_tcm: 29 passed`,
setup +0.161 ns and hold +0.060 ns, 66.0 mW, IR drop 0.31% (3.75 mV on
`VDD`), clock slew 144 ps at the typical corner, port skew 0.352 ns.
`make antenna-strict`: 0 gates over the limit. `clk_core` 2.793 ns of
insertion and 0.509 ns of skew.

The ECO round on that base ends at -0.038 ns at 7.52 ns by its own
extraction, and the whole sign-off runs of the ECO and of dma4 fail
`slack` at that figure (one endpoint, bank 8's `read_data[22]`); they were
stopped before their other checks ended. Its failing paths are bank 8's read data, whose nets run from
repeaters in the west strip to gates east of banks 10 and 11, where the
only straight way across is Metal5, the layer that the global route
already overflows over the middle columns. Nets that the round's pass
routes again lose their Metal5 track and go round the bank row (up to
1,437 um for a half-perimeter of 363 um), and routing them again does not
bring them back. On the first base the same round ended at +0.082 ns,
and release 1.6's at +0.220 ns: which of these nets find a track is a
draw.

Measured on the GDS of release 1.4's fifth layout with the metal and gates
inside the macros, and with a driver or diode counted only from the layer
that joins it, five SRAM address nets stood at 230 to 254 on Metal4
against the limit of 200 (review rows AN-1 to AN-3). Neither the flow's
`check_antennas`, which judges a macro pin by its LEF figures, nor the
kit's antenna deck, which counts a diode joined through any metal for the
whole net, nor sign-off showed them. Release 1.5 puts an antenna diode
within 40 um of every SRAM signal input and of every cell input that an
SRAM output drives (2,976 pins), routes again the nets whose diode joins
the pin's wire too high, and puts a diode beside every pin within 10% of
an antenna limit by `check_antennas` (Creede-TCM specification, Floorplan;
runs/release-1.5.rst). `make antenna-strict` reads each final GDS with a
stricter copy of the kit's deck, written at run time, and `make
macro-diodes` checks the diodes on each final database; both are in `make
own-checks`. On a GDS of the route stage, that deck read 634 gates over the
limit with the diodes taken out and 44 with them; on release 1.6's three
final GDS it reads none on the ECO and dma4 GDS and two gates of one hold buffer's input at 200.4 against 200 on the base GDS (no SRAM pin among them).

Release 1.6 (RTL of 3fcf7ae; flow and ECO round of bc1a029), 8 threads
(runs/release-1.6.rst):

- The route stage's global route left nine clock nets on detours of 539
  to 2,431 um beyond their half-perimeter, and in release 1.5 the repair
  stage's own routes left more (one `u_control` net ran 2,093 um for
  904 um, and sign-off read 561 ps of clock slew at its registers).
  `flow/clock_detours.tcl` routes such clock nets again with every other
  wire kept: before the repair stage's clock step, after each of its
  passes, and in the clean stage. The balance step's chains stop two
  buffers under the latest pin, since a chain's first buffer took up to
  0.36 ns where the step counts 0.13 ns. The balance then added 517
  buffers (936 on release 1.5), and `clk_core` reads 2.790 ns of
  insertion and 0.500 ns of skew (3.095 and 0.830 ns on release 1.5).
  `make clock-detours` fails release 1.5's base on seven nets and passes
  release 1.6's.
- The clean stage mends the slew and capacitance misses that its own
  reroutes leave (it buffered bank 7's `A_BM[0]`, 1.64 ns of slew) and
  gives the pins that a mend moved their diode again.
- The ECO round routes detoured path nets again while their list changes
  and then mends the electrical misses: four detoured nets took its first
  pass from -0.043 to +0.223 ns, and it ends at +0.220 ns at 7.52 ns by
  its own extraction (release 1.5: -0.185 ns).
- `make ir-share` compares sign-off's IR figure plus the 3 mV estimated
  along the banks' straps with the 6.0 mV share; it fails release 1.5's
  base (6.81 mV) and release 1.6's (6.73 mV).

Results:

- Base revision (7.8125 ns), whole `signoff run --record` (17:08 to
  19:28, 5 jobs, beside the ECO round and the other two sign-off runs):
  `SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`. Setup +0.160 ns at the slow corner, hold
  +0.076 ns, both modes, three corners; port skew 0.358 ns; 66.0 mW; IR
  drop 0.31% (3.73 mV); 37,810 placed cells, 604,476 um2 of cell area;
  DRC, LVS, antenna, routing, coverage (99.35% and 98.61%), mutants (29
  of 30, 19 of 20) and bench pass. Own scripts: every floorplan
  and scan line, 98.14% of flops gated, 8 of 8 chains shift, 8 of 8
  outputs known, `clk_core` insertion 2.790 ns and skew 0.500 ns,
  `clk_ring` 1.080 ns and 0.295 ns, idle power 11.2% of busy at the slow
  corner (14.9% on release 1.5), 2,976 of 2,976 SRAM pins with a diode,
  no detoured clock net. Two own scripts fail: `make ir-share` (6.73 mV
  against 6.0 mV) and `make antenna-strict`, which reads two gates over
  the limit, the two gate fingers of the hold buffer `hold18585`'s input
  (net `g_slot[3].u_request.held_wdata[22]`) at 200.4 on Metal4 against
  200; no SRAM pin and no gate that an SRAM drives is over it
  (signoff/pending). Views written at 7.8125 ns and their periods
  checked.
- ECO revision (7.52 ns): whole `signoff run --record` (17:40 to
  20:05): `SIGNOFF PASS creede_tcm-eco: 30 passed; not applicable:
  rebuilt, levels, faults, record`. Setup +0.220 ns at the slow corner,
  hold +0.080 ns, port skew 0.358 ns, 68.5 mW, IR drop 0.30% (3.64 mV),
  the frozen check's items unchanged; the round changed 207 of 37,826
  base cells by its count. Own scripts: every floorplan and scan line, 98.14%
  of flops gated, 8 of 8 chains, 8 of 8 outputs known, `clk_core` 2.781 ns
  and 0.493 ns, idle power 11.2%, every SRAM pin with a diode, `make
  antenna-strict` 0 gates, no detoured clock net; the ECO's comparisons
  find exactly the listed 7 clock and 154 other nets (exit 3 as listed);
  `make ir-share` fails at 6.64 mV. Views written at 7.52 ns.
- Revision dma4 (7.52 ns): whole `signoff run --record` (17:40 to 20:05):
  `SIGNOFF PASS creede_tcm-dma4: 30 passed; not applicable: rebuilt,
  levels, faults, record`, with the ECO's setup, hold, power and IR
  figures; the same carry-gate change as before (`_41407_` takes bit 0).
  Own scripts: as the ECO's, exactly the two expected nets
  changed, 207 of 37,826 base cells (0.547%) over both ECOs, `make
  antenna-strict` 0 gates; `make ir-share` fails at 6.64 mV. Views
  written at 7.52 ns.

Release 1.5 (the diodes at the SRAM pins, on the same RTL) signed off no
revision: its base failed sign-off on one SRAM input's slew and six
register clock pins' slew, its clock tree missed the insertion and skew
targets, and its ECO round ended at -0.185 ns (runs/release-1.5.rst).

Release 1.4 (commit 4172c76) signed off the base revision of its fifth
layout (setup +0.200 ns, hold +0.056 ns, port skew 0.355 ns); its ECO and
dma4 whole sign-off runs had not ended. Its GDS broke the antenna rule at
the five SRAM address nets above, which its checks did not see; its
figures are in runs/release-1.4.rst. It mended the ring crossings still in
flight when `clk_core` stops (review row RC-8; commit 3fcf7ae): the core
synchronizes each bit of the held word and takes a word only when two
samples in a row agree, and holds its copy at 0xFFFF while the ring reset
is seen. The runs `ring` and `ring_reset` fail on release 1.3's RTL (8
and 21 errors) and pass on the mended RTL.

Release 1.3 (commit 6e469ab), on the RTL before RC-8, signed off all three
revisions; the figures come from the whole sign-off runs with `--record`
on the inputs of commits 4de01ef (base) and af102a1 (ECO and dma4).

- Base revision (7.8125 ns), flow of 6b260c5: `SIGNOFF PASS creede_tcm:
  29 passed; not applicable: frozen, rebuilt, levels, faults, record`.
  Setup +0.121 ns at the slow corner (bank 10's SRAM read into bit 3 of
  its read register), hold +0.073 ns at the fast corner, 65.7 mW, IR drop
  0.18% (2.2 mV), DRC and LVS clean, coverage 99.4% of lines and 98.6% of
  branches, mutants 29 of 30 and 19 of 20. The timing stage's route
  stopped at four Metal5 shorts, which the stage `route_clean` routes
  again with every other wire kept.
- Timing ECO (7.52 ns), round of 6f74e36: `SIGNOFF PASS creede_tcm-eco:
  30 passed; not applicable: rebuilt, levels, faults, record`. Setup
  +0.198 ns (bank 10's `A_DOUT[5]` into its read register), hold
  +0.081 ns, 68.2 mW, IR drop 0.19% (2.3 mV), 0.398% of the base's cells
  changed by the frozen check (129 of 34,459 by the round's count). The
  round removes wire-repeater chains on SRAM outputs, reads the
  constraints once its extracted wires are in, and keeps its setup target
  in hold repair: the round of 20edaa6 had chosen the port budgets'
  reference register before the wires, read input paths 65 ps better than
  sign-off, and failed sign-off at -0.051 ns on `slot_addr[43]`
  (runs/eco-rounds.rst, Release 1.3).
- Revision dma4 (7.52 ns): `SIGNOFF PASS creede_tcm-dma4: 30 passed; not
  applicable: rebuilt, levels, faults, record`. The same carry-gate change
  (`_41407_` takes bit 0), exactly the two expected nets changed, setup
  and hold as the ECO's.
- Every own script passes on the three final databases (`make
  own-checks`), and the views of each are written at its own period
  (`make views`, `make views-period`). A CI dry run of b25a2ab passed in
  31 minutes.

Release 1.2 (commit 11117de) signed off all three revisions of the RTL
before release 1.3's mend; its figures are in runs/release-1.2.rst.

## Targets and results

Figures name their run. "Release 1.6" is the layout of the RTL of 3fcf7ae
with the flow and ECO round of bc1a029: each revision's whole `signoff
run` with `--record`, the ECO round's own extraction, and the own scripts
on each final database (runs/release-1.6.rst). "Mended RTL" is `signoff
run --only design,bench,coverage,mutants` on the RTL of this release.
Release 1.5's figures are in runs/release-1.5.rst, release 1.4's in
runs/release-1.4.rst.

| Target (specification) | Base revision, 7.8125 ns | ECO revision, 7.52 ns | dma4, 7.52 ns | Run |
|---|---|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | same RTL | patched bench | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | same RTL | patched bench | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.35% and 98.61% | same RTL (99.35% and 98.61%) | patched RTL: 99.35% and 98.63% | release 1.6, `signoff run`, coverage; mended RTL in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; survivors #18 and #105 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 (patched RTL) | release 1.6, `signoff run`, mutants; in CI |
| Global route without overflow | **39** (Metal5 34, over the middle columns) | | | release 1.6 (global route stage of release 1.5) |
| Detailed route without violations | 0 | 0 | 0 | release 1.6, `signoff run`, routing and drc |
| Antenna rule, measured in the GDS with the SRAMs' own metal and gates | **2 gates at 200.4** against 200 (one hold buffer's input, no SRAM pin) | 0 gates | 0 gates | release 1.6, `make antenna-strict` |
| Setup and hold at the slow and fast corners | setup +0.160 ns, hold +0.076 ns, both modes, three corners | setup +0.220 ns, hold +0.080 ns, both modes, three corners | as the ECO | release 1.6, `signoff run`, slack |
| ECO setup margin 0.32 ns by the round's extraction | | **+0.220 ns** (release 1.2 listed +0.220 ns) | as the ECO | ECO round |
| ECO setup slack with the kit's cell Liberty 0.1.4 | | **+0.060 ns** (release 1.2 listed +0.064 ns) | | `scripts/margin_terms` |
| Slew, capacitance and fanout limits | pass | pass | pass | release 1.6, `signoff run`, electrical |
| Clock slew at the typical corner, at most 150 ps | pass | pass | pass | release 1.6, `signoff run`, clocks |
| Clock insertion delay at most 3.0 ns | 2.790 ns for `clk_core`, 1.080 ns for `clk_ring` | 2.781 ns and 1.080 ns | 2.781 ns and 1.080 ns | release 1.6, `make clock-tree-report` |
| Clock skew at most 0.6 ns | 0.500 ns and 0.295 ns | 0.493 ns and 0.295 ns | 0.493 ns and 0.295 ns | as above |
| No detoured clock net | none of 1,954 | none of 1,954 | none of 1,954 | release 1.6, `make clock-detours` |
| Scan shift through every chain of the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | release 1.6, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 | all 8 | all 8 | release 1.6, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 98.14% (77 ungated) | 98.14% | 98.14% | release 1.6, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | every floorplan and scan line passes | every line passes | every line passes | release 1.6, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load, slow corner | 11.2% | 11.2% | 11.2% | release 1.6, `make idle-power` |
| ECO: cells changed at most 4% of the base's | | 207 of 37,826 by the round's count | 207 of 37,826 over both ECOs (0.547%) | ECO round; `make eco-cumulative-cells` |
| Full-load power (sign-off, typical corner) | 66.0 mW | 68.5 mW | 68.5 mW | release 1.6, `signoff run`, power |
| Static IR drop within the block's share, 0.5% (6.0 mV) of 3% with the banks' straps | **6.73 mV** (sign-off 3.73 mV, 0.31%) | **6.64 mV** (sign-off 3.64 mV, 0.30%) | **6.64 mV** (as the ECO) | release 1.6, `signoff run`, ir; `make ir-share` |
| DRC and LVS | clean (no waiver; density not checked) | clean | clean | release 1.6, `signoff run`, drc and lvs |
| Whole `signoff run`, both modes, three corners | SIGNOFF PASS: 29 passed (`--record`) | SIGNOFF PASS: 30 passed (`--record`) | SIGNOFF PASS: 30 passed (`--record`) | release 1.6, `signoff run` |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to
DR-10, SR-1 to SR-3, the first layout's LF-1 to LF-4, the floorplan
review's FP-1 to FP-7, RF-1 and RF-2, the release 1.0 review's RV-1 to
RV-6, the dma4 review's DM-1 to DM-4, and the ring crossings' RC-1 to
RC-8); the reference model and the two Murphi models (`make model`, and
`make dma4-model` on the patched copy); the RTL with the mended crossings,
including those still in flight when `clk_core` stops;
the testbench with twelve runs, coverage and mutants in CI, including every
slot counter's wrap, and its idle-gate run (`make idle-gates`, whose
self-test catches the mutants `|load_c2` stuck at 1 and the C3 gate's
`~rst_n` inverted); constraints by mode; the
upright-bank floorplan with its check and self-test; the stall rework,
proved equal to the logic before it by k-induction (runs/stall-proof.rst);
the flow from synthesis to a GDS with its three stages on the routed
database; the ECO's own comparisons, exact to the listed nets, and the idle
power at the slow corner, each with its self-test; releases 1.0 to 1.3,
each signed off on the RTL of its time (runs/release-run.rst,
runs/release-1.1.rst, runs/release-1.2.rst, runs/release-1.3.rst), release
1.3 with the mended ring crossings in all three revisions; release 1.4's
base revision on the RTL that mends crossings in flight at a clock stop
(fifth layout, SIGNOFF PASS with every own script), whose GDS however
carries the SRAM antenna faults of review row AN-1; the antenna diodes at
the SRAM pins and the two checks that measure them (`make macro-diodes`,
`make antenna-strict`, with their self-tests); release 1.6's base
revision, SIGNOFF PASS with every own script but the IR-drop share, its
clock tree within the insertion and skew targets and no detoured clock
net (`make clock-detours`); release 1.6's ECO and dma4 revisions, SIGNOFF
PASS each, the ECO at +0.220 ns at 7.52 ns; the integration notes on
supplies (the IR-drop limit shared out) and metal fill; the electrical
guard that ends the clean stage, the ECO round and dma4, with its
self-test on release 1.7's base; the VDD stripe over the west column's
short `VDD!` straps in the flow, and `make ir-share` reading the stacks
from the final database (self-tests in `make check-selftest`); the
antenna margin's diodes after the clean stage's last route and its guard
(`make antenna-margin-selftest`); release 1.7's base revision, SIGNOFF
PASS with every own script, the stricter antenna deck (0 gates) and the
IR-drop share included.

Open, in order:

- Release 1.7's ECO and dma4 revisions: the ECO round on release 1.7's
  base ends at -0.038 ns at 7.52 ns by its own extraction (release 1.7,
  above; signoff/pending, eco-setup-margin), so release 1.6 stays the
  hand-off of all three revisions. The cause is the Metal5 crossing over
  banks 10 and 11 that bank 8's read nets need; a mend has to give those
  nets their crossing (their gates placed west of the middle columns, a
  channel between banks 10 and 11, or the round keeping the base's wires
  on nets that cross the columns), which is a new layout or a new round,
  not run yet.
- The stricter antenna deck on the hand-off: on release 1.6's base GDS two
  gates, the two gate fingers of the hold buffer `hold18585`'s input (net
  `g_slot[3].u_request.held_wdata[22]`), read 200.4 on Metal4 against
  200; the ECO and dma4 GDS read none, and no SRAM pin or gate that an
  SRAM drives is over the limit in any of the three (signoff/pending,
  antenna-strict). `check_antennas` read that pin at 196.5 on the final
  wires, within the 10% margin, after a route that came after the clean
  stage's margin round; release 1.7's clean stage gives the margin's
  diodes after its last route, and its base GDS reads 0 gates.
- Static IR drop against the block's 0.5% share: sign-off reads 3.73 mV
  (0.31%) on `VDD` on release 1.6's base, at the clock tree's buffers in
  the die's middle (3.8 mV on release 1.5, 2.2 mV on release 1.3). Added
  to the estimated 3 mV along the straps of the four banks that no `VDD`
  stripe crosses, that is 6.73 mV against the share's 6.0 mV, so the block
  takes 0.56% and leaves the chip 2.44% (`make ir-share` fails;
  signoff/pending, ir-share; Creede-TCM integration, Supply). The two
  drops are at different places, and no run has measured them together.
  The flow now draws a `VDD` stripe over the west column's short straps,
  which takes the estimate to 0.3 mV: on release 1.7's base sign-off
  reads 3.75 mV, 4.05 mV with the straps, within the share; release 1.7's
  ECO and dma4 are not signed off.
- The ECO's setup margin: the specification derives 0.32 ns; release
  1.6's round reads +0.220 ns at 7.52 ns by its own extraction, the figure
  that release 1.2 listed (signoff/pending, eco-setup-margin). The
  margin's extraction and fill term reads 0.171 ns on release 1.6's ECO
  at 7.52 ns, against the 0.265 ns of release 1.1's base that the margin
  takes (runs/margin-terms.rst); the margin was not derived again.
- The cell Liberty: the flow and sign-off read the platform's copy
  (revision 0.1.3). The kit's own revision 0.1.4 reads release 1.6's ECO
  0.161 ns lower, at +0.060 ns, 4 ps under the +0.064 ns that release 1.2
  listed (signoff/pending, eco-kit-liberty; `scripts/margin_terms`). The
  integration notes tell the chip team.
- The nets that the ECO rewires: 7 clock nets and 154 nets outside the
  changed cells' nets got new wires on release 1.6 (release 1.2: 3 and
  140), named in signoff/eco_rewired_nets.
- The base flow's own stages time the ports against a reference register
  written into their SDC before the wires (`u_axi.u_aw_hold.count[0]`),
  6 ps later than sign-off's on the base's parasitics, so they read input
  paths slightly pessimistic; the ECO round and dma4 now choose it after
  the wires (runs/eco-rounds.rst, Release 1.3).
- Revision dma4 departs from the statement of work's rule that the DMA
  port is granted after eight refused cycles (review row DM-1); the base
  and ECO revisions keep it.
- The project's testbench does not pin the wait limit in its `forced_dma`
  run, so it passes on dma4's RTL too; its `dma_split_grant` run fails
  there, and the patched testbench checks the cycle exactly. The stall
  proof was not repeated on the patched arbiter.
- Metal5 over the middle columns: the first global route ends with 39
  units of overflow on release 1.6's layout (its global route stage is
  release 1.5's), as on release 1.4's fifth, 34 of them on Metal5 (150 on
  release 1.3's layout, 65 in release 1.2); detailed routing ends clean.
  That congestion is where the global route sends clock nets round
  detours, which the later stages now route again
  (`flow/clock_detours.tcl`); the repair stage took 2 hours 6 minutes,
  most of it in the plain global routes that give those nets guides.
- Antenna estimate: the clean stage judges where each SRAM pin's diode
  joins its wire from the routed database and the LEF's figures
  (`flow/diode_joins.py`); bank 11's `A_DIN[13]` keeps 150 um of Metal2 in
  the keep-out along its bank's pin edge, estimated at 175 against 200.
  Only `make antenna-strict` measures the GDS, and it takes 6 to 15
  minutes a revision.
- Mutant survivors on the mended RTL: #105, `|load_c2` stuck at 1 (#107
  in the draw of release 1.3; the sign-off tool's benches may not reach inside
  the design, so the idle-gate probes run as a bench of their own) and, new
  with the mended crossings, #18, the ring's core-reset catcher stuck
  running. That mutant lets the core reset's cleared request arrive as a
  snapshot at the reset's start, with the same counts as the last one and
  within the four ring cycles that the interface allows a snapshot on its
  way, so no port shows it; no probe bench catches it yet.
- Weaknesses of the crossing tests, found by an independent probe bench
  that was not committed: a copy of the RTL whose ring reset also clears
  the snapshot acknowledge passes `ring_reset` (only `ring_counters`
  catches it). `clk_ring` stopped and both resets overlapping were not
  simulated.
- Weaknesses found so far: the stall path is sensitive to placement; slot
  0's counter wrap is a bench run of its own (`make counter-wrap-slot0`, in
  CI) that gate-level simulation and the mutants do not repeat; the
  placer's `improve_placement` is off (it crashes on this floorplan); in
  release 1.6's layout four banks take `VDD!` through their four
  full-length straps only (release 1.7 adds a stripe over their short
  straps); the clock balance is sensitive to how its passes route the
  tree's upper nets again (a stripe drawn in the floorplan took its
  latest pin over 3.0 ns; runs/release-1.7.rst); the ECO round's result
  rests on which of bank 8's read nets find a Metal5 track over banks 10
  and 11 when it routes them again (+0.220, +0.082 and -0.038 ns on three
  bases that differ only in a few nets); no run has
  timed the block with real fill (the margin covers the flow's fill rules,
  counted as grounded); the ir check judges the block against the whole 3%,
  and `make ir-share` adds an estimate, not a measurement, of the drop
  along the banks' straps; OpenSTA counts no capacitance miss
  under about 1 fF, so the stages check the SRAM outputs themselves with a
  3% margin; the repair stage keeps its own copies of the pass procedures
  and of the extraction, as its run of record used them; on the third
  layout the two `u_control` clock gates read 0.50 ns of slew at their
  clock pins at the typical corner, which sign-off's clock slew item does
  not count (not read again since); the balance step bridges the built
  tree's 1.3 ns of spread (1.312 to 2.619 ns on release 1.6) with chains
  of `sg13g2_buf_4` (517 buffers), which cost clock power and may add to
  the drop in the die's middle; the tree builder's leaf nets below
  some clock gates run up to 600 um.

## RTL freeze

The RTL is frozen from the commit that adds this section. The 48% rule on
its first synthesis (22,485 cells, 364,914 um2, beside 791,816 um2 of macros)
gives a die of 1247.52 x 1988.28 um (2,480,419 um2) and a core of
1227.36 x 1965.60 um (2,412,499 um2), which now stand in the locked limits
as a die-area goal.
After freeze an RTL change needs a reason from a report, a review or a
failing test. Creede-TCM is one level, so flat timing is the sign-off
command's own timing. One such change, unit clock gates at the root of the
tree for idle power, was made and withdrawn again (review row RF-1,
runs/idle-unit-gates.rst). A second, the mended ring crossings, came from
failing cases of the crossings after release 1.2 (review rows RC-1 to
RC-5) and changed `tcm_ring`, `creede_tcm`'s connection of it, and the new
`tcm_event_sync`. A third, after release 1.3, came from failing cases of
crossings still in flight when `clk_core` stops (RC-8) and changed
`tcm_ring` and `tcm_sync`, which takes a width.

## Using it

The test command is `make test`: it runs `signoff run signoff/creede_tcm.toml
--only lock,design,bench,coverage,mutants`. `.ci/run` runs three lanes side
by side, each into its own log in build/ci/, and fails when any of them fails:

- `make test` with 12 sign-off jobs, then, on the bench that it built,
  slot 0's counter wrap (`make counter-wrap-slot0`) and the clock-gate
  idle run with its self-test (`make idle-gates`, `make idle-gates-selftest`)
- the flow through global placement (`make ci-place`), early sign-off on that
  database (`make ci-early`) and the floorplan and scan check
  (`make check-floorplan`)
- that check's self-test (`make check-selftest`, with the cases of the
  diode check, the stricter antenna deck, the clock-detour check and the
  IR-drop share), the views' period check's
  self-test (`make views-period-selftest`), then the stall proof and its
  self-test (`make stall-proof`, `make stall-proof-selftest`); beside them,
  revision dma4's patched testbench on its patched RTL (`make dma4-bench`,
  short runs), the project's testbench failing there as it must (`make
  dma4-bench-unpatched`) and slot 0's counter wrap on the patched copy
  (`make dma4-counter-wrap`)

A dry run of commit ed5ffaa in a clean clone with an empty build/ and an
empty HOME passed in 50 minutes on the shared 15-core machine, under `nice`
beside the clean stage of release 1.7's second base (8 threads); commit
9e09ce8 after it changes only the clean stage and the ECO round, which CI
does not run. One of commit
8be8319, with nothing else running, passed in 44 minutes (`make test` 35
of them). Against the project's aim of 20 minutes this is long.

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants |
| `make model`, `make model-test` | Murphi models (needs the rumur package) and the reference model's tests |
| `make place`, `make cts`, `make grt`, `make route`, `make route-eco`, `make route-timing`, `make finish` | flow stages to the GDS, redone when their inputs' content changes; `route-eco` is the repair on the routed database, `route-timing` the timing repair after it |
| `make eco` | the 133 MHz ECO rounds (eco/) on a copy of the base's routed database |
| `make dma4-source`, `make dma4` | revision dma4: the patched copy of the RTL, testbench and models in build/dma4, then the patched RTL's synthesis and the change in metal on a copy of the ECO's final database (`eco/dma4.py`) |
| `make dma4-model`, `make dma4-model-test`, `make dma4-bench`, `make dma4-bench-unpatched`, `make dma4-counter-wrap` | the patched models' checks, the patched testbench on the patched RTL, the project's testbench failing on it, and slot 0's counter wrap on the patched copy |
| `make views` | GDS, LEF, Liberty and SPEF per corner and SDC per mode of one revision (`VIEWS_VARIANT`), into build/views/ |
| `make grt-trial` | a global route of the placed database and nets against tracks at the busiest cross-sections (floorplan comparison) |
| `make signoff` | the three revisions: the flow to the GDS, the ECO rounds and the dma4 change, the whole `signoff run` on each configuration, the own checks on each database and each revision's views |
| `make stall-proof`, `make stall-proof-selftest` | k-induction proof that the stall and grants of the frozen RTL equal those of the logic before the pairwise bank match (runs/stall-proof.rst), and its failure on a planted fault |
| `make counter-wrap-slot0`, `make counter-wrap-selftest` | slot 0's conflict counter through its wrap, a bench run too long for sign-off, and its failure on a copy of the RTL whose slot 0 counter saturates |
| `make picture` | the floorplan picture above, from the final database (`PICTURE_ODB`), into runs/floorplan.png |
| `make check-floorplan`, `make gated-flops` | the project's own floorplan, scan and gating checks |
| `make macro-diodes`, `make antenna-strict` | an antenna diode within 40 um of every SRAM signal input and every cell input that an SRAM output drives, on the final database; the final GDS by a stricter run-time copy of the kit's antenna deck, which counts the metal and gates inside the macros and a diode only from the layer that joins it (about 6 to 15 minutes); their self-tests are in `make check-selftest` |
| `make own-checks` | the own scripts on the final database: outline and layers, gated flops, scan shift, four-state simulation, clock trees, idle power, the SRAM pins' diodes, the stricter antenna deck on the GDS, detoured clock nets and the IR-drop share from the variant's sign-off report; with `CHECKS_VARIANT=eco` also the two comparisons below, and with `CHECKS_VARIANT=dma4 ECO_VARIANT=dma4` those against dma4's start with its two expected nets, and the cells changed over both ECOs (`make eco-cumulative-cells`) |
| `make clock-detours`, `make ir-share` | no clock net of the final database whose wire runs more than twice its pins' half-perimeter and 300 um beyond it; sign-off's IR figure on each rail (build/signoff/NAME/report.json, or `IR_SHARE_REPORT`) plus the estimate along the banks' own `VDD!` straps against the block's 6.0 mV share (Creede-TCM integration, Supply): 3.0 mV when a bank's short straps lack a `VDD` stack from TopMetal1 in the final database, else 0.3 mV; their self-tests are in `make check-selftest` |
| `make antenna-margin-selftest` | the antenna margin's guard that ends the clean stage, the ECO round and dma4 (a pin within 10% of an antenna limit by `check_antennas` on the final wires stops the stage), run on a final database as it is (must pass) and on a copy with its margin diodes taken out (must stop); `FLOW_VARIANT` names the database |
| `make electrical-guard-selftest` | the electrical guard that ends the clean stage, the ECO round and dma4 (slew, capacitance, signal fanout and SRAM-output misses on the final wires stop the stage), run on a final database as it is (must pass) and on a copy with its SRAM inputs' buffers made `sg13g2_buf_1` (must stop); `FLOW_VARIANT` names the database |
| `make eco-wire-diff`, `make eco-frozen-check` | the ECO's final database against its frozen start (`ECO_START_ODB`, `ECO_FINAL_ODB`): routed wires net by net, failing on a changed clock net or a changed net that no changed cell touches unless signoff/eco_rewired_nets names it; the grid's special wires and vias on every layer, the ports' pins, the clock nets' cells and wires and the macros' placement |
| `make eco-rewired-nets` | the list of nets that the ECO rewires, signoff/eco_rewired_nets, written again from a run (scripts/list_rewired_nets) |
| `make idle-power`, `make idle-power-selftest` | idle standard-cell power at the slow corner against 15% of full load (the typical figure beside it), and its failure with the limit lowered and with a slow Liberty missing |
| `make eco-wire-diff-selftest`, `make eco-frozen-selftest` | their failure on copies of a routed database (`ECO_SELFTEST_ODB`, the frozen start by default) with one signal wire, clock wire, rail, grid shape or via, pin, clock buffer or macro changed, alone and beside a listed miss, their pass as listed on the listed miss alone, and their pass on unchanged copies |

The two ECO comparisons came after release 1.0, and the own checks of that
release did not include them. Both exit 0 for no difference, 3 when exactly
the listed nets have new wires, 1 for any other difference and 2 when they
cannot run, and `make` lets exit 3 through only while signoff/pending has
the check's row. Their self-tests (18 and 25 cases) passed on the new
base's routed database and on the ECO's start. On the ECO's database both
find exactly the listed nets (runs/eco-rounds.rst).

Tools: the `signoff` command (sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout and rumur,
as installed on this machine.

## Layout of the repository

`rtl/` RTL, one module per file. `tb/` testbench. `model/` reference model
and Murphi models. `constraints/` SDC by mode. `flow/` ORFS settings and
hooks. `scripts/` the project's own checks. `signoff/` sign-off
configuration and locked limits. `doc/` specification, interface chapter and
review table. `runs/` run records.
