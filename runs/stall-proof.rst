Stall proof across the pairwise bank match
==========================================

Commit 5615963 moved the core stall onto bank comparisons of every slot pair,
registered with the request registers, and onto a one-hot register of the DMA
head's bank pair. At the time, the new logic was shown equal to the old one
only from the same state and, from reset, for 16 cycles. ``make stall-proof``
now proves by k-induction that the frozen RTL and the RTL before that commit
give the same ``stall`` and the same grant vector of every bank in every cycle
from reset, for every input sequence. The proof passes.

Setup
-----

The miter (``tests/stall_proof/stall_miter.sv``) holds the frozen top
``creede_tcm`` and the parent's top ``creede_tcm_old`` side by side, with the
parent's request, DMA lane and arbiter modules under it, and drives both with
the same slot and pin inputs. ``scan_en`` and ``scan_mode`` are tied to 0, so
the proof covers functional mode only. The request, pair and done registers
sit behind the kit's latch clock gates, so we run with one solver step per
clock edge and model the gate cell as a latch that follows the enable while
the clock is low, ANDed with the clock. The synchronized core reset is held low
in the first cycle and is free from then on, so a reset in mid-traffic is
covered as well. Inputs may change at either step of a cycle, which is more
than the interface allows and costs the proof nothing.

What was cut
------------

The two reset synchronizers, the ring, the AXI slave, the crossbar with its 16
SRAM macros, the control pipeline and the load aligner are read for their
ports only and turned into free values. The values that the kept logic reads
from them (``rst_core_sync_n``, ``core_ready`` and the ``beat_*`` bus) take
one free value in both copies. Everything that stall and grants depend on
stays: the request registers, the DMA lane registers, the arbiter and the
glue in each top, all from the RTL files themselves.

The cut hides no difference for three reasons. First, the proof also asserts
that everything the kept logic drives into the cut boxes is equal in both
copies: grants, bank requests, ``lane_granted``, ``conflict_stall``,
``beat_complete``, ``beat_ready``, the conflict counters, the held slot fields
and the lane banks. Row, write data and byte enables are compared while their
lane is pending, because the row and data registers have no reset. In the
block, the cut boxes are one source in both copies, so equal inputs give
equal outputs, which is what one shared free value stands for. Second, a
one-off structural check of the frozen RTL (Yosys with the slang frontend,
flattened, buffers inserted for aliases, the kit cells and macros as black
boxes) found that the input cone of ``core_ready``, ``rst_core_sync_n``,
``beat_valid``, ``beat_write`` and ``beat_addr``, through every register,
holds 385 named wires. None of them is a row, write data, read data or SRAM
net or lies in the load aligner. The only crossbar wire is bank 0's grant,
an alias of ``bank_grant``. In the frozen block, data never comes back into
control.
This check is not part of the make target. Third, the cut values are free,
so the result holds for any surrounding logic, the frozen one included.

Note that later commits changed some of the cut boxes. For example, 0034117
synchronized the core reset assertion and 993d727 set the DMA buffers to 12
entries. A
whole-block comparison of the two revisions would include those changes, and
this proof leaves them out on purpose. It covers the change of 5615963 alone.

Strengthening
-------------

Plain induction fails from states that reset never reaches. Each of these
assertions is itself proved, and none is an assumption:

- every register of the old logic equals its counterpart in the new copy
- ``held_lane_valid`` equals ``{held_valid & held_split, held_valid}``, and
  ``stall_core_done`` equals ``core_done``
- ``head_pair_select`` equals ``1 << head_addr[2:0]``
- while both slots of a pair hold a request, its ``same``, ``above`` and
  ``below`` bits equal the comparison of the two ``held_bank`` values
- while a slot holds a request, ``held_bank_select`` is one-hot at
  ``held_bank``

.. list-table::
   :header-rows: 1

   * - Assertions at depth 6
     - Result
     - Failing assertion in the induction step
   * - without the one-hot bank select
     - UNKNOWN (rc 4)
     - ``conflict_equal``
   * - without the pair bits
     - UNKNOWN (rc 4)
     - ``conflict_equal``
   * - full set
     - PASS (rc 0)
     - none

In the first row, the induction started from a held packet whose bank select
did not match its bank. The old request matrix reads the select and the pair
bits stand for the bank, so the two disagreed on the conflict.

Result
------

Yosys 0.69 with the slang frontend, SymbiYosys with ``smtbmc yices``, 2
processes under ``nice -n 10``. The depth is 6 steps, three core cycles.
``make stall-proof`` runs the cover task first and then the proof. On the
shared machine two runs took 51 and 63 s in all, with the proof at 36 and
47 s wall. The lines below are from the first run::

   [build/proof/stall-reach] summary:   reached cover statement stall_miter.core_conflict_reached at stall_miter.sv:178.5-178.83 step 3
   [build/proof/stall-reach] summary:   reached cover statement stall_miter.full_packet_reached at stall_miter.sv:180.5-180.71 step 3
   [build/proof/stall-reach] summary:   reached cover statement stall_miter.dma_conflict_reached at stall_miter.sv:179.5-179.81 step 21
   [build/proof/stall-reach] DONE (PASS, rc=0)
   [build/proof/stall] summary: engine_0 (smtbmc yices) returned pass for basecase
   [build/proof/stall] summary: engine_0 (smtbmc yices) returned pass for induction
   [build/proof/stall] summary: successful proof by k-induction.
   [build/proof/stall] DONE (PASS, rc=0)
   stall-proof: PASS

The covers show that the cut and the reset assumption leave real traffic: a
conflict between core lanes, a forced DMA grant against a core lane after
eight refused cycles, and a packet of eight split lanes that passes without a
stall. In a trial run the induction also closed at depth 2 (one core cycle,
39 s). We keep depth 6 so that the base case reaches the first packet after
reset, where the self-test's fault shows.

Self-test
---------

``make stall-proof-selftest`` applies ``tests/stall_proof/mutant.patch`` to a
copy of ``rtl/``. In the pair term of lane 1 of the first slot against lane 0
of the second, the patch reads ``above`` where ``below`` belongs. The proof of
the mutant must end in FAIL with a base-case trace, and it did (5 to 6 s)::

   [build/proof/stall-mutant/proof] summary: engine_0 (smtbmc yices) returned FAIL for basecase
   [build/proof/stall-mutant/proof] summary:   failed assertion stall_miter.conflict_equal at stall_miter.sv:189.5-189.75 step 3
   [build/proof/stall-mutant/proof] DONE (FAIL, rc=2)
   stall-proof-selftest: the mutant fails as it must: stall_miter.conflict_equal at stall_miter.sv:189.5-189.75 step 3

In the trace, a packet of four slots loads in the cycle after reset while
``core_ready`` is low. The old logic raises ``conflict_stall`` and the mutant
does not, so the stall output is high in both and the difference shows on
``conflict_stall``, one gate before the port. The target's own failure paths
were also tried once: ``PROOF_TIMEOUT=20`` ended in exit 124 and ``stall-proof:
FAILED``, and the UNKNOWN rows of the table above failed the target too.

Not proved
----------

- Scan shift and scan mode.
- The cut boxes themselves, and whole-block equality of the two revisions
  with the later reset and DMA depth changes.
- The kit's clock gate cell beyond its behavioural model, the synthesized
  netlist, and any timing or glitch.
- ``load_data``, ``load_valid`` and the AXI read data. The data path is
  compared only where it enters the crossbar.
- Power-up before the first reset, including the reset synchronizer's own
  start.
- The structural cone check above was run once by hand and is not part of a
  make target.
