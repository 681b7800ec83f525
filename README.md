# Creede-TCM

Creede-TCM is the 16 KB data memory of the baseband DSP, in IHP SG13G2. Each
cycle it serves one packet of up to four load/store slots and one 64-bit AXI4
DMA beat, through a crossbar of ten request lanes to sixteen 256x32 SRAM
banks, and a register ring on its own 20 MHz clock holds the bank enables and
the per-slot conflict counters. The base revision closes at 128 MHz
(7.8125 ns); a timing ECO with no RTL change then takes it to 133 MHz
(7.52 ns).

<img src="runs/route-strips.png" width="240" alt="Routed creede_tcm on the upright-bank floorplan, Metal2 to Metal5">

*The GDS of commit aed4ceb on Metal2 to Metal5 (run record
runs/route-strips.rst): four upright bank columns (Metal4 inside the
macros), whose pin edges face two logic strips, and the routes crossing
between the strips in the gaps between bank rows.*

**Status: not signed off.** The RTL is frozen. The floorplan was rebuilt
with upright banks, and the layout is now clean: the router ends with no
violation, and sign-off's routing, DRC and LVS checks find nothing. Setup, hold,
slew, 14 antenna nets, clock-pin slew and the own clock-skew figure are
still open, and the 133 MHz ECO has not started.

## Targets and results

Figures name their run. "Strips" is the flow of commit aed4ceb on the
upright-bank floorplan (runs/route-strips.rst) with the whole sign-off run
and the own checks on its GDS; flow figures are the flow's own at the slow
corner in `func`. "First GDS" is the flow of commit b9d0900 on the earlier
landscape floorplan (runs/route-base.rst). The flow as committed now (commit
224b2a5) also places the macro clock gates at their banks; its run was
checked only for timing, slew, clocks and antennas (hold -0.157 ns, setup
-0.980 ns, own skew 0.793 ns; runs/route-strips.rst, third run).

| Target (specification) | Result | Run |
|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.3% and 98.6% | `signoff --only coverage`, in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `make test`, runs/mutants.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 30,202 at DMA_DEPTH 12 | strips, runs/route-strips.rst |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns) | +0.003 ns (+0.275 ns without cell padding) | strips |
| Global route without overflow | 0 without padding, **140** with padding (Metal5 95, over the middle columns) | strips, runs/route-strips.rst |
| Detailed route without violations | 0 after eight passes (46,413 after the first pass without padding); 14 antenna nets after one repair round | strips |
| Clock insertion delay at most 3.0 ns | `clk_core` 2.544 ns, `clk_ring` 1.058 ns; routed, extracted, slow corner, functional constraints, SRAM clock pins included (3.188 ns on the tree's placement estimates) | strips, `make clock-tree-report` |
| Clock skew at most 0.6 ns | **1.004 ns** for `clk_core` (banks 10, 14 and 15 clocked from 1.54 ns, registers up to 2.54 ns), 0.121 ns for `clk_ring` (missed) | strips, `make clock-tree-report` |
| Clock port-register spread (sign-off) | 0.202 ns, passes; sign-off's clock figures: latency 2.912 ns, skew 0.528 ns; clock-pin slew over 150 ps on 21 pins at the typical corner (missed) | strips, `signoff run`, clocks |
| Setup and hold, extracted, 5% OCV | setup -0.731 ns, output setup -0.064 ns (`stall`), hold -1.003 ns at the slow and -0.382 ns at the fast corner, at bank 10 `A_ADDR` (missed) | strips, `signoff run`, slack |
| Slew and capacitance | 107 slew and 131 capacitance misses at the slow corner, worst bank 10 `A_CLK` at 1.93 ns (missed) | strips, `signoff run`, electrical |
| Scan shift through every chain of the final netlist | 8 of 8 chains | strips, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | strips, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | strips, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area; 15 of 15 floorplan and scan lines on the final database | strips, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load | 14.9% on the routed netlist, typical corner, of which 13.6% is the clock trunk above the gates (17.3% on the first GDS) | strips, `make idle-power` |
| Static IR drop at most 3% per rail, grid | passes | strips, `signoff run`, ir and grid |
| Whole `signoff run`, both modes, three corners | Strips: SIGNOFF FAIL, 22 checks pass (lock, design, size, structure, equiv, crossings, placement, parasitics, corners, bench, grid, coverage, macros, power, rtl, gatesim, ir, constrained, exceptions, sdc, mutants, goals); routing, drc and lvs find nothing and failed only on their rows in signoff/pending from the first GDS, which were then removed; antenna, slack, electrical and clocks are open. First GDS: SIGNOFF FAIL, 21 checks passed | `make signoff`, runs/signoff.csv |
| DRC and LVS | clean (kit decks, no waiver; density not checked) | strips, `signoff run`, drc and lvs |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to
DR-10, SR-1 to SR-3, the first layout's LF-1 to LF-4 and the floorplan
review's FP-1 to FP-7); the reference model and the two Murphi models
(`make model`); the RTL, frozen (see below); the testbench with twelve runs,
coverage and mutants in CI, including the counters' wrap; constraints by
mode; the upright-bank floorplan, compared with a second arrangement at
global route (runs/floorplan-strips.rst), with its check and self-test; the
flow from synthesis to a GDS.

Open, in order:

- Bank clocks. Each bank's macro clock gate drove its `A_CLK` alone from up
  to 390 um away, which gave bank 10 1.93 ns of clock slew and 1.0 ns of
  hold miss. The committed flow now places the gates at their banks; in its
  run hold is -0.157 ns and the own skew 0.793 ns (the AXI address-hold
  counters clock earliest), and that run has not had a whole sign-off run.
- Setup: the DMA head's address into the banks (-0.980 ns in the latest
  run, -0.731 ns before) and `stall`; slew and capacitance on long nets.
- Metal5 over the middle columns. The grid's via stacks from TopMetal1 to
  the banks' Metal4 straps leave hardly a Metal5 track clear over the two
  middle columns, so nets between the strips crowd into the gaps between
  bank rows, and global routing with cell padding ends with 140 units of
  overflow there. One stripe of each net per bank would leave about 40% of
  the tracks; a first macro grid for it broke the grid's connectivity
  (runs/route-strips.rst).
- Hold. Hold is repaired after the tree only; repair on the global routes
  reroutes the whole grid for each buffer. A routed-database repair stage
  is not yet in the flow.
- Antennas. Repair on the global routes stops on congestion; one round after
  detailed routing leaves 14 nets.
- Idle power passes by 0.1 point. The trunk above the register groups'
  gates is nearly all of it. Root-level unit gates were built, verified in
  simulation and withdrawn, because the tree builder then gave 4.27 ns of
  insertion and 1.13 ns of skew (runs/idle-unit-gates.rst, review row RF-1).
- The 133 MHz ECO, the hand-off views, the integration notes and release
  1.0.
- Weaknesses found so far: the stall path is sensitive to placement; the
  stall rework is proved equal to the old logic from reset only for 16
  cycles; only slot 3's counter is taken through its wrap; the placer's
  `improve_placement` is off (it crashes on this floorplan); four banks take
  `VDD!` through their four full-length straps only.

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
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages to the GDS, redone when their inputs' content changes |
| `make grt-trial` | a global route of the placed database and nets against tracks at the busiest cross-sections (floorplan comparison) |
| `make signoff` | the flow to the GDS, the whole `signoff run` and the own checks (`make -k own-checks`) |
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
