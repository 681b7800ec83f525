Mutants of the RTL
==================

``signoff run signoff/creede_tcm.toml --only design,bench,mutants`` on the
bench with the directed split-lane, slot 0, enable-bound and ring-phase
cases. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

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
  only open clock gates in idle cycles or during reset. The registers behind
  them load under their own enables, so no port changes. The bench already
  checks that ``load_data`` holds without ``load_valid`` and every output
  during reset, and a test for these would assert nothing at the ports.
- The read burst's beat count without a reset (seed 1 #3). Every burst load
  rewrites it and it is read only while a burst is active, which is reset.
- ``lane_pending[8]`` stuck at 1 in the beat-complete term (seed 1 #29). The
  done mask is already clear whenever no beat is held.
- Bit 1 of the size mask in the write burst's aligned address (seed 2 #3).
  Only address bits 13 to 3 leave the generator, and no increment or wrap
  changes them through bit 1.

The tool's equivalence proof did not finish on these within its time limit,
so they stay survivors rather than being set aside.
