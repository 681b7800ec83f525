Trial placement at 7.52 ns
==========================

The first full-size runs took creede_tcm through synthesis, floorplan, scan
insertion and placement at the specification's clock, with the slow and fast
corners loaded, 5% OCV, 0.234 ns of setup uncertainty and ideal clocks. Each
report below is the flow's own ``3_place_<period>.txt`` at the slow corner in
the functional mode. All runs used 8 threads.

Stall path
----------

The first placement (DMA_DEPTH 16, the RTL before the stall rework) missed
7.52 ns on one class of path only, the request register to ``stall``::

   clk_core at 7.52 ns, slow corner, func mode: WNS -0.458 ns, TNS -0.46 ns
     slack    cell   wire   depth  startpoint                                endpoint
     -0.458   4.575  0.157  22     g_slot[3].u_request.held_valid$_DFF_PN0_  stall
     0.105    3.034  0.039  11     axi_rready                                u_axi.u_read_buffer.filled[4]$_DFF_PN0_

The path ran from the valid bit through the 10 by 16 request matrix, a count
of two or more requests per bank and an OR of the sixteen banks. The valid
bit fanned out to every bank, so the placer added three buffer levels before
the logic even started. The cell delay was 4.6 ns of a 4.28 ns budget, and
wire only 0.16 ns, so this was an RTL problem and not a floorplan one.

We now register, with each packet, whether the banks of every pair of slots
are equal, one above or one below (six pairs, three bits each), computed from
``slot_addr[5:2]`` in C0. The core stall is then an OR of lane-pair terms of
registered bits, and the DMA term uses a registered one-hot of the DMA head's
bank pair. The grants to the crossbar are unchanged. Old and new stall and
grants were proved equal from the same state with Yosys ``sat`` for every
combination of valid, split, bank, done mask and wait counter, and all twelve
testbench runs still pass. A sequential proof from reset was only bounded (16
cycles) and is listed as open below.

.. list-table::
   :header-rows: 1

   * - DMA_DEPTH 16
     - Placed cells
     - WNS at 7.8125 ns
     - WNS at 7.52 ns
     - Worst path
   * - before
     - 31,713
     - not reported
     - -0.458 ns
     - ``held_valid`` to ``stall``, 22 stages
   * - after
     - 31,655
     - +0.366 ns
     - +0.190 ns
     - ``held_lane_valid`` to ``stall``, 16 stages

Buffer depth
------------

The specification asks for the DMA buffer depth (8 to 24) that brings the
placed cell count nearest 30,000. With the reworked RTL:

.. list-table::
   :header-rows: 1

   * - DMA_DEPTH
     - Synthesized cells
     - Placed cells
     - WNS at 7.8125 ns
     - WNS at 7.52 ns
   * - 11
     - 25,556
     - 29,440
     - +0.372 ns
     - +0.206 ns
   * - 12
     - 25,720
     - 29,725
     - +0.321 ns
     - +0.145 ns
   * - 13
     - 26,392
     - 30,702
     - -0.183 ns
     - -0.358 ns
   * - 16
     - 27,615
     - 31,655
     - +0.366 ns
     - +0.190 ns

Twelve entries give 29,725 placed cells, the nearest to 30,000, so the RTL
default is now 12. A burst of more than twelve beats is therefore no longer
absorbed whole while the DMA lane is losing arbitration; it is slowed by
``wready`` instead, which the interface chapter allows. The synthesized
counts include the ABC buffers that the flow removes before sizing the core.

The run at 13 entries shows how sensitive the stall path still is to
placement: the same RTL reached 37 stages there, most of them repair buffers,
and missed 7.52 ns by 0.358 ns. We list this as a weakness of the base
revision's margin for the ECO.

Clock tree, DMA_DEPTH 16
------------------------

The tree was built on the DMA_DEPTH 16 placement to see the gate-enable paths
before routing. With placement parasitics the worst paths at 7.52 ns are now
the clock-gate enables, because a gate's clock arrives earlier than its
flops'::

   clk_core at 7.52 ns, slow corner, func mode: WNS 0.078 ns, TNS 0.00 ns
     0.078  5.331  0.221  19  g_slot[0].u_request.held_valid$_DFF_PN0_  u_dma_lane.u_head_gate.u_gate
     0.119  6.156  0.174  19  u_dma_lane.head_addr[2]$_DFF_PN0_         u_arbiter.g_counter[2].u_gate.u_gate
     0.152  3.889  0.093  16  g_slot[0].u_request.held_lane_valid[0]$_DFF_PN0_  stall

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - Value
     - Target
   * - WNS at 7.8125 / 7.52 ns
     - +0.328 / +0.078 ns
     - 0
   * - Hold WNS, all corners
     - +0.048 ns, 859 hold cells
     - 0
   * - clk_core insertion delay, slow
     - 2.85 ns
     - 3.0 ns
   * - clk_core spread of arrivals, slow
     - 0.377 ns
     - 0.6 ns
   * - clk_ring insertion delay and spread
     - 1.00 and 0.09 ns
     -
   * - Cells and utilization
     - 34,568 and 57.0%
     -

What was not checked
--------------------

These runs used placement parasitics only. Global routing of the same
database did not converge (about 24,900 gcells of overflow, mostly vertical
demand over the macro columns), and that is the next work. The sequential
equivalence of the stall rework was proved for 16 cycles from reset only
(since proved unbounded, run record Stall proof across the pairwise bank
match).
The DMA_DEPTH 12 placement has no clock tree yet.
