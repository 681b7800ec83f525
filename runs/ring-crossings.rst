Ring crossings mended after layout
==================================

Five faults in the crossings between ``clk_ring`` and ``clk_core`` were
found after release 1.2 by simulation at the block's ports and by reading
``tcm_ring`` (review rows RC-1 to RC-5). Two of them change memory
contents. A ring reset pulse that no core edge sampled, or one made while
``clk_core`` was stopped, left the core's copy of the bank enables stale
(RC-1), and two updates while ``clk_core`` was stopped cancelled out in the
toggle (RC-2). In both cases the ring reads back enables that the core does
not use, so loads of a bank that the ring reports as enabled return 0 and
stores to it are lost. The others were a stale first snapshot after a ring
reset (RC-3), a core reset that cleared ring flops at a ``clk_core`` time
(RC-4), and the reload after core reset on the same edge as the fall of
``stall`` (RC-5).

Fix
---

``tcm_ring`` was changed in three commits (0283a00, d5be59d and the
documents after them):

- The ring domain's reset clears a catcher flop in the core
  (``tcm_event_sync``), carried in by two flops. While it is low the core
  reloads its copy every cycle, so the copy is 0xFFFF from the third core
  edge after the pin falls, or after ``clk_core`` starts again.
- Each update flips the toggle as before and also sends a request that
  changes only after the core's acknowledge (``enable_taken``) has come
  back. An update that finds a request open is kept pending.
- The enable synchronizers in the core have no reset, and the reload after
  core reset moves to the first edge out of reset, three edges before the
  first packet can be taken. ``stall`` still falls at the sixth edge.
- The snapshot handshake's ring half has no reset. A catcher on the
  ``rst_core_n`` pin masks arrivals while the core reset lasts.

The first form of the snapshot receiver (0283a00) took a snapshot only after
it had seen the request at 0. It failed the bench run ``ring_counters``
after a core reset, because the core's first publish could reach the ring
before the 0 did, which cost a whole handshake::

  fail run/test=ring_counters: BENCH FAIL at 32626.200 ns, cycle 4176: ring_out 1, expected 0

The layout run started on that form was stopped in its repair stage, and
d5be59d replaced the rule with an acknowledge that runs through both
resets.

Bench
-----

The cases of RC-1 to RC-3 were added to the runs ``ring_reset``, ``ring``
and ``ring_counters`` (commits 7a4a20e and e1e81eb). Standalone runs of each
case were tried first, but they grew the bench's generated C++ from 16.3 MB
to 25 MB and its sign-off build reached the 60-minute limit, so the cases
run inside those three runs only. Results on a quick build of the bench
(Verilator, ``-O0``, ``clk_core`` at 7.8125 ns), with the testbench of
e1e81eb:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 577aebe (release 1.2)
     - Mended RTL
   * - ``ring_reset``
     - FAIL: slot 0 load data 00000000, expected c596cf01
     - PASS
   * - ``ring``
     - FAIL: slot 3 load data 00000000, expected a300880f
     - PASS
   * - ``ring_counters``
     - FAIL: capture at ring edge 6 after a ring reset of 188 ns, slot 3
       counter 3687, expected 3688 to 3733
     - PASS
   * - the nine other runs of design.json, and ``idle_gates``
     - not run
     - PASS

Each new check was also seen to fail once on a planted bad input in a
scratch copy of the testbench. The fresh-bit check with ``clk_core``
stopped passes on both RTLs, as the rule held before. The snapshot age
cannot hold literally while ``clk_core`` is stopped (a capture six ring
cycles after a stop reads a snapshot about 410 ns old on both RTLs), so the
bench measures it from the moment of the stop.

A second, independent set of cases was written as a probe bench and was not
committed. It found that a snapshot already crossing when ``rst_core_n``
falls can still land up to three ring edges later, so a second capture
about one ring cycle after the pin read fresh 1 at 8 of 20 phases, with
correct counts. The interface chapter now allows it (Resets), as it does
for ``clk_core`` stopped. The probe bench also caught copies of the RTL
with the reload after core reset removed and with the acknowledge reset by
the ring reset, which the committed runs let pass, or catch only in
``ring_counters``; those are listed as weaknesses in the README.

Not checked: a torn word on the reload edge (it needs a metastable sample,
which zero-delay simulation cannot give), ``clk_ring`` stopped, and both
resets overlapping.
