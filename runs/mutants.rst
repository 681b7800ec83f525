Mutants of the RTL
==================

``signoff run signoff/creede_tcm.toml --only design,bench,mutants`` on the
bench with the directed split-lane, slot 0, enable-bound and ring-phase
cases. The bars are 26 of 30 over all modules and 14 of 20 in control logic.
The latest default draw is that of ``make test SIGNOFF_JOBS=4`` at commit
20b7bea, in the section on idle clock gates below.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 30 of 30
     - 19 of 20
     - #107
   * - ``--seed 1``
     - 28 of 30
     - 20 of 20
     - #3, #29
   * - ``--seed 2``
     - 29 of 30
     - 20 of 20
     - #3

The default and seed 2 draws ran on the bench just before its last change,
which only added checks.

After the synchronized core reset and the second review's cases, the default
draw (``--only mutants``, 450 s at 4 jobs) caught 29 of 30 over all modules
and 19 of 20 in control logic. The survivors are #29 and #107 below. This
time the tool's proof that #29 changes nothing ran out of its time limit, so
it counts as a survivor where the earlier draw set it aside.

Before the directed cases, the default draw left a pair term of the stall
logic stuck at 0 (lane 1 of one slot against lane 1 of another) and an
inverted enable-toggle synchronizer output in the ring. Both are now caught:
the first by packets in which a higher slot holds the shared bank so that two
split lanes meet after their lane 0s are done, the second by checking that
the old enable holds through the second core cycle after an update.

Survivors left, each read against the RTL:

- ``|load_c2`` stuck at 1 in the C2 busy flag (default #107), and ``~rst_n``
  inverted in the C3 gate enable (default #29, set aside by the tool). Both
  only open clock gates in idle cycles. No port changes, so the sign-off
  benches cannot catch them, but ``make idle-gates`` now does (below).
- The read burst's beat count without a reset (seed 1 #3). Every burst load
  rewrites it and it is read only while a burst is active, which is reset.
- ``lane_pending[8]`` stuck at 1 in the beat-complete term (seed 1 #29). The
  done mask is already clear whenever no beat is held.
- Bit 1 of the size mask in the write burst's aligned address (seed 2 #3).
  Only address bits 13 to 3 leave the generator, and no increment or wrap
  changes them through bit 1.

The tool's equivalence proof did not finish on these within its time limit,
so they stay survivors rather than being set aside.

Idle clock gates (#107 and #29)
-------------------------------

Both survivors hold control-pipeline gates open when nothing is in flight.
#107 makes the C2 busy flag constant, so the C2 and C3 gates open in every
cycle. #29 turns the C3 gate's reset term into ``rst_n``, so that gate opens
in every cycle out of reset. The registers behind the gates reload the
values they already hold, so the ports show nothing. Only the idle power
changes, which is the target that the specification's Clock gating chapter
is written for.

We first put the probes in an extra sign-off bench (``[[extra_bench]]``),
since the design's own bench may not reach inside the design. It built and
passed for the bench and coverage checks, but the tool simulates its mutants
on a flattened netlist, where the hierarchical names are gone::

   ERROR mutants      0 of 1 items passed, 5942 s
           error run: the bench does not build: %Error: tb/creede_tcm_gates_tb.sv:46:17:
           Can't find definition of 'g_slot' in dotted scope/variable: 'bench.dut.g_slot'

The extra bench was removed again. The probe bench ``creede_tcm_gates_tb``
wraps the testbench and watches the gated clock of every ``tcm_clock_gate``
by name, on the hierarchical RTL. ``make idle-gates`` builds it from the
sign-off bench's build command and runs the new bench test ``idle_gates``.
That test opens 64-cycle idle windows after power-up, after traffic, after a
core reset in mid-traffic and after a ring reset. In a window no gate may
pulse, except the two snapshot gates, which the core publishes through
continuously. Between the third core edge after ``rst_core_n`` falls and the
second edge after it rises, no bank macro clock may pulse either.
``make idle-gates-selftest`` applies each fault in ``tests/cases/idle_gates``
to its own copy of the RTL and requires the message that the fault names.
Both are in CI after ``make test``, on its build.

Results at commit 20b7bea (``make test SIGNOFF_JOBS=4``, then
``make idle-gates`` and ``make idle-gates-selftest`` with
``BENCH_OUT=build/signoff/test``):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Default draw, all modules
     - 29 of 30, #29 survives (proof timed out)
     - 30 of 30 (#29 set aside by rule, redrawn)
   * - Default draw, control logic
     - 19 of 20, #107 survives
     - 19 of 20, #107 survives
   * - Line and branch coverage
     - 99.3% and 98.6%
     - 99.34% and 98.60%
   * - ``make idle-gates`` on the RTL
     - 
     - PASS (about 1 minute, most of it the build)
   * - Copy with #107
     - 
     - fails: ``clock gate of the C2 control stage pulsed in an idle window``
   * - Copy with #29
     - 
     - fails: ``clock gate of the C3 control stage pulsed in an idle window``
   * - Copy whose bank gates close with the registers
     - 
     - fails: ``clock gate of the bank macro clock 9 pulsed while core reset
       holds the banks shut``

In each faulty copy only the gate probes failed, and every port check of the
run passed. ``make test`` took 67 minutes at 4 jobs on a shared machine,
nearly all of it Verilator's builds of the bench, and the self-test about
3 minutes.

What is left: the sign-off tool's draw still counts #107 as a survivor, and
it will count #29 as one whenever its proof times out, because the tool's
benches see only the ports. The mutant bars are met without them. The probe
bench runs on the RTL only, not on the netlists. The idle check covers the
gates' pulses, not the idle power itself, which stays with the idle-power
script.
