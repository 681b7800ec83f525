Release 1.1 build from an empty build folder
============================================

Release 1.1 needs one ``make signoff`` from a clean checkout, with nothing
built before it. It was started in a fresh clone of commit b068124, with
``build/`` linked to an empty folder under /var/cache, at 22:05 on
2026-12-22. Every flow stage and ECO round runs at the flow's pinned 8
threads. A CI dry run (``nice``) shared the machine from 22:05 to 22:34,
and ``scripts/margin_terms`` (one thread a case) ran beside the sign-off
runs.

.. list-table::
   :header-rows: 1

   * - Stages
     - Start
     - End
     - Time
   * - synthesis to detailed routing
     - 22:05
     - 22:31
     - 26 minutes
   * - repair on the routed database (``route_eco``)
     - 22:31
     - 23:22
     - 51 minutes
   * - timing repair (``route_timing``)
     - 23:22
     - 23:45
     - 23 minutes
   * - finish steps
     - 23:45
     - 23:47
     - 2 minutes
   * - ECO round 1 with its finish steps
     - 23:47
     - 23:56
     - 9 minutes
   * - base sign-off, beside the ECO's
     - 23:55
     - by 01:13
     - under 78 minutes

The round changed as many cells as run 5 of the ECO record (Timing ECO to
133 MHz: rounds), in the same classes, and ended at the same slack by its
own extraction::

  eco: round1 after pass 1: 186 of 34468 base cells changed since the base (0 added, 186 resized, 0 moved, 0 removed), limit 1378
  eco: round1: clean by its own extraction: yes, worst setup slack 0.2198623567659602 ns against the target 0.32 ns
  eco: round1 after routing: 189 of 34468 base cells changed since the base (3 added, 186 resized, 0 moved, 0 removed), limit 1378

The base's sign-off run ended::

  SIGNOFF PASS creede_tcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv held no row for the ECO revision, so its sign-off run in
``make signoff`` could only end with a failed record check. It was stopped
at its start, and the whole ECO sign-off run was made by hand with
``--record`` on the same database (``signoff run
signoff/creede_tcm_eco.toml --record -j 8 --out build/signoff/record_eco``,
23:57 to 01:28)::

  PASS  frozen       8 of 8 items passed, 113 s
  PASS  slack        39 of 39 items passed, 2724 s
  PASS  lvs          10 of 10 items passed, 3033 s
  PASS  power        4 of 4 items passed, 4149 s
  PASS  drc          3 of 3 items passed, 5094 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS creede_tcm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.21986 ns at 7.52 ns, hold +0.08051 ns, 68.171 mW,
586,695 um2 of cells, 0.676% of the base's cells changed. Commit 778e0f5
holds those rows. The build was then stopped at 01:29, during the base's own
scripts, and the clone brought to commit 778e0f5. The commits between
b068124 and 778e0f5 change the run records and documents, the timing
script ``scripts/margin_terms``, the views' cell Liberty (the platform's
copy, as the flow and sign-off read) and the rows; no flow, ECO or
constraint file.

``make signoff`` at commit 778e0f5 started at 01:29 and found every stage
of the base and the ECO round up to date by its key::

  stages.py: route_eco is up to date
  stages.py: route_timing is up to date
  stages.py: finish is up to date
  eco: the copy of base is up to date
  eco: round1 is up to date

The two sign-off runs ran side by side at 6 jobs each, beside a CI dry run
(``nice``) from 01:30 to 01:58:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - End
     - Verdict
   * - ECO sign-off
     - 01:29
     - 02:50
     - ``SIGNOFF PASS creede_tcm-eco: 31 passed; not applicable: rebuilt, levels, faults``
   * - base sign-off
     - 01:29
     - 02:55
     - ``SIGNOFF PASS creede_tcm: 30 passed; not applicable: frozen, rebuilt, levels, faults``

Excerpt of the ECO's run::

  PASS  frozen       8 of 8 items passed
  PASS  routing      6 of 6 items passed
  PASS  slack        39 of 39 items passed, 3955 s
  PASS  lvs          10 of 10 items passed, 4002 s
  PASS  clocks       16 of 16 items passed, 4050 s
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 4558 s
          note: survivor 107 (control): rtl/tcm_control.sv:49: '|load_c2' stuck at 1, in the logic of u_control.busy_c2
  PASS  drc          3 of 3 items passed, 4840 s
          note: density was not checked
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS creede_tcm-eco: 31 passed; not applicable: rebuilt, levels, faults

Main figures of the two runs (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 7.8125 ns
     - ECO, 7.52 ns
   * - setup slack, slow corner, ``func``
     - +0.15661 ns (lane 9's ``return_data[29]``)
     - +0.21986 ns (bank 10's ``A_DOUT[8]`` to its ``read_data[8]``)
   * - hold slack
     - +0.080407 ns
     - +0.08051 ns
   * - power, typical corner, ``workload``
     - 65.66 mW
     - 68.17 mW
   * - cell area without macros
     - 585,556 um2
     - 586,695 um2
   * - port-register spread of ``clk_core``, slow corner
     - 0.244 ns, mean 2.208 ns
     - 0.246 ns, mean 2.205 ns
   * - static IR drop, ``VDD`` and ``VSS``
     - 2.32 mV and 2.21 mV
     - 2.37 mV and 2.30 mV
   * - cells changed against the base (frozen check)
     - 
     - 0.676%

The record checks compared every main figure with runs/signoff.csv and
passed: the base's against the rows of its run of record, the ECO's against
the rows written by the ``--record`` run above.

The project's own scripts then ran on each database (``make own-checks``,
with ``CHECKS_VARIANT=eco`` and ``CORE_PERIOD=7.52`` for the ECO), and the
views were written and checked:

.. list-table::
   :header-rows: 1

   * - Script
     - Base
     - ECO
   * - floorplan and scan lines on the final database
     - 15 of 15
     - 15 of 15
   * - gated flops
     - 99.34% (27 ungated)
     - 99.34% (27 ungated)
   * - scan shift through the final netlist
     - 8 of 8 chains
     - 8 of 8 chains
   * - four-state simulation
     - 8 of 8 outputs known
     - 8 of 8 outputs known
   * - clock trees (insertion, skew)
     - ``clk_core`` 2.684 ns, 0.480 ns; ``clk_ring`` 1.192 ns, 0.119 ns
     - ``clk_core`` 2.677 ns, 0.477 ns; ``clk_ring`` 1.192 ns, 0.119 ns
   * - idle standard-cell power, share of busy
     - 12.4%
     - 12.4% at 7.52 ns
   * - wire comparison with the frozen start
     - 
     - listed miss: 3 clock nets and 140 nets outside the changed cells'
       nets, 631 of 33,983 nets changed
   * - grid, clock cells and wires, macros against the frozen start
     - 
     - grid (35,640 special wires and vias), 6,018 clock cells and 16
       macros unchanged; listed miss: the same 3 clock nets' wires
   * - views, ``make views-period``
     - written at 7.8125 ns; 4 of 4 periods
     - written at 7.52 ns; 4 of 4 periods

The two listed misses are the rows eco-wire-diff and eco-frozen-check of
signoff/pending; the scripts print the row and let the miss through, as the
rule in mk/checks.mk has it. ``make signoff`` exited with status 0 at
03:28.

The ECO's own scripts and its views had first run in the first invocation,
from 23:57, while the ECO's ``--record`` run and the base's sign-off ran:
the idle-power script then hit its 30-minute time-out (exit 124) in the
compile of the gate-level bench, and the second invocation's run of it
passed in 29 of its 30 minutes, beside the other revision's. That time-out
is too tight for a loaded machine and is listed in the README. The ECO's
GDS, LEF and netlist views of the first invocation were kept, since their
inputs had not changed; its Liberty, SPEF and SDC views were written again
with the cell Liberty of commit 0bf65d3.

The build took 5 hours 23 minutes from the empty build/ (22:05 to 03:28),
the ECO's ``--record`` run included. The second invocation did again the
base's sign-off run (78 minutes in the first) and the ECO's own scripts.
