Timing repair on the repaired database
======================================

The repair stage's twelfth run (runs/route-eco.rst) gave a database that
sign-off's routing and DRC checks pass, but its last repair pass, after the
antenna rounds, lost 0.19 ns with nothing after it: sign-off found setup
0.095 ns short at one endpoint, one capacitance miss on the same net
(``_26143_`` at 310.5 fF against 300 fF) and ``scan_in[6]`` reaching a scan
flop with no buffer. Rerunning the repair stage takes four and a half hours
at 8 threads (05:09 to 09:40 for the twelfth run), so the flow gets a
stage after it, ``route_timing`` (flow/route_timing.tcl, with the passes in
flow/eco_pass.tcl), which starts from the repair stage's database and
repairs only what the extracted wires show:

* input ports whose net reaches a cell other than a buffer or a diode get a
  buffer at the port;
* slew and capacitance misses are mended net by net (flow/electrical.tcl),
  and fanout misses only where the loads other than antenna diodes pass the
  limit, since sign-off counts diodes as capacitance and not as fanout;
  ``repair_design`` is not run, since in the twelfth run's last pass its 10%
  margins buffered 73 nets that broke no limit;
* setup to a margin of 0.15 ns (``ECO_TIMING_MARGIN``), sizing and pin swaps
  before buffering, no buffer removed; hold to 0.08 ns;
* then antennas, and again, at most three passes (``ECO_TIMING_PASSES``),
  until the stage's own extraction is clean.

Figures are the stage's own, at the slow corner in ``func`` at 7.8125 ns,
on wires extracted in a session of their own and scaled by 1.12 and 0.88,
as sign-off scales them. On the twelfth run's database the stage's
extraction read setup 0.011 ns worse than sign-off's (-0.106 against
-0.095 ns) and hold 0.005 ns worse (+0.029 against +0.034 ns).

First run: stopped at its first edit
------------------------------------

The first run read the wires and then ran the plain global route that takes
the database's guides; the port buffer that followed stopped the session
with EST-0104 ("inconsistent parasitics state"). In a scratch session on the
same database the same insertion passed with the wires read after the
global route, so the stage now routes globally first and extracts after.

Second run: clean by its own extraction
---------------------------------------

Flow of commit 2b8875e, 8 threads, 48 minutes (11:24 to 12:12; the first
detailed route of the session routes every signal net again, DRT-1010 in
runs/route-eco.rst).

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Hold WNS
     - Slew / capacitance misses
     - Cells changed
   * - repair stage's database
     - -0.106 ns (1 endpoint)
     - +0.029 ns
     - 0 / 1
     -
   * - pass 1 (port buffer, 1 mend, 1 resized, 1 pin swap, 1 hold buffer;
       every net routed again)
     - +0.081 ns
     - +0.027 ns
     - 5 / 8 (SRAM inputs and outputs on rerouted nets)
     - 9
   * - antennas (91 diodes)
     - +0.084 ns
     - +0.024 ns
     - 4 / 8
     -
   * - pass 2 (12 mends, 2 pin swaps, 10 hold buffers)
     - +0.128 ns
     - +0.079 ns
     - 0 / 0
     - 50
   * - antennas (2 diodes), final after fill
     - +0.128 ns
     - +0.079 ns
     - 0 / 0
     - 59 in all, and 93 diodes

Routing every net again from its guides in the first pass moved other nets:
five SRAM inputs came out with up to 0.68 ns of slew against 0.60 ns and
eight SRAM data outputs with up to 72.7 fF against 64 fF, which the second
pass mended with a buffer beside each pin. OpenSTA still counts fanout
misses on nets whose extra loads are antenna diodes (``wire17993`` with 20
pins), which the stage leaves, as sign-off does not count them. The antenna
check ends with no net.

Sign-off of the second run
--------------------------

The whole ``signoff run`` on its GDS (``make finish``; 7 cores, beside
other runs): 26 checks passed, among them slack (setup and hold in both
modes at all three corners; it failed only on its pending row), routing,
antenna, clocks, LVS, IR, gatesim and mutants; DRC passed every rule and
failed only on its pending row (4,750 s). Electrical stayed open on one pin::

  OPEN  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               u_crossbar.g_bank[4].u_bank.u_sram.u_macro/A_DOUT[20] 64.76 fF (at most 64)

The stage's own check had not seen it. In a scratch session on that GDS's
database with sign-off's parasitics read, ``report_check_types`` put the pin
first as the worst capacitance (64.8 fF, slack -0.0008 pF, "VIOLATED") but
listed no violator, and ``sta::max_capacitance_violation_count`` read 0;
OpenSTA counts no miss under about 1 fF. A pin limit set with
``set_max_capacitance`` did not change that. The stage therefore checks the
macros' outputs itself, each net's total capacitance at the slow corner
against a limit 3% under the Liberty's 64 fF (``ECO_MACRO_CAP_MARGIN``); on
sign-off's parasitics of that GDS six SRAM outputs stood over 62.08 fF (62.2
to 64.8 fF). The own scripts on that database all passed (idle power 12.4%).

Third run: stopped in the global router
---------------------------------------

With the macro margin, the third run (48 minutes to its third pass) went as
the second to the end of its second pass (setup +0.033 ns, hold +0.075 ns;
the SRAM output buffers sit on the read paths). The third pass mended two
capacitance misses and then stopped in the plain global route that gives
guides to the nets which the incremental router had left without
(``electrical_net18741``, ``electrical_net18742``, ``net18744``)::

  Error: route_timing.tcl, 70 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)

as the repair stage's eighth run had stopped. The passes now start the
incremental router ahead of their edits: in a scratch session on the repair
stage's database, a port buffer, ten mends and setup and hold repair made
inside it left no net without guides, and no insertion met EST-0104.

Fourth run: clean by its own extraction
---------------------------------------

Flow of the commit that adds this section, 8 threads, 63 minutes (13:57 to
15:00), alone on the machine but for short scratch sessions.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Hold WNS
     - Cells changed
   * - repair stage's database
     - -0.106 ns (1 endpoint)
     - +0.029 ns
     -
   * - pass 1 (port buffer, 1 mend at 310 fF, 8 SRAM outputs over the
       margin buffered, 1 resized, 1 pin swap, 1 hold buffer; every net
       routed again), antennas (81, 2 and 1 diodes)
     - +0.023, then +0.026 ns
     - +0.032, then +0.028 ns
     - 25
   * - pass 2 (3 SRAM inputs over the slew limit and 16 SRAM outputs over
       the limit or the margin buffered on the rerouted nets, 3 flops'
       loads buffered, 1 resized, 2 pin swaps, 8 hold buffers), antennas
       (1 diode)
     - -0.018 ns
     - +0.081 ns
     - 65
   * - pass 3 (1 resized, 1 pin swap), fill
     - +0.154 ns
     - +0.081 ns
     - 92 in all, and 85 diodes

The antenna check ends with no net, and the stage's own check of the
macros' outputs with none over the margin.

Sign-off of the fourth run
--------------------------

The whole ``signoff run`` on its GDS was stopped after 28 minutes, once its
timing checks had ended, so that the stage could run again; DRC, LVS and
mutants were not finished. Of the checks that ended, all passed but two:
slack (setup and hold in both modes at all three corners) failed only on
its pending row, and electrical failed on one pin at the fast corner::

  OPEN  electrical   17 of 19 items passed
          fail slew/func/fast_1p32V_m40C: 1 pins over; worst
               u_crossbar.g_bank[5].u_bank.u_sram.u_macro/A_DIN[8] 0.3817 ns (at most 0.38)

Routing, antenna, clocks, power, IR, grid, placement, gatesim, bench,
coverage, equiv, crossings and the constraint checks passed. The own
scripts all passed on that database: clock insertion 2.691 ns and skew
0.471 ns for ``clk_core`` (1.198 ns and 0.124 ns for ``clk_ring``), idle
power 12.4%, 99.34% of flops gated, 8 of 8 chains, 8 of 8 outputs known,
15 of 15 floorplan lines.

The cause is the stage's extraction, not the timer: sign-off's three SPEF
files hold the same values and differ only in ``*C_UNIT`` (1.12, 1.0 and
0.88 PF) with ``*R_UNIT 1 OHM``, so sign-off scales capacitance alone, while
the stage scaled resistance by the same factors. In a scratch session on
the same database, extraction with capacitance alone scaled gave that pin
0.3817 ns at the fast corner, as sign-off did (the path's arrival 3.1828 ns
to the digit), and setup +0.154 ns. The timing stage and the ECO rounds now
extract so (flow/extract_corners.tcl); the repair stage keeps its own
extraction (flow/extract_spef.tcl), as its run of record used it.

Fifth run: the extraction scaled as sign-off scales it
------------------------------------------------------

Flow of commit f0cbe37, 8 threads, 68 minutes (15:39 to 16:47), beside a
trial ECO round and a CI run. On the repair stage's database its first
extraction read setup -0.096 ns, where sign-off had read -0.095 ns (the
fourth run, with resistance scaled too, had read -0.106 ns).

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - Hold WNS
     - Cells changed
   * - repair stage's database
     - -0.096 ns (1 endpoint)
     - +0.037 ns
     -
   * - pass 1 (port buffer, 1 mend at 310 fF, 8 SRAM outputs over the
       margin buffered, 1 resized, 1 pin swap, 9 hold buffers; every net
       routed again), antennas (82 and 3 diodes)
     - +0.182, then +0.158 ns
     - +0.044, then +0.039 ns
     - 41
   * - pass 2 (4 SRAM inputs over the slew limit, one of them at the fast
       corner at 0.3830 ns against 0.38 ns, 13 SRAM outputs over the limit
       or the margin and 5 cells over 300 fF buffered, 12 hold buffers),
       antennas (1 diode), fill
     - +0.159 ns
     - +0.076 ns
     - 113 in all, and 86 diodes

The stage ended clean by its own extraction after two passes.

Sign-off of the fifth run
-------------------------

The whole ``signoff run`` on its GDS (``make finish``; 7 cores, beside an
ECO round, the own scripts and the views): every check passed but
electrical, whose only failing item was its pending row, under which
nothing failed any more::

  FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row creede_tcm:electrical: remove the row
  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed, 4085 s
  SIGNOFF FAIL creede_tcm (not signed off): 28 passed; failed: electrical; not applicable: frozen,
          rebuilt, levels, faults, record

Setup +0.157 ns (``func``, slow corner) and hold +0.080 ns (fast corner);
routing, antenna, clocks, LVS, IR, grid, gatesim, mutants and the
constraint checks passed; DRC passed every rule of the kit's decks (no waiver; density not checked). The verdict line of that run is
therefore SIGNOFF FAIL on the stale row alone. The row is removed with
this record, which leaves signoff/pending empty. With the empty file,
``signoff run --only electrical`` on the same GDS (its own output folder;
no sign-off) passed::

  PASS  electrical   19 of 19 items passed, 125 s

The own scripts all passed on the same database:
``clk_core`` insertion 2.684 ns and skew 0.480 ns (``clk_ring`` 1.192 ns
and 0.119 ns), idle power 12.4%, 99.34% of flops gated, 8 of 8 chains,
8 of 8 outputs known, 15 of 15 floorplan lines. ``make views`` wrote the
base revision's views from it.

Sign-off with the empty pending file
------------------------------------

The whole ``signoff run signoff/creede_tcm.toml -j 8 --record`` again on the
same GDS and database (no stage redone: every stage's key matched the
committed flow of commit b520b60), with signoff/pending empty, 8 jobs beside
an ECO round, 75 minutes::

  PASS  electrical   19 of 19 items passed, 1571 s
  PASS  slack        39 of 39 items passed, 1573 s
  PASS  clocks       16 of 16 items passed, 1813 s
  PASS  drc          3 of 3 items passed, 4511 s
          note: density was not checked
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (runs/signoff.csv, unchanged by this run since they are equal
to the earlier run's): setup +0.157 ns, hold +0.080 ns, 25,774 synthesized
cells, 585,560 um2 of cell area, 65.7 mW at full load. This database was
built stage by stage over several sessions, each stage redone when its
inputs' content changed; a clean ``make signoff`` from an empty build/ has
not been run.
