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

Flow of the commit that adds this record, 8 threads, 90 minutes (the first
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

What sign-off made of this database is below, or was not run.
