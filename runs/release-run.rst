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
     - running
     -

The repair stage's database, ``5_4_eco.odb``, is byte for byte the one
that the stage's twelfth run of record wrote (``cmp`` of the two files),
and its log differs from that run's only in the folder names. Every repair
pass changed the same cells and routed the same nets, and the stage ended
at the same slack (setup -0.106 ns, hold +0.029 ns, by its own extraction at
7.8125 ns). The timing stage's database, ``5_5_timing.odb``, and its SDC
are byte for byte those of the timing stage's fifth run too, the database
that both sign-off runs of record judged. The 4.5 hours quoted for that stage earlier came from runs made
beside other long runs; alone it took less than two.

Still to run: the finish steps, the base's sign-off and own scripts beside
the ECO rounds, then the ECO's sign-off and own scripts, about three hours
in all. The stop at the end of this working session ends
the build. Its stages are keyed by the content of their inputs, so the
build resumes from the last finished stage in the same clone path, and
none of the flow's inputs has changed since commit 8c1d810. Its figures
have not yet been compared with the README's.
