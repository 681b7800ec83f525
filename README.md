# Creede-TCM

Creede-TCM is the 16 KB data memory of the baseband DSP, in IHP SG13G2. Each
cycle it serves one packet of up to four load/store slots and one 64-bit AXI4
DMA beat, through a crossbar of ten request lanes to sixteen 256x32 SRAM
banks, and a register ring on its own 20 MHz clock holds the bank enables and
the per-slot conflict counters. The base revision closes at 128 MHz
(7.8125 ns); a timing ECO with no RTL change then takes it to 133 MHz
(7.52 ns).

<img src="runs/route-timing.png" width="240" alt="Routed creede_tcm after the timing stage, Metal2 to Metal5">

*The GDS of the flow of commit f0cbe37 on Metal2 to Metal5, after the
repair stage and the timing stage on the routed database (run record
runs/route-timing.rst, fifth run): four upright bank columns (Metal4
inside the macros), whose pin edges face two logic strips, and the routes
crossing between the strips in the gaps between bank rows.*

**Status: release 1.0, both revisions signed off.** The RTL is frozen.
One `make signoff` from an empty build/ in a clean clone built both
revisions, ECO rounds included, and ended with `SIGNOFF PASS` for each
configuration with signoff/pending empty, and every own script passed on
both databases (runs/release-run.rst). Release 1.0 is the design, the
constraints, the flow and the ECO of commit e46071b, the commit that
this run finished at. The commits after it add testbench cases (the
counter wraps of slots 0 to 2) and documents, and change no RTL,
constraint, flow or ECO file. With those cases, `make test` passes and
`signoff run --only gatesim` passes on both revisions' netlists (24 of 24
items each, on the release databases).

- Base revision (7.8125 ns): `SIGNOFF PASS creede_tcm: 30 passed`. The
  flow ends with two stages on the routed database, the repair stage
  (`make route-eco`, runs/route-eco.rst) and the timing stage after it
  (`make route-timing`, runs/route-timing.rst). DRC (every rule of the
  kit's decks, no waiver; density not checked) and LVS clean, setup
  +0.157 ns and hold +0.080 ns (both modes, three corners), electrical,
  clocks, IR and the rest.
- Timing ECO (7.52 ns): `SIGNOFF PASS creede_tcm-eco: 31 passed`.
  `make eco` runs round 1 in three passes on a copy of the base's routed
  database, and round 2 finds nothing left: 176 cells changed by the
  rounds' own count, 0.467% by sign-off's frozen check (limit 4%), with
  macros, pins, outline, clock tree and grid held. Setup +0.036 ns at
  7.52 ns and hold +0.081 ns, DRC and LVS clean (runs/eco-rounds.rst).
- The release run: the build started empty at commit 8c1d810, went on
  across a stop at commit e1fd314 and finished at commit e46071b, whose
  flow inputs are those of 8c1d810 but for the ECO script's fix to its
  finish steps (they had run side by side under `make signoff`'s `-j2`).
  Each stage was redone or kept by the content of its inputs. Both final
  databases are byte for byte the ones of the runs of record, both GDS
  files equal them by KLayout's layout comparison, and each sign-off
  run's record check found all its main figures equal to runs/signoff.csv.
  `make views` wrote the views of both revisions from those databases.
  `signoff run --release` then passed on both configurations too (it
  leaves the kit's extra DRC rules out at this size, which the
  `make signoff` runs include).

## Targets and results

Figures name their run. "Timing 5" is the flow of commit f0cbe37 through
the timing stage's fifth run, with the whole sign-off run (commit 6eda21d's
record, signoff/pending empty) and `make own-checks` on its GDS and
database (runs/route-timing.rst). "Strips" is the flow of commit aed4ceb on the upright-bank floorplan
without the stages on the routed database (runs/route-strips.rst). "ECO" is
`make eco` at commit 84a8df8 on the Timing 5 database, with the whole ECO
sign-off run (configuration of commit 7396cb6), `make own-checks` and
`make views` on its results (runs/eco-rounds.rst). runs/signoff.csv holds
both sign-off runs' figures. The release run at commit e46071b
(runs/release-run.rst) gave every Timing 5 and ECO figure below again:
the same databases, the same sign-off figures and the same own scripts'
results.

| Target (specification) | Base revision, 7.8125 ns | ECO revision, 7.52 ns | Run |
|---|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | same RTL | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | same RTL | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.3% and 98.6% | same RTL | `signoff --only coverage`, in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor #107 is caught by `make idle-gates` | same RTL | `make test` at commit 20b7bea, runs/mutants.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 30,202 at DMA_DEPTH 12 (strips); 34,452 in the final database with the tree, repair cells and diodes (timing 5) | 34,522 | strips; timing 5 and ECO, `signoff run`, placement |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns) | +0.003 ns (+0.275 ns without cell padding) | | strips |
| Global route without overflow | 0 without padding, **140** with padding (Metal5 95, over the middle columns); 65 in the flow as committed | | strips, runs/route-strips.rst |
| Detailed route without violations | 0 router violations; sign-off's routing check passes | 0; passes | timing 5 and ECO, `signoff run`, routing |
| Setup and hold, extracted, 5% OCV | setup +0.157 ns (`func`, slow corner), hold +0.080 ns (fast corner), both modes, three corners | setup +0.036 ns, hold +0.081 ns | timing 5 and ECO, `signoff run`, slack |
| Slew and capacitance | passes (slew, capacitance and fanout, three corners) | passes | timing 5 and ECO, `signoff run`, electrical |
| Clock insertion delay at most 3.0 ns | 2.684 ns for `clk_core` with its routed wires read, 1.192 ns for `clk_ring` | 2.667 ns and 1.197 ns | timing 5 and ECO, `make own-checks` (clock-tree-report) |
| Clock skew at most 0.6 ns | 0.480 ns for `clk_core`, 0.119 ns for `clk_ring` | 0.471 ns and 0.123 ns | as above |
| Clock port-register spread (sign-off) | passes (at most 0.5 ns): 0.244 ns, latency 2.208 ns, skew 0.458 ns | passes: 0.256 ns, latency 2.210 ns, skew 0.448 ns | timing 5 and ECO, `signoff run`, clocks |
| Scan shift through every chain of the final netlist | 8 of 8 chains | 8 of 8 chains | timing 5 and ECO, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | all 8 | timing 5 and ECO, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | 99.34% | timing 5 and ECO, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area; 15 of 15 floorplan and scan lines on the final database | the same, 15 of 15; held by the frozen check | timing 5 and ECO, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load | 12.4% with the routed wires read, typical corner, of which 11.5% is the clock trunk above the gates | 12.4% at 7.52 ns | timing 5 and ECO, `make idle-power` |
| Full-load power (sign-off, typical corner) | 65.7 mW | 68.2 mW | timing 5 and ECO, `signoff run`, power |
| Static IR drop at most 3% per rail, grid | passes: 0.19% (2.3 mV) | passes: 0.19% (2.3 mV) | timing 5 and ECO, `signoff run`, ir and grid |
| DRC and LVS | DRC clean on every rule of the kit's decks (no waiver; density not checked), LVS clean | the same | timing 5 and ECO, `signoff run`, drc and lvs |
| Whole `signoff run`, both modes, three corners | SIGNOFF PASS, signoff/pending empty: 29 checks passed in timing 5, 30 in the release run, whose record check compared the figures with runs/signoff.csv | SIGNOFF PASS: 30 and 31 checks passed | timing 5, ECO and the release run, `signoff run` |
| ECO: cells changed at most 4% of the base's | | 0.467% by the frozen check (33 added, 106 resized, 22 moved, where the moved ones are resized cells that legalization shifted, so they count twice; diodes not counted); 176 by the rounds' own count (70 added with 37 diodes, 106 resized) | ECO, `signoff run`, frozen and goals |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to
DR-10, SR-1 to SR-3, the first layout's LF-1 to LF-4 and the floorplan
review's FP-1 to FP-7); the reference model and the two Murphi models
(`make model`); the RTL, frozen (see below); the testbench with twelve runs,
coverage and mutants in CI, including every slot counter's wrap; constraints by
mode; the upright-bank floorplan, compared with a second arrangement at
global route (runs/floorplan-strips.rst), with its check and self-test; the
stall rework, proved equal to the logic before it by k-induction
(runs/stall-proof.rst); the
flow from synthesis to a GDS with its two stages on the routed database;
the base revision's sign-off (SIGNOFF PASS on the timing stage's fifth
GDS) with every own script; the 133 MHz ECO (`make eco`, SIGNOFF PASS on
its GDS) with every own script; the views of both revisions
(`make views`); release 1.0, from one `make signoff` in a clean clone
(runs/release-run.rst).

Open, in order:

- The ECO's setup slack is thin: +0.036 ns at 7.52 ns. In round 1, one
  antenna diode with its jumper on a critical net cost 0.25 ns at one
  endpoint, and routed nets came back 0.12 to 0.18 ns worse than the
  pass's estimates for them (runs/eco-rounds.rst).
- The router misreads its own wires on reading a routed database
  (DRT-1010), so each stage on the routed database and each ECO round
  routes every signal net again from its guides in its first detailed
  route (20 to 40 minutes). In the ECO this gave the clock nets new wires
  on their old guides.
- Metal5 over the middle columns: the grid's via stacks leave hardly a
  track clear, and global routing ends with 65 units of overflow there.
- Weaknesses found so far: the stall path is sensitive to placement; slot
  0's counter wrap needs 65,536 forced DMA grants (about 590,000 cycles),
  too long for the sign-off runs, so it is a bench run of its own
  (`make counter-wrap-slot0`, in CI) that gate-level simulation and the
  mutants do not repeat, and its self-test on a saturating copy of the RTL
  (`make counter-wrap-selftest`, about 10 minutes) runs outside CI; the
  bench counts slot 0's refusals in that run from the `stall` cycles, since
  its model is not exact while AXI traffic is outstanding; the placer's
  `improve_placement` is off (it crashes on this floorplan); four banks
  take `VDD!` through their four full-length straps only; OpenSTA counts no
  capacitance miss under about 1 fF, so the stages check the SRAM outputs
  themselves with a 3% margin; the repair stage keeps its own copies of
  the pass procedures (flow/route_eco.tcl against flow/eco_pass.tcl) and of
  the extraction (flow/extract_spef.tcl, which also scales resistance), as
  its run of record used them; the global router stopped twice on nets
  without guides ("vector::_M_range_check", the repair stage's eighth run
  and the timing stage's third), which the passes now avoid by starting
  the incremental router ahead of their edits.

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
--only lock,design,bench,coverage,mutants`. `.ci/run` runs it, then the flow through
global placement (`make ci-place`), early sign-off on that database
(`make ci-early`), the floorplan and scan check (`make check-floorplan`) and
its self-test (`make check-selftest`), the stall proof with its
self-test (`make stall-proof`, `make stall-proof-selftest`), and, on the bench
that `make test` built, slot 0's counter wrap (`make counter-wrap-slot0`) and
the idle clock-gate run with its self-test (`make idle-gates`,
`make idle-gates-selftest`).

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants |
| `make model`, `make model-test` | Murphi models (needs the rumur package) and the reference model's tests |
| `make place`, `make cts`, `make grt`, `make route`, `make route-eco`, `make route-timing`, `make finish` | flow stages to the GDS, redone when their inputs' content changes; `route-eco` is the repair on the routed database, `route-timing` the timing repair after it |
| `make eco` | the 133 MHz ECO rounds (eco/) on a copy of the base's routed database |
| `make views` | GDS, LEF, Liberty and SPEF per corner and SDC per mode of one revision (`VIEWS_VARIANT`), into build/views/ |
| `make grt-trial` | a global route of the placed database and nets against tracks at the busiest cross-sections (floorplan comparison) |
| `make signoff` | both revisions: the flow to the GDS and the ECO rounds, the whole `signoff run` on each configuration and the own checks on each database |
| `make stall-proof`, `make stall-proof-selftest` | k-induction proof that the stall and grants of the frozen RTL equal those of the logic before the pairwise bank match (runs/stall-proof.rst), and its failure on a planted fault |
| `make counter-wrap-slot0`, `make counter-wrap-selftest` | slot 0's conflict counter through its wrap, a bench run too long for sign-off, and its failure on a copy of the RTL whose slot 0 counter saturates |
| `make idle-gates`, `make idle-gates-selftest` | the bench run `idle_gates` under a probe bench that fails when a clock gate pulses in an idle window or a bank clock in core reset, and its failure on copies of the RTL with default mutants #107 and #29 and with a late bank shutdown |
| `make check-floorplan`, `make gated-flops` | the project's own floorplan, scan and gating checks |
| `make own-checks` | the own scripts on the final database: outline and layers, gated flops, scan shift, four-state simulation, clock trees, idle power |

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
