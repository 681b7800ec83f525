Idle-power check: compile time
==============================

In the release 1.1 build ``make idle-power`` hit its 30-minute time-out
once on the ECO's database and passed in 29 minutes when run again. The
Verilator reports of that build put nearly all of it in the C++ compile of
the gate-level bench::

   - Verilator: Walltime 1659.144 s (elab=1.698, cvt=35.318, bld=1619.681); cpu 41.426 s on 4 threads
   - Verilator: Walltime 1707.838 s (elab=1.788, cvt=41.391, bld=1662.192); cpu 47.738 s on 4 threads

Cause
-----

We timed each step on the release 1.1 base database, with 4 jobs, on a
machine running other jobs beside it (load average 1 to 7). The compile took
1,257 s of the check's 1,294 s, and one of its 70 C++ files took 1,209 s of
that alone. That file holds the bench, not the netlist. Verilator inlines
every task of the bench into the coroutine of the ``initial`` block that
picks the test, and so emits one function of about 200,000 lines (16 MB of
C++). gcc is far slower than linear on a function that size at ``-O1``,
which the script passed with ``-CFLAGS``. The other 69 files, the netlist's
34,000 cells and the trace code included, were finished within 3 minutes
on the other three jobs. The three runs that the binary then makes cover
25 us of simulated time and took under a second in all, so the
optimisation bought nothing.

Fix
---

``scripts/idle_power`` now compiles with ``-CFLAGS -O0``. The bench's file
then compiles in 57 s, and the whole build in about 100 s. The runs take
2 s instead of 1 s. Nothing that is simulated or dumped changes. The busy
and idle dumps of the new build are byte for byte those of the release
build (compiled at ``-O1``) on both revisions, so the power figures are
the same by construction. The script now also prints each step's time
before its verdict::

   step times: build 98 s, simulation 2 s, wires 19 s, power 12 s
   PASS idle-power: idle standard-cell power is 12.4% of busy (limit 15%)

The time-out stays at 30 minutes.

Results
-------

The ECO's results folder was rewritten by a new ECO round while these runs
were made, so both ECO runs read a copy of its round-1 database, whose
netlist is the release 1.1 ECO netlist. Times are wall-clock seconds with
4 jobs. The build row includes the cell models, which take 2 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Base, -O1
     - Base, -O0
     - ECO, -O1
     - ECO, -O0
   * - Build
     - 1,257
     - 98
     - 1,373
     - 100
   * - Three runs
     - 1
     - 2
     - 1
     - 2
   * - Extraction and power
     - 36
     - 31
     - 33
     - 31
   * - Whole check
     - 1,294
     - 133
     - 1,406
     - 135

.. list-table::
   :header-rows: 1

   * - Revision
     - Compile
     - Busy standard cells (mW)
     - Idle standard cells (mW)
     - Idle share
   * - Base, 7.8125 ns
     - -O1
     - 53.988
     - 6.677
     - 12.4%
   * - Base, 7.8125 ns
     - -O0
     - 53.988
     - 6.677
     - 12.4%
   * - ECO, 7.52 ns
     - -O1
     - 56.039
     - 6.925
     - 12.4%
   * - ECO, 7.52 ns
     - -O0
     - 56.039
     - 6.925
     - 12.4%

The split of idle power by class is also the same in every line, for
example 6.217 mW in the base's tree above the gates.

Failing inputs
--------------

With the limit in a copy of the script lowered to 10%, the base's run ended
``FAIL idle-power: idle standard-cell power is 12.4% of busy (limit 10%)``
with exit 1. With every clock gate's ``GATE`` pin tied high in a copy of the
base netlist, the bench failed on the netlist from cycle 32 (``BENCH FAIL
at 253.790 ns, cycle 32: rvalid with no read burst accepted``), and the
script stopped before the power step with ``FAIL inputs: the workload does
not pass`` and exit 2. Since the gates are what hold the registers, a
design with its gates held open cannot reach the power step at all.

Not checked
-----------

No run was made on a heavily loaded machine, and the check was not run
inside ``make signoff``. The ``--spef`` and ``--estimate`` paths were not
run. The scan-shift script also compiles at ``-O1``, but its bench is small
and its build took 88 s in the release build, so it was left as it is.
