Release 1.3 build: the mended ring crossings laid out again
===========================================================

The ring crossings were mended in the RTL (runs/ring-crossings.rst), so
every revision was laid out and signed off again: the base from synthesis,
the ECO round on its routed database, and the dma4 change on the ECO's.
The stages ran in the main checkout, at the flow's pinned 8 threads, with
``build/`` linked to an empty folder under /var/cache. Their keys hold the
work folder's path, so the build was not repeated in a second clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Note
   * - synthesis to detailed routing, RTL of 0283a00
     - 22:20
     - 22:51
     - stopped in the repair stage once the snapshot receiver changed
   * - synthesis to the timing stage, RTL of d5be59d
     - 22:52
     - 00:59
     - the timing stage's route stopped at 4 Metal5 shorts
   * - route_clean, first form (every net routed again)
     - 01:00
     - 01:13
     - shorts cleared, 30 antenna violations left
   * - route_clean with antenna rounds
     - 02:16
     - 02:36
     - one antenna violation stayed (bank 11's ``A_ADDR[3]``)
   * - route_clean with antenna rounds and new routes of that net
     - 02:41
     - 03:01
     - stopped: the net broke the rule again after each new route
   * - route_clean keeping every other wire, and the finish steps
     - 03:01
     - 03:07
     - no violation, no antenna violation
   * - ECO round and its finish steps
     - 03:08
     - 03:20
     - +0.014 ns by its own extraction, 161 cells changed
   * - dma4 change and its finish steps
     - 03:20
     - 03:25
     - the carry gate ``_41407_`` takes bit 0; 2 nets routed with every
       other wire held

The stages that ended in a database later replaced are kept as records:
the base and ECO sign-off runs started on the first route_clean's database
were stopped when its antenna violations were found, and a CI dry run of
an earlier commit found two exceptions without a reason line in the
constraints, which synthesis then showed to change nothing (byte-equal
results).

Flow figures
------------

By each stage's own extraction, slow corner, ``func``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Period
     - Setup WNS
     - Hold WNS
   * - global route, after repair
     - 7.8125 ns
     - -0.011 ns
     - -0.354 ns
   * - repair stage (route_eco)
     - 7.8125 ns
     - +0.065 ns
     - +0.012 ns
   * - timing stage (route_timing)
     - 7.8125 ns
     - +0.108 ns
     - +0.080 ns
   * - route_clean, as committed
     - 7.8125 ns
     - +0.111 ns
     - +0.080 ns
   * - ECO round
     - 7.52 ns
     - +0.014 ns
     - +0.076 ns

Global routing ended with 150 units of overflow (Metal5 139, over the
middle columns), against 65 in release 1.2's flow; detailed routing
converged to no violation.

Sign-off
--------

The three whole sign-off runs, each with ``--record``, started at 03:08
(base, 5 jobs), 03:21 (ECO, 5 jobs) and 03:25 (dma4, 4 jobs), beside a CI
dry run of 6b260c5 (passed in 32 minutes) and the own scripts and views.
By 04:30 the base's run had passed::

  PASS  placement    3 of 3 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 207 s
  PASS  antenna      1 of 1 items passed, 1609 s
  PASS  lvs          10 of 10 items passed, 1945 s
  PASS  electrical   19 of 19 items passed, 3403 s
  PASS  slack        39 of 39 items passed, 3404 s

with setup +0.121 ns at the slow corner (bank 10's ``A_DOUT[3]`` into
bit 3 of its read register, the path that the ECO round's repeater removal
mends at 7.52 ns) and hold +0.073 ns at the fast corner. The ECO's run
passed crossings (7 items, with the new crossing entries), frozen (8),
equivalence, antenna and routing, and failed slack on one endpoint::

  FAIL  slack        38 of 39 items passed, 3575 s
        fail setup/func/slow_1p08V_125C: -0.050995 ns (at least 0), slot_addr[43] to g_slot[3].u_request.held_wdata[3]$_DFF_P_/D; 1 of 9518 endpoints miss, by 0.05099 ns in all

The path runs from the input through the store alignment and two delay
cells, ``hold18596`` and ``hold18597`` (``sg13g2_dlygate4sd3_1``, 0.68 and
0.60 ns), that the round's hold repair added. The round's own timing, with
the flow's port budgets, read no path under +0.014 ns, so it reads this
input path at least 65 ps better than sign-off. The two time the port
against different reference pins, both picked by ``at_mean_arrival`` as
the clock pin nearest the mean arrival: the round's constraints name
``u_axi.u_read_buffer.g_entry[4].data[0]``, measured in a session with the
slow and fast corners loaded, and sign-off's ``g_entry[2].tag[0]``, at
2.633 ns at the slow corner. That is the likely cause; the two pins'
latencies were not compared. dma4's run had passed
frozen (11 items) and equivalence with the patched RTL. The miss is listed
for both 7.52 ns revisions (signoff/pending, ``creede_tcm-eco:slack`` and
``creede_tcm-dma4:slack``). A round that keeps a margin on port paths, or
whose hold repair stays off paths that sign-off reads tighter, was not
tried in this session.

The base's run ended at 05:11::

  PASS  coverage     3 of 3 items passed, 6677 s
  PASS  mutants      2 of 2 items passed, 6859 s
          note: survivor 18 (all): rtl/tcm_event_sync.sv:24: u_ring.u_core_reset_sync.stage2 stuck at 1
          note: survivor 107 (control): rtl/tcm_control.sv:49: '|load_c2' stuck at 1, in the logic of u_control.busy_c2
  PASS  drc          3 of 3 items passed, 7094 s
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its main figures against release 1.2's base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, slow corner, 7.8125 ns
     - +0.157 ns
     - +0.121 ns
   * - hold slack, fast corner
     - +0.080 ns
     - +0.073 ns
   * - power, typical corner
     - 65.66 mW
     - 65.66 mW
   * - cell area
     - 585,556 um2
     - 587,075 um2
   * - wire length
     - 4.22 m
     - 4.08 m
   * - placed cells
     - 34,452
     - 34,443

The ECO's run ended at 05:20::

  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL creede_tcm-eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Its other figures: hold +0.076 ns, 68.2 mW, IR drop 0.19% (2.3 mV), 0.488%
of the base's cells changed by the frozen check (46 added, 26 removed, 81
resized, 15 moved), DRC clean. The rows ``creede_tcm-eco:slack`` and
``creede_tcm-dma4:slack`` were added to signoff/pending at 04:30, after both
runs had read the file, so they do not change these verdicts.

dma4's run had passed frozen (11 items), equivalence, routing, crossings,
antenna, placement and LVS at 05:39, when this record was last written;
its timing report (``timing/func/slow_1p08V_125C/sta.tsv``) already gave
the same endpoint at -0.050995 ns, and the run had not ended.

Own scripts and views
---------------------

``make own-checks`` passed on all three final databases: 15 of 15
floorplan and scan lines, 99.10% of flops gated (37 ungated), 8 of 8
chains, 8 of 8 control outputs known, ``clk_core`` at 2.931 ns insertion
and 0.430 ns skew on the base (2.927 ns and 0.426 ns on the ECO), idle
power 13.1% at the slow corner and 13.8% typical on base and ECO. The ECO's
comparisons found exactly its listed 15 clock nets and 172 outside nets,
and dma4's exactly its two expected nets, with 161 cells changed over both
ECOs (0.467%). ``make views`` and ``make views-period`` passed for the
three revisions at 7.8125, 7.52 and 7.52 ns.

Second ECO round and the sign-off of all three revisions
--------------------------------------------------------

The ECO round and dma4 read their constraints before the extracted wires
were in, so the port budgets' reference register was chosen on a clock
tree without wires, 65 ps early against sign-off's (runs/eco-rounds.rst,
Release 1.3). Commit 6f74e36 reads them after the wires and holds the
round's hold repair to the round's setup target; commit 4de01ef adds a
core-reset phase to the bench run ``enable_reset`` (a core reset after an
even count of enable updates, which fails with the reload after core
reset removed). Both change the inputs of every revision's sign-off, so
the three whole runs were made again, each with ``--record``, in the main
checkout with the same base database.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Note
   * - ECO round (6f74e36) and its finish steps
     - 06:32
     - 06:45
     - +0.198 ns setup, +0.081 ns hold by its own extraction; 129 cells
       changed; 13 clock nets and 143 other nets rewired
   * - dma4 change and its finish steps
     - 06:46
     - 06:50
     - the carry gate ``_41407_`` takes bit 0, 2 nets routed with every
       other wire held; +0.198 ns and +0.081 ns
   * - base: ``make signoff-base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``
     - 06:37
     - 08:33
     - SIGNOFF PASS; own scripts and views passed
   * - ECO: ``make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``
     - 06:47
     - 08:40
     - SIGNOFF PASS; own scripts and views passed
   * - dma4: ``make signoff-dma4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4``
     - 06:51
     - 09:43
     - SIGNOFF PASS (09:34); own scripts and views passed
   * - ``scripts/margin_terms`` on the ECO's database
     - 06:46
     - 06:52
     - runs/margin-terms.rst, Release 1.3
   * - CI dry run of b25a2ab (a clone, empty HOME)
     - 08:13
     - 08:44
     - passed in 31 minutes

The base's run (inputs of commit 4de01ef; the layout as before)::

  PASS  slack        39 of 39 items passed, 4167 s
  PASS  bench        16 of 16 items passed, 6036 s
  PASS  mutants      2 of 2 items passed, 6248 s
          note: survivor 18 (all): rtl/tcm_event_sync.sv:24: u_ring.u_core_reset_sync.stage2 stuck at 1
          note: survivor 107 (control): rtl/tcm_control.sv:49: '|load_c2' stuck at 1, in the logic of u_control.busy_c2
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the first run: setup +0.121 ns, hold +0.073 ns,
65.66 mW, IR drop 0.18% (2.17 mV), coverage 99.36% of lines and 98.62% of
branches, mutants 29 of 30 and 19 of 20.

The ECO's run (inputs of commit af102a1)::

  PASS  frozen       8 of 8 items passed, 1862 s
  PASS  slack        39 of 39 items passed, 6108 s
  PASS  mutants      2 of 2 items passed, 6253 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS creede_tcm-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.198 ns at the slow corner (bank 10's ``A_DOUT[5]`` into bit 5 of
its read register), hold +0.081 ns at the fast corner, 68.16 mW, IR drop
0.19% (2.28 mV), 0.398% of the base's cells changed by the frozen check,
coverage and mutants as the base's. Its own scripts passed:
``clk_core`` 2.926 ns insertion and 0.425 ns skew, ``clk_ring`` 1.182 ns
and 0.110 ns, 99.10% of flops gated, 8 of 8 chains, 8 of 8 outputs known,
idle power 13.1% at the slow corner, and the comparisons with exactly the
156 listed nets changed (grid, pins, 6,087 cells on clock nets and the 16
macros without a difference). The earlier ECO run of this release
(-0.051 ns on ``slot_addr[43]``) was on the round of 20edaa6, whose
database this round replaced.

dma4's run (inputs of commit af102a1, the patched copy from build/dma4)::

  PASS  frozen       11 of 11 items passed, 3100 s
  PASS  slack        39 of 39 items passed, 6626 s
  PASS  bench        16 of 16 items passed, 8066 s
  PASS  mutants      2 of 2 items passed, 9811 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS creede_tcm-dma4: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.198 ns and hold +0.081 ns, as the ECO's, 68.16 mW, IR drop 0.19%
(2.28 mV), coverage 99.36% of lines and 98.64% of branches, mutants 29 of
30 and 19 of 20 (survivors #18 and #107, as in the base). Its own scripts
passed: exactly the two expected nets changed against the ECO's database,
no clock net and no net outside the changed cells' nets, and 129 of the
base's 34,459 cells changed over both ECOs (0.374%).

The three revisions of the mended RTL are signed off. The ECO's setup
margin stays under the specification's 0.32 ns (signoff/pending,
eco-setup-margin), and with the kit's cell Liberty 0.1.4 the ECO misses by
0.008 ns (runs/margin-terms.rst); both are listed, and neither is a check
of the sign-off command.
