Release build from an empty build folder
========================================

Release 1.0 needs one ``make signoff`` from a clean checkout, with nothing
built before it. We started it in a fresh clone of commit 8c1d810, with
``build/`` linked to an empty folder under /var/cache, at 20:52. Every stage
runs at the flow's pinned 8 threads. The machine was shared with the ECO's
sign-off run and two CI runs for part of the time.

.. list-table::
   :header-rows: 1

   * - Stages
     - Start
     - End
     - Time
   * - synthesis to detailed routing
     - 20:52
     - 21:55
     - 63 minutes
   * - repair on the routed database (``route_eco``)
     - 21:55
     - 23:43
     - 108 minutes
   * - timing repair (``route_timing``)
     - 23:43
     - 00:34
     - 51 minutes
   * - finish steps
     - 00:34
     - 00:38
     - 4 minutes
   * - base sign-off and own scripts, beside the ECO rounds
     - 01:01
     - 02:29
     - 88 minutes

The repair stage's database, ``5_4_eco.odb``, is byte for byte the one
that the stage's twelfth run of record wrote (``cmp`` of the two files),
and its log differs from that run's only in the folder names. Every repair
pass changed the same cells and routed the same nets, and the stage ended
at the same slack (setup -0.106 ns, hold +0.029 ns, by its own extraction at
7.8125 ns). The timing stage's database, ``5_5_timing.odb``, and its SDC
are byte for byte those of the timing stage's fifth run too, the database
that both sign-off runs of record judged. The 4.5 hours quoted for that stage earlier came from runs made
beside other long runs; alone it took less than two.

The stop at the end of the first working session ended the build at
00:38, once the finish steps had written the base's GDS. In the next
session we brought the clone to commit e1fd314, whose flow inputs equal
those of commit 8c1d810 (the commits between them add the stall proof,
records and documents), and ran ``make signoff`` again at 01:01. Every
stage of the base was up to date by its key and none ran again.

The base's sign-off run ended::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS creede_tcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The one check more than in the run of record is ``record``, which compared
the run's 25 main figures with runs/signoff.csv: every figure equals the
recorded one (setup +0.15661 ns, hold +0.080407 ns, 65.659 mW, cell area
585,560 um2, 21,510 timed endpoints). The own scripts then passed on the
base's database (15 of 15 floorplan and scan lines, 8 of 8 chains shifted,
8 of 8 control outputs known, clk_core 2.684 ns and skew 0.480 ns, clk_ring
1.192 ns and 0.119 ns, idle power 12.4%, 99.34% of flops gated).

The ECO's first round repeated the round of record pass for pass (85 cells
changed after the first pass, 176 after the third, clean by its own
extraction), and then stopped in its finish steps::

  ERROR: RuntimeError: Unable to open file: .../results/ihp-sg13g2/creede_tcm/eco//6_final.def (errno=2) in Layout.read
  make[4]: *** [Makefile:681: do-gds-merged] Error 1

The round script called ORFS's final report and GDS merge in one make
command. ``make signoff`` runs the base's sign-off and the ECO side by side
under ``-j2``, and the ORFS make inherited that job server, so it ran the
merge beside the report that writes the DEF the merge reads. The runs of
record called ``make eco`` alone, where the two ran in order. The round
script now makes two calls, one after the other (commit e46071b). That
script is not part of a round's key, so the fix changes no round, but
round 1 had written no key and ran again.

Release run at commit e46071b
-----------------------------

``make signoff`` at commit e46071b started at 02:30 in the same clone.
Every stage of the base was again up to date by its key. The base's
sign-off ran beside the ECO rounds, and the ECO's sign-off after them.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Time
   * - ECO rounds 1 and 2 with their finish steps
     - 02:30
     - 03:40
     - 70 minutes
   * - base sign-off, then its own scripts
     - 02:31
     - 03:42
     - 71 minutes
   * - ECO sign-off
     - 03:40
     - 04:58
     - 78 minutes
   * - own scripts on the ECO's database
     - 04:58
     - 05:12
     - 14 minutes

``make signoff`` exited with status 0 at 05:12. Leaving out the stop
between sessions, the build ran for 7 hours 56 minutes from the empty
build/, of which 1 hour 28 minutes (the first attempt's ECO round and base
sign-off, 01:01 to 02:29) were done again by the second attempt.

Round 1 changed the same 176 cells in the same three passes as the round of
record (85 resized after the first pass, then 70 added and 21 more resized),
was clean by its own extraction, and round 2 found nothing to repair::

  eco: round1 after pass 3: 176 of 34468 base cells changed since the base (70 added, 106 resized, 0 moved, 0 removed), limit 1378
  eco: round2: clean by its own extraction: yes

Both sign-off runs passed, and each run's ``record`` check found every main
figure equal to the one in runs/signoff.csv::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS creede_tcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS creede_tcm-eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, runs of record
     - Base, release run
     - ECO, runs of record
     - ECO, release run
   * - setup slack (``func``, slow corner)
     - +0.15661 ns
     - +0.15661 ns
     - +0.036177 ns
     - +0.036177 ns
   * - hold slack (fast corner)
     - +0.080407 ns
     - +0.080407 ns
     - +0.081003 ns
     - +0.081003 ns
   * - cell area
     - 585,560 um2
     - 585,560 um2
     - 586,950 um2
     - 586,950 um2
   * - power (typical corner, workload)
     - 65.659 mW
     - 65.659 mW
     - 68.175 mW
     - 68.175 mW
   * - cells changed by the frozen check
     -
     -
     - 0.46682%
     - 0.46682%

Each revision's final database (``6_final.odb``), DEF and netlist are byte
for byte those of the runs of record (``cmp``). The GDS files differ in
1,576 bytes at the same length, all in the first 772 KB, which we take to
be the write dates in the cells' headers (not read byte by byte).
KLayout's layout comparison (``LayoutDiff``, cells, layers and shapes) of
each release GDS against the GDS of record found them identical. The
frozen check on the ECO found no change of ports, logic, clock tree, pins,
pin order, outline or the grid's TopVia1 and TopMetal1.

The own scripts passed on both databases. On the ECO's: 15 of 15
floorplan and scan lines, 8 of 8 chains shifted, 8 of 8 control outputs
known, clk_core 2.667 ns with skew 0.471 ns and clk_ring 1.197 ns with skew
0.123 ns, idle power 12.4% of busy, 99.34% of flops gated::

  PASS clk_core insertion delay: 2.667 ns (limit 3.0 ns)
  PASS clk_core skew: 0.471 ns (limit 0.6 ns)
  PASS idle-power: idle standard-cell power is 12.4% of busy (limit 15%)

The base's own scripts in this run passed with the figures of the first
release run above. ``make views`` was not run again here; the views of
record came from these same databases.

The release bars
----------------

After ``make signoff``, each configuration was also run with
``signoff run --release`` in the same clone (commit e46071b, 4 jobs each,
side by side, 05:14 to 06:05). Both passed, with the same figures::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF PASS creede_tcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS creede_tcm-eco: 31 passed; not applicable: rebuilt, levels, faults

A release run of this size leaves the kit's extra DRC rules out. The
``make signoff`` runs above include them, and passed them.
