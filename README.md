# Creede-TCM

Creede-TCM is the 16 KB data memory of the baseband DSP, in IHP SG13G2. Each
cycle it serves one packet of up to four load/store slots and one 64-bit AXI4
DMA beat, through a crossbar of ten request lanes to sixteen 256x32 SRAM
banks, and a register ring on its own 20 MHz clock holds the bank enables and
the per-slot conflict counters. The base revision closes at 128 MHz
(7.8125 ns); a timing ECO with no RTL change then takes it to 133 MHz
(7.52 ns).

<img src="runs/route-eco.png" width="240" alt="Routed creede_tcm after the repair stage, Metal2 to Metal5">

*The GDS of the flow of commit 963e90b on Metal2 to Metal5, after the
repair stage on the routed database (run record runs/route-eco.rst, ninth
run): four upright bank columns (Metal4 inside the macros), whose pin edges
face two logic strips, and the routes crossing between the strips in the
gaps between bank rows.*

**Status: not signed off.** The RTL is frozen. The flow of commit 963e90b,
which ends with a repair stage on the routed database (`make route-eco`,
runs/route-eco.rst, ninth run), gave a finished GDS on which the whole
sign-off run passes setup and hold in both modes at all three corners
(+0.029 ns and +0.031 ns), antennas, clocks, LVS, IR and 17 other checks,
and the own scripts all pass: clock insertion 2.687 ns and skew 0.466 ns
with the routed wires read, idle power 12.3%. It fails routing and DRC on
the router's minimum-area patches, which the stage's own extractions had
dropped from the database (36,222 errors on Metal2 to Metal4), and 4 Metal2
spacing errors; 9 slew and 10 capacitance misses at the slow corner stay
open. The flow as committed (commit f886a93) extracts in a session of its
own and scales the wires as sign-off does. Its run (the twelfth) wrote a
database whose GDS passes sign-off's routing check (`--only routing`); by
the stage's own extraction it misses setup by 0.106 ns at one endpoint,
with hold +0.029 ns, 1 capacitance and 2 fanout misses. The whole sign-off
run has not judged it, and the figures below are the ninth run's. The 133 MHz ECO rounds, the hand-off views and
the integration notes are written and were tried on an earlier database
only; release 1.0 is not declared.

## Targets and results

Figures name their run. "Repair" is the flow of commit 963e90b, whose last
stage repairs the routed database (runs/route-eco.rst, ninth run), with the
whole sign-off run and the own checks on its GDS at that commit; flow
figures are the flow's own at the slow corner in `func`. "Strips" is the
flow of commit aed4ceb on the upright-bank floorplan without the repair
stage (runs/route-strips.rst).

| Target (specification) | Result | Run |
|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.3% and 98.6% | `signoff --only coverage`, in CI |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `make test`, runs/mutants.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 30,202 at DMA_DEPTH 12 | strips, runs/route-strips.rst |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns) | +0.003 ns (+0.275 ns without cell padding) | strips |
| Global route without overflow | 0 without padding, **140** with padding (Metal5 95, over the middle columns); 65 in the flow as committed | strips, runs/route-strips.rst |
| Detailed route without violations | router clean after every pass; antenna nets 131 to 0 in the repair stage; sign-off routing: **8,053 / 1,036 / 267** minimum-area errors on Metal2 / Metal3 / Metal4 and 9 Metal2 spacing (patches dropped by the stage's extractions, missed) | repair, runs/route-eco.rst |
| Clock insertion delay at most 3.0 ns | 2.687 ns for `clk_core` with its routed wires read (x1.11), 1.210 ns for `clk_ring` | repair, `make own-checks` (clock-tree-report) |
| Clock skew at most 0.6 ns | 0.466 ns for `clk_core`, 0.133 ns for `clk_ring` | as above |
| Clock port-register spread (sign-off) | 0.261 ns (at most 0.5), passes; sign-off's clock figures: latency 2.196 ns, skew 0.432 ns; clock-pin slew at most 96.7 ps at the typical corner (0 of 4,088 pins over 150 ps) | repair, `signoff run`, clocks |
| Setup and hold, extracted, 5% OCV | setup +0.029 ns (`func`, slow corner, lane 9 `return_data`), hold +0.031 ns (fast corner); `shift` passes | repair, `signoff run`, slack |
| Slew and capacitance | **9 slew and 10 capacitance misses** at the slow corner, 3 and 1 capacitance misses at the typical and fast corners (worst `fanout18667` 446 fF against 300 fF), missed | repair, `signoff run`, electrical |
| Scan shift through every chain of the final netlist | 8 of 8 chains | repair, `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | repair, `make xprop-sim` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | repair, `make gated-flops` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area; 15 of 15 floorplan and scan lines on the final database | repair, `make check-floorplan-final` |
| Idle standard-cell power at most 15% of full load | 12.3% with the routed wires read, typical corner, of which 11.5% is the clock trunk above the gates | repair, `make idle-power` |
| Static IR drop at most 3% per rail, grid | passes | repair, `signoff run`, ir and grid |
| Whole `signoff run`, both modes, three corners | Repair: SIGNOFF FAIL, 23 checks pass (lock, design, size, structure, equiv, placement, bench, crossings, lvs, grid, parasitics, corners, coverage, constrained, exceptions, sdc, rtl, power, macros, ir, gatesim, mutants, goals); antenna, slack and clocks pass and failed only on their pending rows, which were then removed; routing and drc fail on the dropped patches; electrical open. Strips: SIGNOFF FAIL, 22 checks passed | `signoff run`, runs/signoff.csv |
| DRC and LVS | LVS clean; DRC **M2.d 31,078, M3.d 4,071, M4.d 1,073** minimum-area and 4 M2.b spacing errors (the dropped patches; kit decks, no waiver; density not checked) | repair, `signoff run`, drc and lvs |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to
DR-10, SR-1 to SR-3, the first layout's LF-1 to LF-4 and the floorplan
review's FP-1 to FP-7); the reference model and the two Murphi models
(`make model`); the RTL, frozen (see below); the testbench with twelve runs,
coverage and mutants in CI, including the counters' wrap; constraints by
mode; the upright-bank floorplan, compared with a second arrangement at
global route (runs/floorplan-strips.rst), with its check and self-test; the
flow from synthesis to a GDS. On the GDS of the ninth repair-stage run
(flow of commit 963e90b): sign-off's slack, antenna, clocks and LVS checks,
and every own script (floorplan and scan lines, gated flops, scan shift,
four-state outputs, clock insertion and skew, idle power).

Open, in order:

- A whole sign-off run on the twelfth run's GDS (flow as committed). Its
  routing check passes, so the patches that the ninth run lost (36,222
  minimum-area errors in DRC) are back; its DRC was not finished at this
  commit. By the stage's own extraction at sign-off's scaling, setup misses
  by 0.106 ns at one endpoint: at 1.12 the repair passes ended at -0.075 ns,
  and the last repair after the antennas lost 0.19 ns with nothing after it
  (runs/route-eco.rst, twelfth run). The eleventh run had stopped on a
  segmentation fault in the router's pin access after a pass that removed a
  cell.
- Electrical: 9 slew and 10 capacitance misses at the slow corner on the
  ninth run's GDS; the twelfth run's own extraction leaves 1 capacitance and
  2 fanout misses (one a clock leaf buffer with 13 loads).
- The router misreads its own wires on reading a routed database (DRT-1010),
  so the repair stage and each ECO round route every signal net again from
  its guides in their first route. The incremental global router leaves
  some new nets without guides, and the stage's plain global route for them
  once stopped inside the router (eighth run).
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
