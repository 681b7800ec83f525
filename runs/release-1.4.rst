Release 1.4 build: crossings in flight at a clock stop
=====================================================

Release 1.3 mended the ring crossings for a ring reset between core edges
or with ``clk_core`` stopped, and for several updates while it is stopped.
It still broke the enable rule when an update or a short ring reset was
half way through its synchronizer at the moment the clock stopped (review
row RC-8). The crossing completed at the first or second edge after the
restart and loaded the live held word, which by then held an update made
during the stop.

Cause and fix
-------------

The core loaded ``enable_held`` whenever a synchronized toggle or request
bit differed from its last value, and on every edge while the ring-reset
catcher was low. Both loads read the ring's register as it stood at that
edge. We now synchronize each of the 16 bits by two core flops and let the
copy take the synchronized word only when it equals the sample of the
cycle before. Every word taken was therefore held two edges earlier, and a
stopped clock holds its samples, so nothing written during a stop reaches
the first two cycles after the restart. While the catcher is low the copy
is held at 0xFFFF. The toggle, the request and its acknowledge and the
reload after core reset went away (commit 3fcf7ae).

The bench runs ``ring`` and ``ring_reset`` gained an update, and a 3 ns
ring reset, followed by zero to seven core edges and a stop, each with one
more update while the clock is stopped. Seed 1 at 7.8125 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.3 (6e469ab)
     - Mended RTL
   * - ``ring``
     - BENCH FAIL with 8 errors (one and two edges before the stop)
     - BENCH PASS
   * - ``ring_reset``
     - BENCH FAIL with 21 errors (one to seven edges)
     - BENCH PASS

A typical line on the old RTL::

  BENCH FAIL at 168629.468 ns, cycle 17998: update 573d, clk_core stopped after core edge 1, 1f39 written while stopped: bank 11 load granted in cycle 2 after the restart read 000000d7, expected 00000000

On the mended RTL both runs pass at 7.8125 and 7.52 ns with seeds 1 to 3,
and the other ten runs pass at 7.52 ns (seed 2). ``signoff run --only
design,bench,coverage,mutants`` on the mended RTL passed: lines 99.35%,
branches 98.61%, mutants 29 of 30 and 19 of 20, with survivors #18 (the
core-reset catcher stuck running, as before) and #105 (``|load_c2`` stuck at
1, the idle-gate mutant that the probe bench catches).

Layout
------

Two layouts of the mended RTL were made from one synthesis, at the flow's
8 threads. Slack is at the slow corner at 7.8125 ns unless stated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Read registers fixed at their SRAM outputs (e114a76)
     - Flow of release 1.3
   * - placement, 7.52 ns, ideal clocks
     - +0.034 ns
     - not reported
   * - global route, overflow
     - 693 (Metal3 192, Metal4 260, Metal5 240)
     - 82 (Metal5 74)
   * - global route, after repair
     - -0.390 ns
     - -0.094 ns
   * - repair stage (route_eco)
     - -1.045 ns
     - -0.431 ns
   * - timing stage, first pass
     - -1.02 ns on slot 0's request clock gate, stopped
     - -0.560 ns on bank 4's ``A_DOUT[0]``, stopped

The first layout fixed each bank's 32 read registers, with the two gates
between each and its SRAM pin, just outside the macro's keep-out before
global placement. The ECO of release 1.3 had failed its margin on such a
path, with the register 400 to 700 um from the pin. The placed design had
no SRAM read among its ten worst paths, but the read clock gates followed
the fixed registers to the macro edge, across the middle columns from the
registers that drive their enables (bank 10's gate at x = 473 um, the
driver at x = 845 um), and the repair's hold delay cells drove those wires
with 4 ns slews. It was stopped and taken back (fa1d819).

On the second layout the repair stage left one failing path, bank 4's
``A_DOUT[0]`` into its read register::

     1    0.02    0.09    5.47    8.08 ^ u_crossbar.g_bank[4].u_bank.u_sram.u_macro/A_DOUT[0]
     1    0.07    0.07    0.16    8.24 ^ wire16253/X (sg13g2_buf_8)
     1    0.41    2.00    1.27    9.51 v _34901_/Y (sg13g2_nand2_2)
     1    0.00    0.25    0.68   10.19 ^ _34902_/Y (sg13g2_inv_2)
                                 -0.44   slack (VIOLATED)

Neither form of ``repair_timing`` in the timing stage changed anything on
it, because the nand2 stays inside its 2.51 ns slew limit. The timing
stage now puts a buffer beside every gate on a failing path whose output
slew is over a threshold (commits 46961ef and the one after it).

.. list-table::
   :header-rows: 1

   * - Timing stage
     - Passes
     - Setup at the end (stage's extraction)
     - Hold
   * - as in release 1.3
     - stopped after the first
     - -0.560 ns
     - +0.073 ns
   * - buffers beside gates over 1 ns of slew
     - 3
     - -0.013 ns (bank 8's ``A_DOUT[26]``)
     - +0.080 ns
   * - buffers beside gates over 0.5 ns of slew, as committed
     - 2
     - +0.223 ns
     - +0.064 ns

The buffers went beside four gates in the first pass (bank 4's
``A_DOUT[0]`` nand2 at 2.00 ns of slew, two of bank 5 at 1.69 and 1.29 ns,
one at 0.57 ns) and one more in the second (1.58 ns). ``route_clean``
found nothing to route again and ended with the same figures, and the
finish steps wrote the base's GDS at 19:10. Global routing of this layout
ended with 82 units of overflow (Metal5 74), against 150 in release 1.3.

ECO round and dma4
------------------

The round of release 1.3 (``make eco``, round1, unchanged) ran on the new
base's routed database::

  eco: round1 before repair (extracted)
  worst slack max -0.077
  eco: worst setup slack 0.1784714648804806 ns after sizing, under 0.32 ns: buffering
  eco: after round1_pass1 (extracted)
  worst slack max 0.057
  eco: round1: clean by its own extraction: yes, worst setup slack 0.056829209613332626 ns against the target 0.32 ns
  eco: round1 after routing: 156 of 34658 base cells changed since the base (14 added, 141 resized, 1 moved, 0 removed), limit 1386

The base reads -0.077 ns at 7.52 ns where release 1.3's read -0.213 ns,
and sizing alone reached +0.178 ns by the round's estimate, but the routed
pass ends at +0.057 ns, under both the specification's 0.32 ns and release
1.2's +0.220 ns. No further pass or round was tried in this session. The
ECO rewires 8 clock nets and 149 other nets outside the changed cells'
nets (``make eco-rewired-nets``; release 1.2: 3 and 140, release 1.3: 13
and 143), named again in signoff/eco_rewired_nets. dma4's change took the
same carry gate (``_41407_``, bit 0 on its pin C), with 2 nets routed and
every other wire held.


Sign-off
--------

The three whole runs, each with ``--record``, started at 19:15 (base, 5
jobs), 19:37 (ECO, 5 jobs) and about 19:45 (dma4, 4 jobs), beside two CI
dry runs, the own scripts and the views. The base's run ended at 21:28::

  FAIL  crossings    6 of 7 items passed, 3443 s
        fail reset/u_ring_reset.stage2: u_ring_reset.stage2 to u_ring.u_ring_reset_sync.caught: stage 1 of 2 (u_ring.u_ring_reset_sync.caught) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[2], u_ring.u_ring_reset_sync.stage1
  FAIL  clocks       14 of 16 items passed, 7367 s
        fail slew/func/typ_1p20V_25C: 202.07 ps (at most 150), u_control.lane_bank_c2[11]$_DFF_PN0_/CLK; 6 of 4136 pins over
  FAIL  goals        3 of 4 items passed, 0 s
        fail die_area_um2/max: 2.4833e+06 (at most 2.481e+06)
  SIGNOFF FAIL creede_tcm (not signed off): 26 passed; failed: crossings, clocks, goals; not applicable: frozen, rebuilt, levels, faults, record

Everything else passed: setup +0.215 ns and hold +0.058 ns over both modes
and three corners, 68.1 mW, ir, DRC, LVS, equivalence, gate-level
simulation, coverage and mutants. The three failures have three causes:

- Crossings: scan stitching ordered only the ``stage1`` flops before their
  second stage, and the ring-reset catcher ended chain 2 and drove
  ``scan_out[2]``. The stitcher of bf7520f puts every catcher right before
  its synchronizer; the floorplan check now counts catchers and fails on
  this database, and passes on the global placement of the new stitcher.
  The ECO and dma4 runs fail the same item. It stands in signoff/pending.
- Clock slew: six clock pins of ``u_control`` read 202 ps at the typical
  corner against 150 ps. The repair stage's clock step aims at 0.18 ns at
  the slow corner (``ECO_CLOCK_SLEW``) and was not changed.
- Die area: the 36 flops that the mended crossing adds grew the
  synthesized area, and the outline, which the flow derives from it, grew
  from 1247.52 to 1248.96 um wide, over the locked die-area goal of
  2,480,419 um2. The outline must be held at the frozen die in the next
  layout.

The sign-off figures were written to runs/signoff.csv by ``--record`` and
taken out again, since the run failed; that file keeps release 1.3's.

The own scripts, run with the floorplan check as it stood before bf7520f,
passed on all three databases: ``clk_core`` insertion 2.981 ns and skew
0.580 ns on the base (2.984 ns and 0.580 ns on the ECO), 98.14% of flops
gated (77 ungated), idle power 14.3% of busy at the slow corner (14.2% on
the ECO and dma4), 8 of 8 chains, 8 of 8 outputs known, and on the ECO
exactly the listed nets rewired. The views of the three were written.
Every one of these margins is thinner than in release 1.3.

The ECO's run ended at 21:55::

  SIGNOFF FAIL creede_tcm-eco (not signed off): 27 passed; failed: crossings, clocks, goals; not applicable: rebuilt, levels, faults, record

with the same three causes (clock slew 199.8 ps on the same pins, the same
die), setup +0.057 ns and hold +0.060 ns at 7.52 ns, 70.7 mW, and 0.520%
of the base's cells changed. dma4's run had failed the same crossing item
and was still running when this record was written; its verdict is not
recorded here. Both runs' figures written by ``--record`` were taken out
of runs/signoff.csv again.


Third layout: frozen outline, mended stitcher, routed wires kept
-----------------------------------------------------------------

The third layout ran the whole flow from synthesis at commit aa68895 (flow
of 09ed7f7 and aa68895, outline of dd30ae7, stitcher of bf7520f), in a work
folder of its own, at 8 threads, from 23:00 to 00:37.

Changes against the second layout:

- The outline is the frozen one, 1247.52 x 1988.28 um (dd30ae7). The 48%
  rule on this synthesis (22,533 cells, 367,503 um2) gives a core of
  1228.80 x 1965.60 um; the frozen core holds it at 48.1%.
- The repair stage judged the clock net behind the six ``u_control`` pins
  at 0.148 ns of slew (slow corner, the stage's own extraction) and split
  nothing there, but its first detailed route then routed every signal net
  again from its guides, and a later pass routed the whole net again
  because two of its registers had gained a hold buffer and a new reset
  net: after the stage the net read 0.366 ns. The repair and timing stages
  now keep the routed wires (re-encoded by eco/wire_paths.py, as the
  clean stage and the ECO rounds do), and a cell whose only change is a
  connection keeps the wires of its other nets (09ed7f7).
- The passes of eco_pass.tcl no longer nudge a cell that only changed a
  connection, so the incremental global router does not give all its
  nets new guides (aa68895). On the second layout's database, ECO round1
  at 4 threads: 470 nets routed again, 8 clock and 149 other nets
  rewired, +0.057 ns (the round of record, 8 threads); 380 nets, 9 clock
  and 154 other nets rewired, +0.084 ns with 09ed7f7; 4 clock and 148 other
  nets rewired, +0.084 ns with aa68895. A second pass in the round
  (ECO_ROUND_PASSES 2, trial only) read +0.231 ns after sizing and ended at
  +0.073 ns.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, stage's own extraction
     - Second layout
     - Third layout
   * - global route, overflow
     - 82 (Metal5 74)
     - 46 (Metal5 40)
   * - repair stage, end
     - -0.431 ns
     - -0.127 ns
   * - timing stage, end
     - +0.223 ns
     - +0.206 ns
   * - repair and timing stages, wall time
     - 65 and 80 minutes
     - 63 and 5 minutes

The run's stages.py was the one of its start (dd30ae7), whose key for the
repair and timing stages did not yet cover eco/wire_paths.py; 09ed7f7
added it, so the stored keys of those stages no longer match, and a
later ``make finish`` in that folder began the repair stage again. That
second start was stopped and deleted the stage's 5_4_eco.odb; the later
stages' results and the final database are those of the first run. The
whole log of the run of record is the ``make finish`` output, since the
repair stage's own log was overwritten by the second start.

The floorplan check on the placed database passed 15 of 15 items,
``chain-sync`` included (24 synchronizer first stages on the chains, no
chain ending on one).

The own scripts on the final database passed the outline, layers, chains,
gated flops (98.14%, 77 ungated), scan shift (8 of 8 chains) and four-state
simulation (8 of 8 outputs), and failed three of the specification's
targets::

  clk_core: 3982 clock pins (16 on SRAMs), arrival 2.521 to 3.390 ns, mean 3.160 ns, SRAMs 2.567 to 3.293 ns
  FAIL clk_core insertion delay: 3.390 ns (limit 3.0 ns)
  FAIL clk_core skew: 0.869 ns (limit 0.6 ns)
  FAIL idle-power: at the slow corner idle standard-cell power is 16.7% of busy (limit 15%)

The tree builder had put 144 delay buffers into ``clk_core`` to balance
the register trees against the SRAMs' own clock insertion from their
Liberty views (131 on the second layout); on its placement estimates the
tree already spread from 2.118 to 2.857 ns, and the repair stage's
balance step, which lifts groups more than 0.45 ns early, found the pins
from 2.430 to 3.619 ns and added 479 buffers ahead of gates (230 on the
second layout). On sign-off's typical parasitics (an own OpenSTA query)
the worst register clock pin reads 113 ps, under the 150 ps limit; the
two ``u_control`` clock gates read 0.50 ns at their clock pins, which
sign-off's clock slew item does not count.

Its whole sign-off run (``signoff run signoff/creede_tcm.toml --record -j
5``, with the three rows of the second layout's misses taken out of
signoff/pending) started at 01:54 and ended::

  FAIL  clocks       15 of 16 items passed, 6996 s
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.57689 ns (at most 0.5), u_crossbar.g_bank[15].u_bank.read_data[8]$_DFF_P_/CLK at 2.433, mean 3.01; 5 of 1659 port registers over
  SIGNOFF FAIL creede_tcm (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Crossings (7 of 7), goals (die 2,480,419 um2) and the typical corner's
clock slew (112.9 ps, the worst register clock pin) passed, so the three
misses of the second layout are mended; setup +0.195 ns and hold
+0.063 ns over both modes and three corners, 70.4 mW, IR drop 0.21%,
DRC, LVS, equivalence, gate-level simulation, coverage (99.35% and
98.61%) and mutants passed. The port-skew miss has the tree's cause
above: the port registers' clock arrivals reach from 2.433 ns to a mean
of 3.01 ns at the slow corner. A first start of this run, with the three
rows still in signoff/pending, failed crossings only because nothing
failed under the catcher's row, and was stopped. The figures written by
``--record`` were taken out of runs/signoff.csv again, which keeps
release 1.3's.

ECO round on the third layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base read -0.098 ns at 7.52 ns before the round, on bank 10's read
path::

     3.217 ^ u_crossbar.g_bank[10].u_bank.u_sram.u_macro/A_CLK
     5.464    8.681 ^ .../u_macro/A_DOUT[6]
     0.161    8.842 ^ wire16373/X (sg13g2_buf_8)
     0.448    9.290 v _36865_/Y (sg13g2_nand2_2)      0.093 pF, 0.557 ns slew
     0.151    9.441 ^ _36866_/Y (sg13g2_inv_2)
     capture clock at the read register: 2.320 ns

The SRAM's clock arrives 0.9 ns after its read register's: the tree
builder's delay buffers (six under ``clkbuf_leaf_27_clk_core``) and three
of the balance step's buffers ahead of the SRAM's gate. Round1 as
committed (``make eco``, 8 threads) ended::

  eco: round1: clean by its own extraction: no, worst setup slack -0.09236878190434118 ns against the target 0.32 ns
  eco: round1 after routing: 360 of 35305 base cells changed since the base (48 added, 312 resized, 0 moved, 0 removed), limit 1412

A trial that put the timing stage's buffer beside every gate over 0.5 ns
of slew on a path under the round's 0.32 ns target (20 buffers, the
procedure moved to a file of its own) read -0.014 ns after sizing and
ended at -0.325 ns after routing: bank 10's ``A_DOUT[13]`` net came out
at 0.41 pF where the wire buffer drove the nand2 over the strip. The
trial was taken back; its patch was not committed. The ECO revision of
this layout cannot meet 7.52 ns, and it was not signed off.

The clock tree is where this layout lost its margins, so the next trial
built the tree without the SRAMs' insertion delay (daa61a8). On the third
layout's own placement (``scripts/clock_tree_report --estimate`` on
4_cts.odb):

.. list-table::
   :header-rows: 1

   * - Tree builder
     - Delay buffers
     - Clock pins, estimates
     - SRAM clock pins
   * - as in the third layout
     - 144
     - 2.118 to 2.857 ns
     - 2.256 to 2.817 ns
   * - ``-delay_buffer_derate 0``
     - 144 (no change)
     - 2.118 to 2.857 ns
     - 2.256 to 2.817 ns
   * - ``-no_insertion_delay`` (daa61a8)
     - none (no latency balancing)
     - 1.354 to 2.526 ns
     - 1.487 to 2.002 ns

The second layout, for comparison, spread from 2.079 to 2.658 ns on its
tree's estimates.

Fourth layout: tree without latency balancing (trial, taken back)
-----------------------------------------------------------------

The flow of daa61a8 ran from synthesis through the GDS in a work folder
of its own, at 8 threads, from 02:00 to 03:27; its stages up to placement
had the third layout's keys. Global routing ended with 39 units of
overflow (Metal5 34), the repair stage at +0.211 ns and the timing stage
at +0.226 ns (stages' extraction, at 7.8125 ns). ``scripts/clock_tree_report`` on the final database::

  clk_core: 3982 clock pins (16 on SRAMs), arrival 1.338 to 3.161 ns, mean 2.574 ns, SRAMs 2.287 to 3.051 ns
  FAIL clk_core insertion delay: 3.161 ns (limit 3.0 ns)
  FAIL clk_core skew: 1.823 ns (limit 0.6 ns)
  clk_ring: 170 clock pins (0 on SRAMs), arrival 0.411 to 1.112 ns, mean 1.049 ns
  FAIL clk_ring skew: 0.701 ns (limit 0.6 ns)

Without the tree builder's latency balancing, the ungated registers of
``clk_core`` (the crossings' synchronizers and the core reset's stages)
stayed at 1.34 ns, and those of ``clk_ring`` at 0.41 ns, while the repair
stage's balance step, which adds delay only ahead of clock gates, lifted
the gated groups and the SRAMs up to 3.16 ns (it reported the pins from
1.349 to 2.938 ns before it and from 1.352 to 2.898 ns after, by its own
estimates). Its ECO round (``make eco`` on this base, 8 threads) read
-0.083 ns before repair and ended at +0.116 ns at 7.52 ns by its own
extraction, 247 cells changed, better than on the second and third
layouts but under the 0.32 ns target. The tree setting was taken back
(4e07007), so the committed flow is the third layout's; a tree without
that balancing would need the balance step to lift ungated leaf groups and
``clk_ring`` too. Neither this base nor its ECO was signed off, and the
own scripts other than the clock tree report were not run on them.


Fifth layout: balance step for every group, each pass routed
-------------------------------------------------------------

The fourth layout's final database, read path by path
(``clock_tree_report`` and an own OpenSTA query at the slow corner with
sign-off's 1.12 wire factor), showed where its tree lost the targets:

- the balance step stepped groups up one ``buf_4`` at a time to 0.45 ns
  under the latest pin, and the latest pin was itself one that it had
  lifted: ``u_control``'s c2 gate got a first buffer of 0.556 ns at the
  end of a long wire, bank 11's and bank 15's SRAM gates six buffers each
  (3.05 ns and 3.03 ns);
- the ungated registers (synchronizers and reset stages) stayed at
  1.34 ns, since the step lifted only clock-gate groups;
- c3's far registers passed the slew step's buffer after the leaf buffer
  (2.731 to 3.113 ns): the tree builder's H-tree below that gate has leaf
  nets up to 600 um long.

Commit 7e9d065 took up the fourth layout's tree setting again
(``-no_insertion_delay``) and rewrote the balance step
(``balance_clock_tree`` in flow/clock_balance.tcl), for ``clk_core`` and
``clk_ring``: groups are the pins behind each clock gate (an SRAM's gate
included) and the ungated pins on each tree net; a gate whose group
arrives after 2.65 ns takes its clock from one level higher in the tree;
every group more than the spread under the latest pin gets buffers ahead
of it. The slew step feeds its buffer from the leaf buffer's own input,
so far pins pass no extra buffer. Its first run, on the fourth layout's
routed database with the stages up to the route stage unchanged by key,
stopped twice on the router (a leaf net left with its driver only,
DRT-0222) and on the estimator (EST-0104 after edits made on the database
itself), and ran once both were mended. The step then read
2.156 to 2.587 ns, but ``clock_tree_report`` on the stage's database read
2.126 to 3.135 ns: within one pass the edited nets kept the wires
extracted before the edit, so a buffer at the end of a long wire timed
as if it had none, and bank 13's SRAM gate got six buffers (the first
read 1.0 ns). That run was stopped in its timing stage.

Commit 6f3bd8f decides each pass from the arrivals at its start, gives
each early group a chain as long as its gap under the floor at 0.13 ns a
buffer (no more than keeps it a buffer under the latest pin), and routes
and extracts each pass before the next (spread 0.35 ns). The run of
record, from 06:42 to 07:46 at 8 threads, read by the step's own
extraction:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``clk_core`` pins at the start, ns
     - Buffers added
   * - after the clock step
     - 1.327 to 2.911
     - 2 gates one level up
   * - balance 1
     - 1.327 to 2.618
     - 446 (126 groups), ``clk_ring`` 6
   * - balance 2
     - 2.089 to 2.615
     - 36
   * - balance 3
     - 2.187 to 2.611
     - 2
   * - balance 4
     - 2.214 to 2.611
     - none

The repair stage ended at +0.176 ns and the timing stage at +0.186 ns
(7.8125 ns, stages' extraction); global routing is the fourth layout's
(39 units of overflow, Metal5 34). Design area 1,375,046 um2 with the
macros, 57% of the core.

Own scripts (``make own-checks``) on the final database, all passed::

  clk_core insertion delay: 2.727 ns (limit 3.0 ns); skew: 0.549 ns (limit 0.6 ns)
  clk_ring insertion delay: 1.056 ns; skew: 0.291 ns
  idle-power: at the slow corner idle standard-cell power is 10.9% of busy (limit 15%)
  gated-flops: 98.14% (77 ungated); 8 of 8 chains; 8 of 8 outputs known; floorplan 15 of 15

ECO round and dma4 on the fifth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` (round1 as committed, 8 threads)::

  eco: round1 before repair (extracted): worst slack max -0.093
  eco: worst setup slack 0.21636115733648162 ns after sizing, under 0.32 ns: buffering
  eco: round1: clean by its own extraction: yes, worst setup slack 0.24644642579785347 ns against the target 0.32 ns
  eco: round1 after routing: 247 of 34369 base cells changed since the base (59 added, 188 resized, 0 moved, 0 removed), limit 1374

``make eco-rewired-nets``: 11 clock nets and 171 other nets outside the
changed cells' nets have new wires (release 1.2: 3 and 140), now in
signoff/eco_rewired_nets and the pending rows. ``scripts/margin_terms``
on the ECO's final database at 7.52 ns::

  case              worst slack   change  largest loss  endpoint
  sign-off               0.2464  +0.0000        0.0000
  capacitance +2%        0.2151  -0.0313        0.0999  u_crossbar.g_bank[2].u_bank.u_sram.u_macro/A_BM[4]
  fill, grounded         0.2028  -0.0436        0.1727  u_axi.u_write_burst.u_state_gate.u_gate/GATE
  both                   0.1262  -0.1202        0.2451  u_crossbar.g_lane[8].return_data[13]$_DFF_P_/D
  kit Liberty            0.0966  -0.1498        0.2280  u_axi.u_read_burst.beat_id[1]$_DFFE_PN0P_/D

and on the base's final database at 7.52 ns::

  sign-off              -0.0926  +0.0000        0.0000
  capacitance +2%       -0.1898  -0.0972        0.1112  u_crossbar.g_lane[9].return_data[12]$_DFF_P_/D
  fill, grounded        -0.2117  -0.1191        0.1997  u_crossbar.g_lane[8].return_data[21]$_DFF_P_/D
  both                  -0.3124  -0.2198        0.3127  u_crossbar.g_lane[8].return_data[21]$_DFF_P_/D
  kit Liberty           -0.2643  -0.1717        0.2243  u_axi.u_read_burst.beat_id[1]$_DFFE_PN0P_/D

Against the ECO figures that release 1.2 listed: setup +0.246 ns
against +0.220 ns, the kit's cell Liberty 0.1.4 +0.097 ns against
+0.064 ns, rewired nets 11 clock and 171 others against 3 and 140. The
specification's margin took the extraction and fill term from release
1.1's base (0.265 ns); on this base the same term reads 0.313 ns, which
with the SRAM term would give 0.37 ns. The margin was not derived again.

``make dma4``: the carry gate ``_41407_`` takes bit 0 on its pin C, and
the own scripts with ``CHECKS_VARIANT=dma4`` passed, exactly the two
expected nets changed and 0.719% of the base's cells changed over both
ECOs.

The ECO's own scripts (``CORE_PERIOD=7.52 make -k own-checks
CHECKS_VARIANT=eco``) passed with the listed nets: ``clk_core`` insertion
2.723 ns and skew 0.546 ns, idle power 10.9%, and the wire and frozen
comparisons exact to the 182 listed nets. Views of the three revisions
were written and passed ``make views-period``.

Sign-off of the fifth layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three whole runs with ``--record``: base from 08:02 (5 jobs), ECO from
08:17 (4 jobs), dma4 from 08:24 (4 jobs), beside the own scripts, the
views and a CI dry run of 3668093 (passed in 38 minutes). The base's run
ended at 10:00::

  SIGNOFF PASS creede_tcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.200 ns (slow corner, both modes), hold +0.056 ns (fast corner),
port skew 0.355 ns, sign-off's clock skew 0.522 ns, clock slew 105 ps at
the typical corner, 65.1 mW, IR drop 0.32% (3.8 mV), DRC and LVS clean,
coverage 99.35% and 98.61%, mutants 29 of 30 and 19 of 20. Its figures
are in runs/signoff.csv.

The ECO's run had passed lock, design, size, structure, placement,
equivalence, crossings, routing, frozen (8 of 8), LVS and the bench at
10:25, and dma4's lock, design, size, structure, equivalence, crossings
and frozen; both were still running (DRC and gate-level simulation) when
this record was written, and neither is recorded here as signed off.

