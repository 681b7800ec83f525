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

*The final database (base/6_final.odb) of the release 1.4 base flow, the
RTL of commit 3fcf7ae with the flow of abb8ba5, drawn by `make picture`
(flow/floorplan_picture.py).
The sixteen banks stand in four upright columns, and the dark bar on each
bank is its pin edge, which faces one of the two logic strips. The grey levels give the
placed standard-cell area per 40 um bin over the row area, in steps of 20%
from below 20% (lightest) to 60% and more (darkest). The white rims around
the banks are their 10 um keep-outs. The red marks are the pins, labelled
by port group. The routed GDS picture runs/route-timing.png is of release
1.2's base (runs/route-timing.rst).*

**Status: release 1.4 not signed off. The RTL mends the enable crossing for an update or ring reset still crossing when `clk_core` stops (review row RC-8), and its testbench, coverage and mutants pass. Of its four full layouts, the third (the committed flow) mends the three sign-off misses of the second (a reset catcher at a scan chain's end, clock pins over the typical slew limit, the die over the frozen area) but fails sign-off's port skew and misses the specification's clock insertion, skew and idle-power targets, and its 133 MHz ECO ends at -0.092 ns; the fourth, a trial tree without latency balancing, missed skew further. The signed-off figures below are release 1.3's, of the RTL before this mend.**

An update, or a short ring reset, that was half way through its
synchronizer when `clk_core` stopped completed after the restart and
loaded the live held word, so an update written during the stop was in
force from the first or second cycle after the restart, where the
interface holds the old word through the second. Loads of a bank that the
old word still held off returned data, and loads and stores of a bank that
the new word switched off returned 0 or were lost. The core now
synchronizes each bit of the held word and takes a word only when two
samples in a row agree, and holds its copy at 0xFFFF while the ring reset
is seen (commit 3fcf7ae, Creede-TCM specification, Clock-domain
crossings). The runs `ring` and `ring_reset` gained these cases, for zero
to seven core edges before the stop; on release 1.3's RTL they fail (8 and
21 errors), on the mended RTL they pass (runs/release-1.4.rst). With
`signoff run --only design,bench,coverage,mutants` on the mended RTL:
coverage 99.35% of lines and 98.61% of branches, mutants 29 of 30 and 19
of 20.

The mended RTL was laid out from synthesis four times
(runs/release-1.4.rst):

- Fixing the bank read registers at their SRAM outputs before global
  placement left 693 units of global-route overflow and -1.0 ns after the
  repair stages; taken back.
- The flow of release 1.3, with a timing-stage buffer beside weak gates on
  long wires of failing paths (abb8ba5): `SIGNOFF FAIL creede_tcm: 26
  passed; failed: crossings, clocks, goals` (setup +0.215 ns, hold
  +0.058 ns). The ring-reset catcher ended scan chain 2, six `u_control`
  clock pins read 202 ps against 150 ps at the typical corner, and the
  outline, derived from the grown synthesis, was 1.44 um wider than the
  frozen die. Its ECO ended at +0.057 ns at 7.52 ns with 8 clock and 149
  other nets rewired, and failed the same three items.
- The flow of aa68895: the frozen outline (dd30ae7), catchers stitched
  before their synchronizers (bf7520f), and repair and timing stages that
  keep the routed wires and route again only the nets that a pass changed
  (09ed7f7, aa68895), since the repair stage's full reroute had given that
  clock net 0.366 ns of slew after its clock step had judged it at
  0.148 ns. Global routing ended with 46 units of overflow, the timing
  stage at +0.206 ns at 7.8125 ns, and the floorplan check passed 15 of 15
  items. The worst register clock pin reads 113 ps at the typical corner
  (own OpenSTA query on sign-off's parasitics). But the tree builder's
  latency balancing against the SRAMs' insertion delay put 144 delay
  buffers into `clk_core`, and the own scripts failed insertion 3.390 ns
  (limit 3.0), skew 0.869 ns (limit 0.6) and idle power 16.7% of busy
  (limit 15%). Its whole sign-off run ended `SIGNOFF FAIL creede_tcm:
  28 passed; failed: clocks` on port skew, 0.577 ns against 0.5 at the
  slow corner; crossings, goals and the clock slew passed, with setup
  +0.195 ns, hold +0.063 ns, 70.4 mW, DRC and LVS clean. Bank 10's SRAM
  clock came 0.9 ns after its read registers', and the ECO round ended at
  -0.092 ns at 7.52 ns, so that revision was not signed off.

A fourth layout built the tree without the builder's latency balancing
(daa61a8): its ungated registers stayed at 1.34 ns while the balance step
lifted the gated groups and the SRAMs to 3.16 ns, so `clk_core` read
3.161 ns of insertion and 1.823 ns of skew and `clk_ring` 0.701 ns of skew;
its ECO round ended at +0.116 ns. The setting was taken back (4e07007).
The round of the ECO on the second layout's database, in a trial at 4
threads, rewired 4 clock nets and 148 others with aa68895's passes (8 and
149 in its run of record). Until a layout of the present
flow is signed off, release 1.3's views remain the hand-off.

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

Figures name their run. "Release 1.3" is the build of the RTL before RC-8:
the whole `signoff run` of each revision, the flow's and the ECO round's
own extraction, and `make own-checks` on each final database
(runs/release-1.3.rst). "Mended RTL" is `signoff run --only
design,bench,coverage,mutants` on the RTL of this release.

| Target (specification) | Base revision, 7.8125 ns | ECO revision, 7.52 ns | dma4, 7.52 ns | Run |
|---|---|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | same RTL | patched bench | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | same RTL | patched bench | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.35% and 98.61% | same RTL | 99.4% and 98.6% (patched RTL, release 1.3) | mended RTL, `signoff run`, coverage; in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; survivors #18 and #105 | same | 29 of 30 and 19 of 20 (release 1.3) | mended RTL, `signoff run`, mutants; in CI |
| Global route without overflow | **150** (Metal5 139, over the middle columns) | | | release 1.3 |
| Detailed route without violations | 0, after `route_clean` | 0 | 0 | release 1.3 |
| Setup and hold at the slow and fast corners | setup +0.121 ns, hold +0.073 ns, both modes, three corners (flow: +0.111 and +0.080 ns) | setup +0.198 ns, hold +0.081 ns (round: the same); the specification's ECO margin is 0.32 ns (**listed miss**) | as the ECO | release 1.3, `signoff run`, slack |
| Clock insertion delay at most 3.0 ns | 2.931 ns for `clk_core`, 1.181 ns for `clk_ring` | 2.926 ns and 1.182 ns | 2.926 ns and 1.182 ns | release 1.3, `make own-checks` |
| Clock skew at most 0.6 ns | 0.430 ns and 0.110 ns | 0.425 ns and 0.110 ns | 0.425 ns and 0.110 ns | as above |
| Scan shift through every chain of the final netlist | 8 of 8 | 8 of 8 | 8 of 8 | as above |
| No control output unknown after reset (four-state, Icarus) | all 8 | all 8 | all 8 | as above |
| Flops behind clock gates, at least 95% | 99.10% (37 ungated) | 99.10% | 99.10% | as above |
| Outline 1.6:1 from 48% starting utilization | 15 of 15 floorplan and scan lines | 15 of 15 | 15 of 15 | as above |
| Idle standard-cell power at most 15% of full load, slow corner | 13.1% (13.8% typical) | 13.1% at 7.52 ns | 13.1% | as above |
| ECO: cells changed at most 4% of the base's | | 0.398% by the frozen check; 129 of 34,459 by the round's count | no cell; 0.374% over both ECOs | release 1.3, `signoff run`, frozen and goals; own scripts |
| Full-load power (sign-off, typical corner); static IR drop, 0.5% share of 3% | 65.7 mW; 0.18% (2.2 mV) | 68.2 mW; 0.19% (2.3 mV) | 68.2 mW; 0.19% (2.3 mV) | release 1.3, `signoff run`, power and ir |
| DRC and LVS | clean (no waiver; density not checked) | clean | clean | release 1.3, `signoff run`, drc and lvs |
| Whole `signoff run`, both modes, three corners | SIGNOFF PASS, 29 passed (`--record`) | SIGNOFF PASS, 30 passed (`--record`) | SIGNOFF PASS, 30 passed (`--record`) | release 1.3, `signoff run` |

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
1.3 with the mended ring crossings in all three revisions; the integration
notes on supplies (the IR-drop limit shared out) and metal fill.

Open, in order:

- Release 1.4's layout: the third layout met the three sign-off items
  that the second missed, but failed sign-off's port skew (0.577 ns
  against 0.5) and missed the specification's clock insertion
  (3.390 ns against 3.0), skew (0.869 ns against 0.6) and idle power
  (16.7% against 15%), and its ECO ends at -0.092 ns at 7.52 ns. Its
  tree builder pads the register trees to the SRAMs' own clock insertion
  (144 delay buffers); without that padding (fourth layout) the ungated
  registers stay early, since the balance step lifts only clock-gate
  groups. A tree that meets insertion, skew and idle power with the SRAMs
  clocked no later than their read registers, then the ECO round, dma4
  and the whole sign-off of the three revisions with every own script,
  remain to be done.
- The three ECO figures that release 1.2 reached are not reached on any
  layout of the mended RTL: setup +0.057 ns (second layout), -0.092 ns
  (third) and +0.116 ns (fourth) against release 1.2's +0.220 ns and the specification's margin
  of 0.32 ns; 8 clock and 149 other nets rewired on the second layout
  (release 1.2: 3 and 140); the kit's cell Liberty 0.1.4 read -0.054 ns on
  the second layout's ECO (release 1.2: +0.064 ns; `scripts/margin_terms`,
  runs/margin-terms.rst, Release 1.4). Until a new layout is signed off,
  the other figures in this list are release 1.3's.
- The ECO's setup margin: +0.198 ns at sign-off and by the round's
  extraction, against the 0.32 ns that the specification derives
  (signoff/pending, eco-setup-margin). The worst path is bank 10's SRAM
  read into its read register.
- The cell Liberty: the flow and sign-off read the platform's copy
  (revision 0.1.3). On release 1.3's ECO the kit's own revision 0.1.4
  reads the worst setup slack 0.206 ns lower, at **-0.008 ns**, so the ECO
  misses 7.52 ns with it (`scripts/margin_terms`, runs/margin-terms.rst);
  the base was not measured on the new layout. The integration notes tell
  the chip team.
- The ECO's wires: 13 clock nets and 143 nets outside the changed cells'
  nets get new wires from the router's repair iterations (release 1.2: 3
  and 140), named exactly in signoff/eco_rewired_nets and listed in
  signoff/pending (eco-wire-diff and eco-frozen-check).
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
- Metal5 over the middle columns: global routing ends with 150 units of
  overflow there on release 1.3's layout (65 in release 1.2, 40 of 46 on
  release 1.4's third layout), and release 1.3's timing stage left four
  shorts there, which `route_clean` mends.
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
  placer's `improve_placement` is off (it crashes on this floorplan); four
  banks take `VDD!` through their four full-length straps only; no run has
  timed the block with real fill (the margin covers the flow's fill rules,
  counted as grounded); the ir check judges the block against the whole 3%,
  so its 0.5% share is compared by hand; OpenSTA counts no capacitance miss
  under about 1 fF, so the stages check the SRAM outputs themselves with a
  3% margin; the repair stage keeps its own copies of the pass procedures
  and of the extraction, as its run of record used them; on the third
  layout the two `u_control` clock gates read 0.50 ns of slew at their
  clock pins at the typical corner, which sign-off's clock slew item does
  not count; `clk_core`'s insertion delay, 2.931 ns, leaves 69 ps to
  the 3.0 ns limit.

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
- that check's self-test (`make check-selftest`), the views' period check's
  self-test (`make views-period-selftest`), then the stall proof and its
  self-test (`make stall-proof`, `make stall-proof-selftest`); beside them,
  revision dma4's patched testbench on its patched RTL (`make dma4-bench`,
  short runs), the project's testbench failing there as it must (`make
  dma4-bench-unpatched`) and slot 0's counter wrap on the patched copy
  (`make dma4-counter-wrap`)

A dry run of commit 6b260c5 in a clean clone with an empty build/ and an
empty HOME passed in 32 minutes on the shared 15-core machine, under `nice`
beside the three whole sign-off runs of release 1.3 (14 jobs). Its longest
lane is the bench lane, of which `make test` took 27 minutes (the bench's
build is about a minute longer with the crossing cases); the checks lane's
`make dma4-bench` took 23. Against the project's aim of 20 minutes this is
long under load; the run was not repeated on an idle machine. Release
1.2's dry run took 26.4 minutes beside a lighter load.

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
| `make own-checks` | the own scripts on the final database: outline and layers, gated flops, scan shift, four-state simulation, clock trees, idle power; with `CHECKS_VARIANT=eco` also the two comparisons below, and with `CHECKS_VARIANT=dma4 ECO_VARIANT=dma4` those against dma4's start with its two expected nets, and the cells changed over both ECOs (`make eco-cumulative-cells`) |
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
