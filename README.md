# Creede-TCM

Creede-TCM is the 16 KB data memory of the baseband DSP, in IHP SG13G2. Each
cycle it serves one packet of up to four load/store slots and one 64-bit AXI4
DMA beat, through a crossbar of ten request lanes to sixteen 256x32 SRAM
banks, and a register ring on its own 20 MHz clock holds the bank enables and
the per-slot conflict counters. The base revision closes at 128 MHz
(7.8125 ns); a timing ECO with no RTL change then takes it to 133 MHz
(7.52 ns).

<img src="runs/place-trial-small.png" width="200" alt="Trial placement of creede_tcm">

*Trial placement (DMA_DEPTH 16, run record runs/place-trial.rst): macros grey
in two columns of R0/MX pairs, flops blue, logic orange, AXI buffers in the
north band.*

**Status: not signed off.** The design is placed at full size on its
floorplan and meets the placement timing target. Routing, the GDS and the
whole sign-off run are still open.

## Targets and results

Figures come from the runs named in the last column, made on commit 5615963
(the RTL as it stands, with DMA_DEPTH given to the flow) unless stated. The
RTL default DMA_DEPTH became 12 in commit 993d727, with no other RTL change.

| Target (specification) | Result | Run |
|---|---|---|
| Slot accesses per cycle, at least 4.0 | 4.000 | bench `workload` (`make test`) |
| DMA beats per cycle, at least 1.0 | 1.000 | bench `workload` (`make test`) |
| Placed timing at 7.52 ns within 5% (WNS no worse than -0.38 ns), slow corner, OCV, ideal clocks | +0.145 ns (DMA_DEPTH 12) | runs/place-trial.rst |
| Placed timing at 7.8125 ns | +0.321 ns (DMA_DEPTH 12) | runs/place-trial.rst |
| About 30,000 placed cells, DMA_DEPTH 8 to 24 | 29,725 at DMA_DEPTH 12 | runs/place-trial.rst |
| Clock insertion delay at most 3.0 ns | 2.85 ns, placement parasitics, DMA_DEPTH 16 | runs/place-trial.rst |
| Clock skew at most 0.6 ns | 0.377 ns spread of arrivals, same run | runs/place-trial.rst |
| Hold at the fast corner | +0.048 ns after the tree, same run | runs/place-trial.rst |
| Flops behind clock gates, at least 95% | 99.44% after synthesis | `make gated-flops-synth` |
| Outline 1.6:1 from 48% starting utilization | die 1266.72 x 2018.52 um (1.594), core +0.08% of the 48% area, DMA_DEPTH 16 | `make check-floorplan` |
| Idle standard-cell power at most 15% of full load | 3.6%, an estimate on the placed netlist with no clock tree | `make idle-power` on the placement |
| Setup and hold in both modes, three corners, extracted | not run | |
| Static IR drop at most 3% per rail | not run | |
| DRC and LVS | not run | |
| Line and branch coverage, at least 90% | 100% and 99.3% (from RTL freeze on, in CI) | `signoff --only coverage` |

The estimates of idle power and clock figures rest on placement parasitics,
and the SRAM timing on the kit's NLDM Liberty views only.

## What is closed and what is open

Closed: the specification, interface chapter and review table; the reference
model and the two Murphi models (`make model`); the full RTL at
DMA_DEPTH 12; the testbench with twelve runs, mutants in CI; constraints by
mode; the flow through placement with scan chains, the floorplan check and
early sign-off in CI.

Open, in order:

- Global routing does not converge yet (about 24,900 gcells of overflow on
  the DMA_DEPTH 16 tree, mostly vertical demand over the macro columns).
- Detailed routing, antennas, fill, GDS, and the whole `signoff run` in both
  modes; the own sign-off scripts (scan shift, four-state simulation, clock
  tree, idle power) on the routed database.
- RTL freeze and the outline's place among the locked limits.
- The 133 MHz ECO.
- Weaknesses found so far: the stall path is sensitive to placement (one
  sizing run at DMA_DEPTH 13 missed 7.52 ns by 0.358 ns); the stall rework is
  proved equal to the old logic from any common state, but from reset only
  for 16 cycles; the 16-bit conflict counters' wrap is not simulated; the
  macros are clocked during scan shift, so their contents do not survive a
  scan load.

## Using it

The test command is `make test`: it runs `signoff run signoff/creede_tcm.toml
--only lock,design,bench,mutants`. `.ci/run` runs it, then the flow through
global placement (`make ci-place`), early sign-off on that database
(`make ci-early`), the floorplan and scan check (`make check-floorplan`) and
its self-test (`make check-selftest`).

| Target | What it does |
|---|---|
| `make test` | lock, design, bench and mutants |
| `make model`, `make model-test` | Murphi models (needs the rumur package) and the reference model's tests |
| `make place`, `make cts`, `make route`, `make finish` | flow stages, redone when their inputs' content changes |
| `make check-floorplan`, `make gated-flops` | the project's own floorplan, scan and gating checks |

Tools: the `signoff` command (sign-off), OpenROAD-flow-scripts with the
ihp-sg13g2 platform, Yosys, Verilator, Icarus Verilog, KLayout and rumur,
as installed on this machine.

## Layout of the repository

`rtl/` RTL, one module per file. `tb/` testbench. `model/` reference model
and Murphi models. `constraints/` SDC by mode. `flow/` ORFS settings and
hooks. `scripts/` the project's own checks. `signoff/` sign-off
configuration and locked limits. `doc/` specification, interface chapter and
review table. `runs/` run records.
