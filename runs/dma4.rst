Revision dma4: the forced DMA grant after four refused cycles
=============================================================

Revision dma4 lowers the DMA wait limit from 8 to 4 (Creede-TCM
specification, Revision dma4) as a change of function on the 133 MHz
revision's final database. The RTL, testbench and models are patched in a
copy (``eco/dma4``, ``make dma4-source``), and ``make dma4`` synthesizes the
patched RTL for the equivalence check and makes the change in metal on a
copy of the ECO's final database (``eco/dma4.py``, ``eco/dma4.tcl``).

The change
----------

``dma_first`` stays on bit 3 of the wait counter. On a refused cycle the
counter steps from 3 to 8 in place of 3 to 4, so it runs 0, 1, 2, 3, 8 and
the grant is forced after four refused cycles. In the netlist, one input of
the counter's carry gate moves::

  dma4: the carry gate _41372_ (sg13g2_nand3_1) takes bit 0 on its pin C in place of bit 2
  dma4: bit 3 keeps its 9 pins, bit 2 keeps 3

``_41372_`` is the NAND of bits 0 to 2 that steps bit 3 and bit 2 in the
ECO's netlist. Reading bits 0, 1 and 0, it steps bit 3 when the count
leaves 3, bits 0 and 1 roll over in the same cycle, and bit 2's own logic
can then only clear it, so its register holds 0 from reset on. That
register stays in place on its gated clock and its scan chain. The script
finds the gate by query (the one combinational load of bit 2 that reads
bits 0 and 1 too) and stops if it finds none or more than one.

Only the wires of bits 0 and 2 are routed again, in a scratch session in
which every other routed net is a special net with its wires as fixed
shapes, read from DEF (``eco/held_route.py``; runs/eco-rounds.rst, Release
1.2). The route ended with 0 violations after two iterations. No antenna
violation, no cell added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - Check on the final database
     - Result
   * - ``eco_wire_diff`` against the start, with the expected nets
     - 2 of 33,983 nets changed (bits 0 and 2), no clock net, none outside
       the changed cell's nets; ``PASS expected-nets: 2 changed against 2
       expected``
   * - ``eco_frozen_check`` against the start
     - grid (35,640 special wires and vias), the 1,685 clock nets' wires,
       the 6,018 cells on clock nets and the 16 macros unchanged
   * - Cells changed over both ECOs (``make eco-cumulative-cells``)
     - 189 of 34,468 (0.548%, limit 4%): the ECO's 3 diodes and 186 resized
       cells, and 51 cells reconnected, the carry gate among them
   * - Layers that the rerouted wires use
     - Metal1 to Metal4 with Via1 to Via3; the sign-off configuration's
       frozen table holds Via4, Metal5, TopVia1 and TopMetal1 whole

Timing
------

By the change script's extraction at 7.52 ns, slow corner, ``func``:

.. list-table::
   :header-rows: 1

   * - Form of the change
     - Start
     - After
   * - ``dma_first`` from bit 2: its six loads moved to bit 2's X1 register,
       the other wires free to the router (start: a void ECO database,
       runs/eco-rounds.rst run 10)
     - +0.221 ns
     - +0.181 ns
   * - The same, every other wire held
     - +0.220 ns
     - +0.130 ns
   * - The carry gate's input moved, every other wire held (this revision)
     - +0.220 ns
     - +0.220 ns

Hold stayed at +0.081 ns. The loss of the first form follows from the
paths: bit 2's register (``sg13g2_sdfrbpq_1``) drives the ``dma_first`` net
of 705 um and about 0.15 pF that bit 3's ``sg13g2_sdfrbpq_2`` drove, and
held wires made the new net longer still (design review, DM-4). The form
built keeps that net as it was, and sign-off's slack check on it passed.

Sign-off on the change, before the release run
----------------------------------------------

``signoff run signoff/creede_tcm_dma4.toml --only
equiv,rtl,frozen,slack,routing,lvs,antenna,placement`` on the final GDS and
database::

  PASS  equiv        6 of 6 items passed, 85 s
  PASS  slack        39 of 39 items passed, 92 s
  PASS  frozen       11 of 11 items passed, 152 s
  PASS  routing      6 of 6 items passed, 216 s
  PASS  rtl          6 of 6 items passed, 223 s

The equivalence check compares the final netlist with the patched RTL's
synthesis, in which Yosys has no bit 2 register; it passed with bit 2's
register kept and constant. The whole sign-off run is in the release
record.

Testbench and models
--------------------

The patched testbench takes the limit as one constant and checks the
forced grant's cycle exactly. On the patched RTL (``make dma4-bench``, all
twelve runs), in the CI dry run of commit 30ea9e8, whose RTL patch is the
form built::

  PASS  bench        16 of 16 items passed, 1172 s
  FIGURE dma_forced_grant_cycles_high 6
  FIGURE dma_forced_grant_cycles_low 6

Most of the 20 minutes is the bench's compile. The figures count from the
W beat, two cycles before arbitration, and were 10 at the base. The same
target on a copy whose RTL patch changed only a comment failed (``BENCH
FAIL ... forced grant 10 cycles after its W beat, expected 6``).

The project's own testbench on the patched RTL (``make
dma4-bench-unpatched``) fails in ``dma_split_grant``, as it must, on the
stores that the forced grant now overwrites::

  BENCH FAIL at 2995.902 ns, cycle 384: word 208 holds 96dc362b, expected f977b1a1 (store granted 337, forced 344)
  ...
  BENCH FAIL with 8 errors

Its ``forced_dma`` run passes on the patched RTL: it measures the forced
grant in its first two attempts and places its later cases from that, so it
does not pin the limit. That is a weakness of the base testbench, which is
left as it is, and the patched testbench checks the cycle exactly.

The same dry run gave the unpatched testbench's failure above on the form
built. ``make dma4-model`` passed on the patched models (arbiter: no error
found in 581,216 states; pipeline: no error found, 29,166,911 states), and
``make dma4-model-test`` passed its 21 tests, of which three fail on the
unpatched model. The models count refused cycles and know no encoding of
the counter, so the change of form left them as they were.

Not run here: ``counter_wrap_slot0`` on the dma4 copy has no make target
(a run by hand passed, 328,846 cycles for 65,536 forced grants), and the
stall proof was not repeated on the patched arbiter.
