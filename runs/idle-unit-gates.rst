Unit clock gates for idle power (withdrawn)
===========================================

Idle standard-cell power was 17.3% of full load on the first GDS, against
15%. ``scripts/idle_power`` now splits the idle window's power by class. On
the tree of the upright-bank floorplan (frozen RTL, clock tree on placement
estimates, typical corner) it gave::

   busy  standard cells 47.473 mW, idle 5.769 mW
   idle by class, dynamic, share of busy standard-cell power:
     tree above gates     5.068 mW   10.7%
     clock gates          0.232 mW    0.5%
     tree below gates     0.057 mW    0.1%
     ungated flops        0.117 mW    0.2%
     gated flops          0.038 mW    0.1%
     other cells          0.248 mW    0.5%
   PASS idle-power: idle standard-cell power is 12.2% of busy (limit 15%)

The trunk above the register groups' gates is nearly all of it: 310 tree
buffers and 120 delay buffers, all ``sg13g2_buf_16``, toggle every cycle.
Wires from the routed database raise that share, which is how the first GDS
reached 17.3%.

Attempt: a gate at the root for each unit
-----------------------------------------

We tried the fix that the split points to. One ``tcm_clock_gate`` fed the
core datapath (58 gates below it) and one the AXI slave (53 gates), opened
by registered activity and, for the AXI slave, the channel valids. The
request registers and the slot pair register stayed on ``clk_core``. A
simulation assertion checked in every cycle that no gate or flop below a shut
unit gate needed an edge, and it failed on five broken copies. The bench
passed, with coverage of 99.36% of lines and 98.69% of branches and 28 of 30
and 18 of 20 mutants caught. In the bench's idle window both unit clocks
stopped, and the gates with a toggling clock fell from 122 to 13.

The clock tree then missed its targets. The tree builder treats every gate
as a sink with the latency of its subtree and pads the short branches with
delay buffers. Below a unit gate a register sat two gates and about ten
buffer stages from the port, and the builder's padding overshot on the
request registers' branch (slow corner, placement estimates, functional
constraints)::

   clk_core: 3940 clock pins, arrival 3.135 to 4.270 ns, mean 3.766 ns
   FAIL clk_core insertion delay: 4.270 ns (limit 3.0 ns)
   FAIL clk_core skew: 1.134 ns (limit 0.6 ns)

The path into the core unit gate's enable also failed setup by 0.48 ns,
since the enable's source registers are clocked 3.4 ns after the gate. With
``-no_insertion_delay`` the builder added no padding and the skew was
2.97 ns. ``-delay_buffer_derate 0`` and ``-balance_levels`` gave the same
tree as the default.

A hand-built tree with the unit gates at matched depth and stronger drivers
might meet both targets, but it could not be built and proved in this round.
The RTL change was withdrawn, and the RTL is again the frozen one. The idle
figure is measured on the routed database and stays a listed miss while it
is over 15%.

What was not done: no placement, routing or idle-power figure of the gated
RTL beyond the clock tree on placement estimates.
