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

*The final database (base/6_final.odb) of the base flow run that started
at commit 0cc7f5c, drawn by `make picture` (flow/floorplan_picture.py).
The sixteen banks stand in four upright columns, and the dark bar on each
bank is its pin edge, which faces one of the two logic strips. The grey levels give the
placed standard-cell area per 40 um bin over the row area, in steps of 20%
from below 20% (lightest) to 60% and more (darkest). The white rims around
the banks are their 10 um keep-outs. The red marks are the pins, labelled
by port group. The routed GDS on Metal2 to Metal5 is runs/route-timing.png
(runs/route-timing.rst).*

**Status: the ring crossings are mended, and the three revisions are being
laid out and signed off again.** Five faults in the crossings between
`clk_ring` and `clk_core` (review rows RC-1 to RC-5) were mended in the RTL
after release 1.2: a ring reset pulse between core edges or with `clk_core`
stopped, and two enable updates with `clk_core` stopped, left the core's
bank enables stale; the first snapshot after a ring reset was stale; the
core reset cleared ring flops at a `clk_core` time; and the reload after
core reset fell on the edge at which `stall` fell (runs/ring-crossings.rst).
The testbench's runs `ring`, `ring_reset` and `ring_counters` fail on the
RTL before the mend and pass after it. The ECO's own comparisons now excuse
exactly the listed nets, and idle power is judged at the slow corner (RC-6,
RC-7). The layout of the mended RTL (base, ECO and dma4) is not signed off
yet; the figures below are release 1.2's, at commit 11117de, and belong to
the RTL before the mend.

Release 1.2, at commit 11117de (RTL before the mend):

- Base revision (7.8125 ns): `SIGNOFF PASS creede_tcm: 30 passed` in the
  release 1.2 build, its record check passing (setup +0.157 ns, hold
  +0.080 ns, 65.7 mW, as in release 1.1). Every own script and the views
  passed.
- Timing ECO (7.52 ns): `SIGNOFF PASS creede_tcm-eco: 31 passed` in the
  release 1.2 build, record check included (setup +0.220 ns, hold
  +0.081 ns, 68.2 mW, 0.676% changed, as in release 1.1); the round
  changed 189 cells. Its own scripts pass with the two listed misses.
- Revision dma4 (7.52 ns): one input of the wait counter's carry gate moved
  from bit 2 to bit 0, so the counter runs 0, 1, 2, 3, 8 and the grant is
  forced after four refused cycles; no cell added, removed, resized or
  moved, the wires of 2 nets routed again with every other wire held
  (`eco_wire_diff`: exactly the two expected nets, no clock net), setup
  +0.220 ns and hold +0.081 ns as at its start. Sign-off's equivalence with
  the patched RTL, rtl, frozen (11 items, the grid's layers from Via4 up
  held whole), slack, routing, LVS, antenna and placement checks passed
  (`--only`). The patched testbench passes all twelve runs, and the
  project's own testbench fails on the patched RTL in `dma_split_grant`.
  Its whole sign-off run passes 31 checks, record included.
- The ECO's clock wires: the fourth attempt, holding the other nets as
  special nets in a scratch session, did not route cleanly. Its first runs
  seemed to pass `eco_wire_diff` but were void (the router had read the
  design before the nets were made special, and sign-off found 185 Metal2
  shorts), and read from DEF the held wires stalled the router at 174
  violations around the resized cells' pins. The round keeps run 5's
  routing: 3 clock nets and 140 other nets get new wires, listed in
  signoff/pending (runs/eco-rounds.rst).
- The specification (Base revision and ECO) derives a setup margin of
  0.32 ns for the ECO at the slow corner with OCV: 0.055 ns for the SRAM
  model and 0.265 ns for 2% more wire capacitance and grounded metal fill,
  measured by `scripts/margin_terms` (runs/margin-terms.rst). The round
  reaches +0.220 ns, and so does dma4; a second pass gained nothing, and
  rebuffering stopped the round (RSZ-0074). The miss is listed in
  signoff/pending.
- The idle-power check now compiles its bench at `-O0` and takes about 2
  minutes in place of 21 to 23, with the same figures
  (runs/idle-power-time.rst).

## Targets and results

Figures name their run. "Timing 5" is the flow of commit f0cbe37 through
the timing stage's fifth run, with the whole sign-off run and `make
own-checks` on its GDS and database (runs/route-timing.rst); the release
1.0 and release 1.1 builds gave every base figure below again. "Strips" is
the flow of commit aed4ceb on the upright-bank floorplan without the stages
on the routed database (runs/route-strips.rst). The ECO column is "release
1.1": the ECO round of the release 1.1 build, with its whole sign-off run,
`make own-checks` and `make views` on its results (runs/release-1.1.rst);
run 5 of the ECO record (runs/eco-rounds.rst) gave the same figures.
Release 1.0's ECO (+0.036 ns, 0.467% changed) is in runs/release-run.rst.
The dma4 column is release 1.2's dma4 change with its whole sign-off runs
and own scripts (runs/release-1.2.rst, runs/dma4.rst).

| Target (specification) | Base revision, 7.8125 ns | ECO revision, 7.52 ns | dma4, 7.52 ns | Run |
|---|---|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | same RTL | 4.000, patched bench | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | same RTL | 1.000, patched bench | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.3% and 98.6% | same RTL | 99.3% and 98.6% (`--record` run) | `signoff --only coverage`, in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | same RTL | 30 of 30 and 19 of 20 (`--record` run) | `make test`, runs/mutants.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 30,202 at DMA_DEPTH 12 (strips); 34,452 in the final database with the tree, repair cells and diodes (timing 5) | 34,455 | 34,455, none changed | strips; timing 5 and release 1.1, `signoff run`, placement |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns) | +0.003 ns (+0.275 ns without cell padding) | | | strips |
| Global route without overflow | 0 without padding, **140** with padding (Metal5 95, over the middle columns); 65 in the flow as committed | | | strips, runs/route-strips.rst |
| Detailed route without violations | 0 router violations; sign-off's routing check passes | 0; passes | 0; passes | timing 5 and release 1.1, `signoff run`, routing |
| Setup and hold, extracted, 5% OCV | setup +0.157 ns (`func`, slow corner), hold +0.080 ns (fast corner), both modes, three corners | setup +0.220 ns, hold +0.081 ns; the specification's ECO margin is 0.32 ns (listed miss) | setup +0.220 ns, hold +0.081 ns, as at its start | timing 5 and release 1.1, `signoff run`, slack |
| Slew and capacitance | passes (slew, capacitance and fanout, three corners) | passes | passes (`--record` run) | timing 5 and release 1.1, `signoff run`, electrical |
| Clock insertion delay at most 3.0 ns | 2.684 ns for `clk_core` with its routed wires read, 1.192 ns for `clk_ring` | 2.677 ns and 1.192 ns | the ECO's tree, held by the frozen check | timing 5 and release 1.1, `make own-checks` (clock-tree-report) |
| Clock skew at most 0.6 ns | 0.480 ns for `clk_core`, 0.119 ns for `clk_ring` | 0.477 ns and 0.119 ns | as above | as above |
| Clock port-register spread (sign-off) | passes (at most 0.5 ns): 0.244 ns, mean latency 2.208 ns | passes: 0.246 ns, mean latency 2.205 ns | passes (`--record` run) | timing 5 and release 1.1, `signoff run`, clocks |
| Scan shift through every chain of the final netlist | 8 of 8 chains | 8 of 8 chains | 8 of 8 chains (release 1.2) | timing 5 and release 1.1, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | all 8 | all 8 (release 1.2) | timing 5 and release 1.1, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | 99.34% | 4,061 of 4,088 (99.34%) | timing 5 and release 1.1, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area; 15 of 15 floorplan and scan lines on the final database | the same, 15 of 15; held by the frozen check | the same; held by the frozen check | timing 5 and release 1.1, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load | 12.4% with the routed wires read, typical corner, of which 11.5% is the clock trunk above the gates | 12.4% at 7.52 ns | 12.4% at 7.52 ns (release 1.2) | timing 5 and release 1.1, `make idle-power` |
| Full-load power (sign-off, typical corner) | 65.7 mW | 68.2 mW | passes (`--record` run) | timing 5 and release 1.1, `signoff run`, power |
| Static IR drop at most 3% per rail across the chip, of which the block takes 0.5% (6 mV); grid | passes: 0.19% (2.3 mV), within the block's share | passes: 0.20% (2.4 mV), within the block's share | passes (`--record` run) | timing 5 and release 1.1, `signoff run`, ir and grid (judged against 3%; the share by hand) |
| DRC and LVS | DRC clean on every rule of the kit's decks (no waiver; density not checked), LVS clean | the same | LVS clean; DRC clean (`--record` run) | timing 5 and release 1.1, `signoff run`, drc and lvs |
| Whole `signoff run`, both modes, three corners | SIGNOFF PASS, no sign-off row in signoff/pending: 29 checks passed in timing 5, 30 in the release 1.0 and 1.1 runs, whose record check compared the figures with runs/signoff.csv | SIGNOFF PASS, 31 checks passed in the release 1.1 run, record check included (30 in the `--record` run before it, which wrote the rows) | SIGNOFF PASS, 31 checks passed, record check included (30 in the `--record` run before it) | timing 5 and the release runs, `signoff run` |
| ECO: cells changed at most 4% of the base's | | 0.676% by the frozen check (233 of 34,468 cells); 189 by the round's own count (186 resized, 3 diodes) | 0 against its start; 0.548% over both ECOs (`make eco-cumulative-cells`) | release 1.1 and runs/dma4.rst, `signoff run`, frozen and goals |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to
DR-10, SR-1 to SR-3, the first layout's LF-1 to LF-4, the floorplan
review's FP-1 to FP-7, RF-1 and RF-2, and the release 1.0 review's RV-1 to
RV-6, and the dma4 review's DM-1 to DM-4); the reference model and the two
Murphi models (`make model`, and `make dma4-model` on the patched copy); the
RTL, frozen (see below); the testbench with twelve runs, coverage and
mutants in CI, including every slot counter's wrap, and its idle-gate run
(`make idle-gates`, whose self-test catches mutants #107 and #29);
constraints by mode; the upright-bank floorplan with its check and
self-test; the stall rework, proved equal to the logic before it by
k-induction (runs/stall-proof.rst); the flow from synthesis to a GDS with
its two stages on the routed database; the base revision's sign-off with
every own script; both revisions' views at their own periods
(`make views`, `make views-period` with a self-test in CI); releases 1.0
and 1.1, each from one `make signoff` in a clean clone
(runs/release-run.rst, runs/release-1.1.rst), with both revisions signed
off; the integration notes on supplies (the IR-drop limit shared out) and
metal fill.

Open, in order:

- The ECO's setup margin: +0.220 ns by the round's extraction against the
  0.32 ns that the specification derives (signoff/pending,
  eco-setup-margin). A second pass gained nothing, rebuffering stops on
  RSZ-0074 in the global routes, and the worst endpoints are lane 9's
  return data.
- The cell Liberty: the flow and sign-off read the platform's copy
  (revision 0.1.3). The kit's own revision 0.1.4 reads the ECO's worst
  setup slack 0.156 ns lower, to +0.064 ns (`scripts/margin_terms`,
  runs/margin-terms.rst); no margin covers that, and the integration notes
  tell the chip team.
- The ECO's wires: 3 clock nets and 140 nets outside the changed cells'
  nets get new wires from the router's repair iterations
  (signoff/pending, eco-wire-diff and eco-frozen-check). The fourth
  attempt, every other wire held as special nets read from DEF, stalled
  at 174 violations around the resized cells' pins; putting back the
  cells whose pins the held wires block is what remains to try
  (runs/eco-rounds.rst).
- Revision dma4 departs from the statement of work's rule that the DMA
  port is granted after eight refused cycles (review row DM-1); the base
  and ECO revisions keep it.
- The project's testbench does not pin the wait limit in its `forced_dma`
  run, which measures the forced grant and places its later cases from
  that, so it passes on dma4's RTL too; its `dma_split_grant` run fails
  there, and the patched testbench checks the cycle exactly. The stall
  proof was not repeated on the patched arbiter.
- Metal5 over the middle columns: the grid's via stacks leave hardly a
  track clear, and global routing ends with 65 units of overflow there.
- The sign-off tool's mutant draw still counts #107 as a survivor (and #29
  when its proof times out): its benches may not reach inside the design,
  so the idle-gate probes run as a bench of their own.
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
  and of the extraction, as its run of record used them; the stages on
  the base's routed database still route every signal net again in their
  first detailed route, as the base's runs of record did.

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
runs/idle-unit-gates.rst), so the RTL is the frozen one.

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

A dry run of commit 30ea9e8 in a clean clone with an empty build/ and an
empty HOME passed in 26.4 minutes on the shared 15-core machine, under
`nice` beside a partial dma4 sign-off run and the start of the release 1.2
build. Its longest lane is the bench lane, 26 minutes, of which `make test`
took 23; the checks lane with the dma4 benches took 21 minutes, of which
`make dma4-bench`, mostly its compile, took 20. `make dma4-counter-wrap`
came after that run and adds about a minute to the checks lane. Against
the project's aim of 20 minutes this is still long under load; the run was
not repeated on an idle machine.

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
| `make eco-wire-diff`, `make eco-frozen-check` | the ECO's final database against its frozen start (`ECO_START_ODB`, `ECO_FINAL_ODB`): routed wires net by net, failing on a changed clock net or a changed net that no changed cell touches; the grid's special wires and vias on every layer, the clock nets' cells and wires and the macros' placement |
| `make eco-wire-diff-selftest`, `make eco-frozen-selftest` | their failure on copies of a routed database (`ECO_SELFTEST_ODB`, the frozen start by default) with one signal wire, clock wire, rail, grid shape, clock buffer or macro changed, and their pass on unchanged copies |

The two ECO comparisons came after release 1.0, and the own checks of that
release did not include them. Their self-tests pass on copies of the base's
detailed-routed database (5_route.odb of the base flow), where the wire
comparison takes about 20 s and the frozen check about 9 s. On the ECO's
database both find the listed miss (runs/eco-rounds.rst) and let it
through as listed.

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
