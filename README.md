# Creede-TCM

Creede-TCM is the 16 KB data memory of the baseband DSP, in IHP SG13G2. Each
cycle it serves one packet of up to four load/store slots and one 64-bit AXI4
DMA beat, through a crossbar of ten request lanes to sixteen 256x32 SRAM
banks, and a register ring on its own 20 MHz clock holds the bank enables and
the per-slot conflict counters. The base revision closes at 128 MHz
(7.8125 ns); a timing ECO with no RTL change then takes it to 133 MHz
(7.52 ns).

<img src="runs/route-base.png" width="240" alt="Routed creede_tcm, Metal2 to Metal5">

*The GDS of commit b9d0900 on Metal2 to Metal5 (run record
runs/route-base.rst): the two macro columns with their Metal5 straps, the
channels between the pairs, and the spine's vertical trunks between the
columns, where routing overflows.*

**Status: not signed off.** The RTL is frozen. The full-size design is
placed, clock trees are built and it is routed, but global routing leaves
overflow and detailed routing does not converge, so the GDS is not clean.

## Targets and results

Unless a row says otherwise, the figures come from the flow run of commit
b9d0900 (the frozen RTL, the flow as committed there, record
runs/route-base.rst) and from the whole sign-off run and the own checks on
its GDS. Timing figures before sign-off are the flow's own, at the slow
corner in `func`.

| Target (specification) | Result | Run |
|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | bench `workload` (`make test`) |
| Line and branch coverage, at least 90% | 99.3% and 98.6% | `signoff --only coverage`, in CI from RTL freeze on |
| Mutants caught, at least 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `make test`, runs/mutants.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 29,588 at DMA_DEPTH 12 | runs/route-base.rst |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns) | +0.071 ns | runs/route-base.rst |
| Placed timing at 7.8125 ns | +0.289 ns | runs/route-base.rst |
| Clock insertion delay at most 3.0 ns | `clk_core` 2.632 ns, `clk_ring` 1.156 ns by the own script on the routed database, extracted, slow corner, SRAM clock pins included; the sign-off run's clock check puts the port registers of `clk_core` at a mean of 3.294 ns (up to 4.367 ns) at the slow corner, so the two disagree (open) | `make clock-tree-report` |
| Clock skew at most 0.6 ns | 0.476 ns and 0.093 ns, same run | `make clock-tree-report` |
| Flops behind clock gates, at least 95% | 99.34% on the final netlist (27 ungated) | `make gated-flops` |
| Scan shift through every chain of the final netlist | 8 of 8 chains (559 to 562 flops, ring chain 168) | `make scan-shift-sim` |
| No control output unknown after reset (four-state, Icarus) | all 8 control outputs known | `make xprop-sim` |
| Outline 1.6:1 from 48% starting utilization | die 1247.52 x 1988.28 um (1.594), core +0.12% of the 48% area, 13 of 13 floorplan and scan lines on the final database | `make check-floorplan-final` |
| Global route without overflow | **410** (missed) | runs/route-base.rst |
| Detailed route without violations | **40,641** after two passes (missed) | runs/route-base.rst |
| Whole `signoff run`, both modes, slow, typical and fast corners | SIGNOFF FAIL: 21 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power, ir, goals); routing, drc, lvs, antenna, slack, electrical and clocks fail, each with a row in signoff/pending; crossings failed on one unlisted reset crossing and passes with the entry added after the run (`--only crossings`) | `make signoff`, figures recorded in runs/signoff.csv |
| Setup and hold, extracted, 5% OCV | setup -2.52 ns and output setup -0.467 ns (`stall`) at the slow corner, hold -0.334 ns at the fast corner (missed) | `signoff run`, slack |
| Clock port-register skew at most 0.5 ns | 1.07 ns at the slow corner (missed) | `signoff run`, clocks |
| Static IR drop at most 3% per rail | passes (ideal supplies on the TopMetal1 pins) | `signoff run`, ir |
| DRC and LVS | LVS: 701 shorts; DRC: 6,171 errors in 12 rules, 5,520 of them Metal2 spacing, from the unfinished route; density not checked (missed) | `signoff run`, drc and lvs |
| Idle standard-cell power at most 15% of full load | **17.3%** on the routed netlist with its clock tree, typical corner (missed) | `make idle-power` |

## What is closed and what is open

Closed: the specification, interface chapter and review table (DR-1 to DR-10
and the second review's SR-1 to SR-3); the reference model and the two
Murphi models (`make model`); the RTL, frozen (see below); the testbench
with twelve runs, coverage and mutants in CI; constraints by mode; the flow
from synthesis to a GDS, with scan chains, clock trees and the floorplan
check.

Open, in order:

- Routing. Global routing leaves 410 units of overflow, mostly vertical on
  Metal4 where the nets cross the macro rows near the middle of the die, and
  detailed routing stops after two passes with 40,641 violations, two thirds
  of them Metal2 shorts. The GDS is therefore not clean, and DRC, LVS,
  routing and antenna checks fail. A cell-free corridor down the spine made
  it far worse (runs/grt-corridor.rst). The vertical demand at the macro rows
  has to come down.
- The own clock-tree script and the sign-off run disagree on `clk_core`
  arrivals at the slow corner (2.632 ns at most against a mean of 3.294 ns
  and 4.367 ns at most for the port registers). Until the difference is
  explained, the own insertion figure is not trusted.
- Idle standard-cell power is 17.3% of full load on the routed netlist (limit
  15%). The clock trunk above the gates toggles while idle; the earlier 3.6%
  had no clock tree.
- Hold and antenna repair on the global routes cannot run while they
  overflow (each added cell rescans the routing grid). Hold has only the
  repair after the tree and reads -0.800 ns on the global routes' estimate.
  Both repairs belong in a scripted ECO stage on the routed database.
- The 133 MHz ECO.
- Weaknesses found so far: the stall path is sensitive to placement (one
  sizing run at DMA_DEPTH 13 missed 7.52 ns by 0.358 ns); the stall rework is
  proved equal to the old logic from any common state, but from reset only
  for 16 cycles; the 16-bit conflict counters' wrap is not simulated; the
  macros are clocked during scan shift, so their contents do not survive a
  scan load.

## RTL freeze

The RTL is frozen from the commit that adds this section. The 48% rule on
its first synthesis (22,485 cells, 364,914 um2, beside 791,816 um2 of macros)
gives a die of 1247.52 x 1988.28 um (2,480,419 um2) and a core of
1227.36 x 1965.60 um (2,412,499 um2), which are to join the locked limits.
After freeze an RTL change needs a reason from a report, a review or a
failing test. Creede-TCM is one level, so flat timing is the sign-off
command's own timing.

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
