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

**Status: not signed off.** The RTL is frozen and the upright-bank layout
routes clean (sign-off's routing, DRC and LVS find nothing on the GDS of
commit aed4ceb). The flow now ends with a repair stage on the routed
database (`make route-eco`, runs/route-eco.rst). In its last two runs every pass
completed and setup and hold passed on the extracted wires (+0.094 ns and
+0.062 ns at 7.8125 ns), antenna nets went to 0 and the latest clock pin to
2.730 ns, but both stopped at the routed check: the last one with 178 nets
of moved cells that the router had left without wires, so those figures are
not those of a routed design, and the stage has not yet written a database
that sign-off has judged. The
own clock and idle-power scripts read no wires until commit 6b8a26b: their
earlier figures were for pins only (runs/clock-tree.rst). The 133 MHz ECO
rounds, the hand-off views and the integration notes are written and were
tried on an earlier database only; release 1.0 is not declared.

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
| Clock insertion delay at most 3.0 ns | **3.452 ns** for `clk_core` with its wires read (missed; the script's earlier 2.544 ns had no wires), 1.2 ns for `clk_ring`; 2.730 ns in the repair stage after its port buffer, on its estimates | flow of commit 224b2a5, `make clock-tree-report` at commit 6b8a26b (runs/clock-tree.rst); runs/route-eco.rst |
| Clock skew at most 0.6 ns | **0.700 ns** for `clk_core` with its wires read (missed), 0.092 ns for `clk_ring`; 0.448 ns in the repair stage after its gate balance, on its estimates | as above |
| Clock port-register spread (sign-off) | 0.202 ns, passes; sign-off's clock figures: latency 2.912 ns, skew 0.528 ns; clock-pin slew over 150 ps on 21 pins at the typical corner (missed) | strips, `signoff run`, clocks |
| Setup and hold, extracted, 5% OCV | setup -0.731 ns, output setup -0.064 ns (`stall`), hold -1.003 ns at the slow and -0.382 ns at the fast corner, at bank 10 `A_ADDR` (missed) | strips, `signoff run`, slack |
| Slew and capacitance | 107 slew and 131 capacitance misses at the slow corner, worst bank 10 `A_CLK` at 1.93 ns (missed) | strips, `signoff run`, electrical |
| Scan shift through every chain of the final netlist | 8 of 8 chains | strips, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | strips, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | strips, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area; 15 of 15 floorplan and scan lines on the final database | strips, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load | 12.9% with the routed wires read, typical corner, of which 12.1% is the clock trunk above the gates (14.9% without wires, 17.3% on the first GDS) | flow of commit 224b2a5, `make idle-power` at commit 6b8a26b |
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

- A finished database from the repair stage, and a whole sign-off run on
  it. The stage's last run (commit 1bf06e9) met setup and hold on its
  extracted wires and cleared the antenna nets, then stopped on 178 nets of
  moved cells that the router had left without wires. Left in that run: 17 SRAM input
  pins over their 0.6 ns slew limit, 62 capacitance misses and three gated
  tree roots with a fanout of 16 (runs/route-eco.rst).
- Clock skew and insertion by the own script with wires: 0.700 ns and
  3.452 ns on the last finished database; the tree's repeaters at 200 um,
  the port buffer and the gate balance aim at both, measured so far only on
  the repair stage's estimates (runs/clock-tree.rst). Clock-pin slew at the
  typical corner (38 pins on the last sign-off run) from leaf nets that span
  the die.
- The router misreads its own wires on reading a routed database (DRT-1010),
  so the repair stage and each ECO round route every signal net again from
  its guides in their first route, clock nets included.
- Metal5 over the middle columns: the grid's via stacks leave hardly a track
  clear, and global routing ends with 65 units of overflow there.
- The 133 MHz ECO: rounds, make target and sign-off configuration are
  written; two rounds on an earlier database reached -0.737 ns at 7.52 ns
  with 814 cells changed (2.4%), not yet run on the repaired base, and
  `make signoff` as wired for both revisions has not been run end to end. Views
  (`make views`) were written from that earlier database only. Release 1.0.
- Weaknesses found so far: the stall path is sensitive to placement; the
  stall rework is proved equal to the old logic from reset only for 16
  cycles; only slot 3's counter is taken through its wrap; the placer's
  `improve_placement` is off (it crashes on this floorplan); four banks take
  `VDD!` through their four full-length straps only; the repair stage's
  legalization block is repeated in the ECO round script.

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
| `make place`, `make cts`, `make grt`, `make route`, `make route-eco`, `make finish` | flow stages to the GDS, redone when their inputs' content changes; `route-eco` is the repair on the routed database |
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
