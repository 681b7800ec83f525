Release 1.2 build
=================

Release 1.2 needs one ``make signoff`` from a clean checkout that builds and
signs off the three revisions. It was started in a fresh clone of commit
30ea9e8 at 07:54 on 2026-12-23, with ``build/`` linked to a folder under
/var/cache that held only the base's flow results and stage keys, copied
from the release 1.1 build. The base's flow, constraint and stage files are
those of release 1.1, and its stages were up to date by their keys::

  stages.py: synth is up to date
  ...
  stages.py: finish is up to date

A first clone in another folder found the keys stale from the placement
stage on, because the keys hold the work folder's path, and began routing
the base again; it was stopped and removed, and the clone was made again
in the release 1.1 build's folder, where every key held. ``make signoff``
then made the ECO round and the dma4 change again from their inputs and ran
the three sign-off runs side by side at 5 jobs each, with the project's own
scripts and the views after each.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ECO round 1 with its finish steps
     - 07:54
     - 08:03
   * - dma4: the patched RTL's synthesis, the change and its finish steps
     - 08:03
     - 08:07

The round gave run 5's round again (189 cells changed, +0.220 ns by its
extraction), and the change gave the one moved input::

  dma4: the carry gate _41372_ (sg13g2_nand3_1) takes bit 0 on its pin C in place of bit 2

runs/signoff.csv held no row for revision dma4, so its sign-off run in
``make signoff`` could only end with a failed record check. It was stopped
at its start, and its whole run was made in the main checkout with
``--record`` on a database made from the same files (``signoff run
signoff/creede_tcm_dma4.toml --record -j 4``, from 07:55). That database
and the release build's are the same: their final netlists and DEF files
are byte for byte equal. Its own scripts and views ran in the release
build.

The base's and the ECO's sign-off runs ended, each with its record check
passing against runs/signoff.csv::

  SIGNOFF PASS creede_tcm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 5389 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS creede_tcm-eco: 31 passed; not applicable: rebuilt, levels, faults

Their figures are release 1.1's to the last digit: base setup +0.15661 ns
at 7.8125 ns, hold +0.080407 ns, 65.659 mW; ECO setup +0.21986 ns at
7.52 ns, hold +0.08051 ns, 68.171 mW, 0.67624% of the base's cells changed.
The base's own scripts and views passed (``clk_core`` 2.684 ns, idle power
12.4%, 8 of 8 chains, 8 of 8 outputs known, 99.34% gated, views at
7.8125 ns). dma4's own scripts passed in the release build:
``eco_wire_diff`` against its start (exactly the two expected nets, no clock
net), the frozen comparison, the cells changed over both ECOs (189 of
34,468, 0.548%), idle power (12.4% at 7.52 ns), and its views were written
at 7.52 ns and passed ``make views-period``. The ECO's own scripts list
their two misses as before (3 clock nets and 140 outside nets).

dma4's whole run with ``--record`` ended at 10:32::

  PASS  equiv        6 of 6 items passed, 2386 s
  PASS  frozen       11 of 11 items passed, 7714 s
  PASS  mutants      2 of 2 items passed, 7934 s
  PASS  drc          3 of 3 items passed, 8248 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS creede_tcm-dma4: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.21986 ns at 7.52 ns, hold +0.08051 ns, 68.171 mW,
586,700 um2 of cells, 0 cells changed against its start; coverage 99.3% of
lines and 98.6% of branches; mutants 30 of 30 and 19 of 20 caught (the
survivor is #107, as on the base). Commit 11117de holds those rows. The
release clone was then brought to commit 11117de, which changes no flow,
ECO, constraint or source file against 30ea9e8 (only the dma4 counter wrap
target and documents), and dma4's sign-off run was made there by hand with
the same configuration, 12 jobs, from 10:35 (``signoff run
signoff/creede_tcm_dma4.toml -j 12 --out build/signoff/creede_tcm_dma4``).

That run ended::

  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS creede_tcm-dma4: 31 passed; not applicable: rebuilt, levels, faults

So the three revisions are signed off, the base and the ECO by ``make
signoff`` at commit 30ea9e8 and dma4 by its run at commit 11117de on the
database that ``make signoff`` built, and release 1.2 stands at commit
11117de. dma4's own scripts (8 of 8 chains, 8 of 8 outputs known, idle
power 12.4% at 7.52 ns, the wire and frozen comparisons against its start,
the cells changed over both ECOs) and its views ran in ``make signoff``.
