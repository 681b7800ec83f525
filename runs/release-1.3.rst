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
(base, 5 jobs), 03:21 (ECO, 5 jobs) and 03:25 (dma4, 4 jobs). Their results
are added here as they end.
