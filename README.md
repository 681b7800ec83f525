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

**Status: the base revision is signed off; the ECO revision is not yet.**
The RTL is frozen. Release 1.0 is not declared.

- Base revision (7.8125 ns): SIGNOFF PASS. The flow ends with two stages
  on the routed database, the repair stage (`make route-eco`,
  runs/route-eco.rst, twelfth run) and the timing stage after it
  (`make route-timing`, runs/route-timing.rst). On the GDS of the timing
  stage's fifth run (flow of commit f0cbe37; every stage's key matches the
  flow of commit b520b60), the whole sign-off run with signoff/pending
  empty ends `SIGNOFF PASS creede_tcm: 29 passed`: DRC (every rule of the
  kit's decks, no waiver; density not checked) and LVS clean, slack
  (setup +0.157 ns, hold +0.080 ns, both modes, three corners),
  electrical, clocks, IR and the rest. The own scripts all pass on that
  database, and `make views` wrote its views. This database was built
  stage by stage over several sessions; a clean `make signoff` from an
  empty build/ has not been run.
- Timing ECO (7.52 ns): the rounds, the `make eco` target and the sign-off
  configuration are written. A trial round on the fourth run's base met
  7.52 ns by its own extraction after one pass with 96 cells resized
  (0.28% against 4%). On the fifth run's base, round 1 stopped in its
  buffering repair (RSZ-0074, a net whose guides reach one of its two
  pins) after sizing 92 cells, and wrote no database (runs/eco-rounds.rst).
  No ECO database has been judged by sign-off.
- Release 1.0: a clean `make signoff` rebuilds both revisions in about ten
  hours at 8 threads (the repair stage alone took 4.5 hours), longer than a
  working session here; it has not been run.

## Targets and results

Figures name their run. "Timing 5" is the flow of commit f0cbe37 through
the timing stage's fifth run, with the whole sign-off run and
`make own-checks` on its GDS and database; "Timing 2" is the flow of commit
2b8875e through the second run, with the whole sign-off run on its GDS
(both in runs/route-timing.rst). "Strips" is the flow of commit
aed4ceb on the upright-bank floorplan without the stages on the routed
database (runs/route-strips.rst). The ECO column is the trial round of
runs/eco-rounds.rst, by its own extraction.

| Target (specification) | Base revision, 7.8125 ns | ECO revision, 7.52 ns | Run |
|---|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | same RTL | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | same RTL | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.3% and 98.6% | same RTL | `signoff --only coverage`, in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | same RTL | `make test`, runs/mutants.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 30,202 at DMA_DEPTH 12 (strips); 34,435 in the final database with the tree, repair cells and diodes (timing 2) | 96 resized | strips; timing 2, `signoff run`, size |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns) | +0.003 ns (+0.275 ns without cell padding) | | strips |
| Global route without overflow | 0 without padding, **140** with padding (Metal5 95, over the middle columns); 65 in the flow as committed | | strips, runs/route-strips.rst |
| Detailed route without violations | router clean after every pass; sign-off's routing check passes | not judged | timing 5, `signoff run`, routing |
| Setup and hold, extracted, 5% OCV | setup +0.157 ns (`func`, slow corner), hold +0.080 ns (fast corner), both modes, three corners | +0.077 ns and +0.055 ns by the trial round's own extraction | timing 5, `signoff run`, slack |
| Slew and capacitance | passes (slew, capacitance and fanout, three corners); the SRAM pins that the second and fourth runs missed by 0.76 fF and 1.7 ps are mended | not judged | timing 5, `signoff run`, electrical |
| Clock insertion delay at most 3.0 ns | 2.684 ns for `clk_core` with its routed wires read, 1.192 ns for `clk_ring` | not run | timing 5, `make own-checks` (clock-tree-report) |
| Clock skew at most 0.6 ns | 0.480 ns for `clk_core`, 0.119 ns for `clk_ring` | not run | as above |
| Clock port-register spread (sign-off) | passes (at most 0.5 ns); timing 2: 0.262 ns, latency 2.199 ns, skew 0.446 ns | not judged | timing 5 and timing 2, `signoff run`, clocks |
| Scan shift through every chain of the final netlist | 8 of 8 chains | not run | timing 5, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | not run | timing 5, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | not run | timing 5, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area; 15 of 15 floorplan and scan lines on the final database | kept ([frozen]) | timing 5, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load | 12.4% with the routed wires read, typical corner, of which 11.5% is the clock trunk above the gates | not run | timing 5, `make idle-power` |
| Static IR drop at most 3% per rail, grid | passes; timing 2: 0.19% (2.3 mV) | not judged | timing 5 and timing 2, `signoff run`, ir and grid |
| DRC and LVS | DRC clean on every rule of the kit's decks (no waiver; density not checked), LVS clean | not judged | timing 5, `signoff run`, drc and lvs |
| Whole `signoff run`, both modes, three corners | Timing 5: SIGNOFF PASS, 29 checks passed, signoff/pending empty | not run | `signoff run`, runs/signoff.csv |
| ECO: cells changed at most 4% of the base's | | 96 of 34,456 (0.28%) after the first pass | runs/eco-rounds.rst |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to
DR-10, SR-1 to SR-3, the first layout's LF-1 to LF-4 and the floorplan
review's FP-1 to FP-7); the reference model and the two Murphi models
(`make model`); the RTL, frozen (see below); the testbench with twelve runs,
coverage and mutants in CI, including the counters' wrap; constraints by
mode; the upright-bank floorplan, compared with a second arrangement at
global route (runs/floorplan-strips.rst), with its check and self-test; the
flow from synthesis to a GDS with its two stages on the routed database. On
the timing stage's fifth GDS: every check of the whole sign-off run (see
the status above for its verdict line), every own script, and the base
revision's views.

Open, in order:

- The 133 MHz ECO on that base: round 1 stopped on RSZ-0074 in its
  buffering repair; then `make eco` to the end, its whole sign-off run
  (signoff/creede_tcm_eco.toml) and the own scripts on its database; the
  views of both revisions (`make views`); release 1.0 from a clean
  `make signoff`, which at ten hours needs the repair stage made shorter.
- The router misreads its own wires on reading a routed database
  (DRT-1010), so each stage on the routed database and each ECO round
  routes every signal net again from its guides in its first detailed
  route (25 to 40 minutes).
- Metal5 over the middle columns: the grid's via stacks leave hardly a
  track clear, and global routing ends with 65 units of overflow there.
- Weaknesses found so far: the stall path is sensitive to placement; the
  stall rework is proved equal to the old logic from reset only for 16
  cycles; only slot 3's counter is taken through its wrap; the placer's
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
its self-test (`make check-selftest`).

| Target | What it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants |
| `make model`, `make model-test` | Murphi models (needs the rumur package) and the reference model's tests |
| `make place`, `make cts`, `make grt`, `make route`, `make route-eco`, `make route-timing`, `make finish` | flow stages to the GDS, redone when their inputs' content changes; `route-eco` is the repair on the routed database, `route-timing` the timing repair after it |
| `make eco` | the 133 MHz ECO rounds (eco/) on a copy of the base's routed database |
| `make views` | GDS, LEF, Liberty and SPEF per corner and SDC per mode of one revision (`VIEWS_VARIANT`), into build/views/ |
| `make grt-trial` | a global route of the placed database and nets against tracks at the busiest cross-sections (floorplan comparison) |
| `make signoff` | both revisions: the flow to the GDS and the ECO rounds, the whole `signoff run` on each configuration and the own checks on each database |
| `make check-floorplan`, `make gated-flops` | the project's own floorplan, scan and gating checks |
| `make own-checks` | the own scripts on the final database: outline and layers, gated flops, scan shift, four-state simulation, clock trees, idle power |

Tools: the `signoff` command (sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys, Verilator, Icarus Verilog, KLayout and rumur,
as installed on this machine.

## Layout of the repository

`rtl/` RTL, one module per file. `tb/` testbench. `model/` reference model
and Murphi models. `constraints/` SDC by mode. `flow/` ORFS settings and
hooks. `scripts/` the project's own checks. `signoff/` sign-off
configuration and locked limits. `doc/` specification, interface chapter and
review table. `runs/` run records.
