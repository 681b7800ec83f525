Creede-TCM integration
======================

Creede-TCM is the whole data memory of the DSP: 16 KB in sixteen SRAM banks,
about 30,000 cells, hardened flat as one block named ``creede_tcm``. On the
chip it has three neighbours. The DSP core sends it one packet of up to four
load/store slots a cycle and takes back load data and ``stall``. The AXI
interconnect carries the SoC DMA into the same memory through a 64-bit AXI4
slave. The ring controller and the scan tester reach the register ring and
the scan chains. What each port does cycle by cycle is specified in
Creede-TCM interface, and how the block is built in Creede-TCM
specification.

Placement
---------

The block is a rectangle of 1247.52 x 1988.28 um with its long edges to the
west and east. Its core sits 10.08 um inside the outline at the sides and
11.34 um at the top and bottom. It is placed unrotated (R0), as the LEF
abstract draws it, so that each pin edge faces the neighbour it serves:

* the west long edge faces the DSP core (slot requests, load data,
  ``stall``, ``clk_core`` and ``rst_core_n``),
* the north edge faces the AXI interconnect,
* the south edge faces the ring controller and the scan connections,
* the east edge has no pins.

The DSP core has to sit right against the west edge. The slot inputs may
spend 45% of the ``clk_core`` period outside the block, and load data and
``stall`` 40%. ``stall`` is decided in the cycle in which the core sees it,
and the instruction set leaves no cycle to register it on either side. The
interconnect gets half of the period each way, so it can be farther off, and
the ring has 40% of its 50 ns period.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Edge
     - Clock
     - Time allowed outside the block
   * - ``slot_*``
     - west
     - ``clk_core``
     - 45% of the period (input)
   * - ``load_valid``, ``load_data``, ``stall``
     - west
     - ``clk_core``
     - 40% of the period (output)
   * - ``axi_*``
     - north
     - ``clk_core``
     - 50% of the period, inputs and outputs
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``,
       ``ring_out``
     - south
     - ``clk_ring``
     - 40% of the period, inputs and outputs
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - south
     - ``clk_core``
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - ``clk_ring``
     - 40% of the period

The budgets count from the mean clock arrival at the block's registers, as
in Creede-TCM specification, Timing budgets. In the shift mode every port
gets 40% of the 40 ns shift period.

Inside, the sixteen banks stand upright in four columns, and the west column
stands on the west edge. The slot wires therefore enter through four windows
down that edge: slot 0 in the band north of the first bank row, and slots 1
to 3 in the three gaps between bank rows. ``stall``, ``clk_core`` and
``rst_core_n`` share slot 2's window. The DSP core's port order should
follow the same north-to-south order, so that no slot bus has to run along
the edge (Creede-TCM specification, Floorplan).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 36 16 8 30

   * - Edge
     - Pins
     - Layer
     - Count
     - Position
   * - west
     - ``slot_valid``, ``slot_write``, ``slot_size``, ``slot_signed``,
       ``slot_addr``, ``slot_wdata``, ``load_valid``, ``load_data``,
       ``stall``, ``clk_core``, ``rst_core_n``
     - Metal3 and Metal5, alternating
     - 339
     - one window a slot, spread evenly, with ``stall``, ``clk_core`` and
       ``rst_core_n`` in slot 2's window
   * - north
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - Metal2
     - 221
     - spread over the middle 70% of the core width
   * - south
     - ``clk_ring``, ``rst_ring_n``, ``ring_*``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - Metal2
     - 25
     - ring, scan control and chains 3 and 7 within 30 um of the middle,
       each other chain's pair near the middle of its seventh of the width
   * - east
     - none
     - 
     - 0
     - 
   * - supply
     - ``VDD``, ``VSS``
     - TopMetal1
     - 16 and 17
     - stripes running north and south over the core (Supply)

Signals inside the block are routed on Metal2 to Metal5, with Metal1 left to
cell pins and rails. The power grid takes TopMetal1, and its via stacks down
to the banks' Metal4 straps pass through Metal5. The chip routes over the
block on TopMetal2 only.

Supply
------

The block has one supply pair. The SRAM macros' ``VDD!`` and ``VDDARRAY!``
join ``VDD`` inside the block, and ``VSS!`` joins ``VSS``. The grid has
Metal1 rails along the cell rows and TopMetal1 stripes above them, with via
stacks from the stripes down to the rails and to the banks' Metal4 straps.
The stripes are the block's supply pins. They are 2.2 um wide and run north
and south over the whole core, from about y = 11 um to y = 1977 um. In the
block's own coordinates (origin at the south-west corner of the die, placed
R0) their centres lie at:

* ``VSS``: x = 23.68 + 75.6k um for k = 0 to 16, 17 stripes,
* ``VDD``: x = 61.48 + 75.6k um for k = 0 to 15, and x = 109.44 um over the
  west column's short ``VDD!`` straps (Creede-TCM specification,
  Floorplan), 17 stripes. Release 1.6's views, the hand-off until a later
  release signs off, have the first 16 only.

TopMetal2 belongs to the chip. Its straps are expected to run east and west,
the layer's preferred direction in the kit, and to land on every stripe of
their net with TopVia2 wherever they cross it. A 2.2 um stripe takes one
TopVia2 cut across its width (a 0.9 um cut with 0.5 um of TopMetal1 around
it, rules TV2.a and TV2.c), so the number of cuts at a crossing is set by
the strap's width, one cut for each 1.96 um (TV2.b). Every stripe must be
reached. Sign-off feeds each rail over all of its TopMetal1 pins, so the
block's figure below assumes that no stripe is left to be fed through the
rails from its neighbours.

At full load the block takes 65.7 mW in the base revision and 68.2 mW in
the ECO revision (sign-off power on the workload, typical corner), which is
54.7 mA and 56.8 mA on each rail at 1.2 V. Spread evenly, that is about
3.6 mA in a ``VDD`` stripe and 3.3 mA in a ``VSS`` stripe. The stripes over
the bank columns carry more than the others.

The specification limits static IR drop to 3% of the supply on each rail,
counted across the whole chip from the package to the cells. The drops of
the block and of the chip add, so the limit is shared out between the two
levels as below. The millivolts are at 1.2 V, where sign-off measures.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 30 18 16

   * - Rail
     - Whole limit
     - Block's share
     - Measured in the block (release 1.6 base)
     - Block's drop with the straps' estimate
     - Left for the chip
   * - ``VDD``
     - 3% (36 mV)
     - 0.5% (6.0 mV)
     - 0.31% (3.73 mV)
     - **0.56% (6.73 mV), over the share**
     - 2.44% (29.3 mV)
   * - ``VSS``
     - 3% (36 mV)
     - 0.5% (6.0 mV)
     - 0.18% (2.19 mV)
     - 0.18% (2.19 mV)
     - 2.5% (30 mV)

The block's share counts from its TopMetal1 pins down to the cells and the
macros' pins. The measured figures are sign-off's ir check on each rail in
release 1.6's base (run record Release 1.6 build, Sign-off), at the clock
tree's buffers in the die's middle (``clkbuf_5_12_0_clk_core`` on
``VDD``). The share also has to hold the drop along the macros' own
``VDD!`` straps in the four banks that no ``VDD`` stripe crosses, about
3 mV by the estimate in Creede-TCM specification, Floorplan. The ir check
reads the banks as their LEF abstracts, so it does not see that drop. The
two drops lie at different places and no run has measured them together;
added as the worst of each, they come to 6.73 mV on ``VDD``, over the
block's 6.0 mV, so the block takes 0.56% and leaves the chip 2.44% of the
limit on ``VDD`` (signoff/pending, ir-share). Release 1.3's layout read
2.28 mV on ``VDD`` in its ECO revision, 5.3 mV with the straps. The flow
now draws a ``VDD`` stripe over the west column's short straps, with a
stack on each (release 1.7), which takes the straps' estimate to about
0.3 mV; that layout has no sign-off run yet, and the table stays release
1.6's until it has.
``scripts/ir_share`` (``make ir-share``) makes this comparison from each
sign-off run's report.

The chip's share (2.44% on ``VDD``, 2.5% on ``VSS``) covers the package, the pads with their bond wires or bumps,
the chip's own grid down to TopMetal2, the TopVia2 cuts onto the stripes and
the stripes themselves between the chip's straps. Sign-off feeds each rail
over its TopMetal1 pins, which are the stripes, so the drop along a stripe
is not in the block's figure. It counts in the chip's share although the
stripe is drawn in the block, and it depends on how far apart the chip's
straps are. For example, with 10 um straps every 200 um, each crossing has
five TopVia2 cuts (0.44 ohm at the 2.2 ohm a cut of the kit's technology
LEF) and takes about 0.36 mA from a ``VDD`` stripe. The cuts then drop about
0.16 mV, and the stripe (9.5 ohm per mm at 0.021 ohm per square) about
0.09 mV midway between two straps. If the stripes were fed only at the
block's north and south edges, a stripe would drop about 8 mV along its
1.97 mm, more than a quarter of the chip's share. These figures take the
current as evenly spread.

The ir check still judges the block against the whole 3%, the limit as it
stands in the sign-off configuration; ``make ir-share``, in the project's
own checks, judges the share.

Metal fill
----------

The block's GDS holds no metal fill. The flow places only filler cells, and
sign-off's DRC ran every rule of the kit's decks except density. The chip's
fill, drawn on the merged chip layout, therefore fills the block as well, and
the kit's density rules are checked over the block for the first time at the
chip level. The block's own layer densities have not been measured.

The fill must meet the kit's density rules (SG13G2 Layout Rules, sections
5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25). Drawn metal and fill count
together. The local rules use windows of 800 x 800 um stepped by 400 um, so
a window over the block also takes in some of the chip around it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 22 18

   * - Layer
     - Whole chip
     - Rules
     - Any 800 x 800 um window
     - Rules
   * - Activ
     - 35% to 55%
     - AFil.g, AFil.g1
     - 25% to 65%
     - AFil.g2, AFil.g3
   * - GatPoly
     - at least 15%
     - GFil.g
     - 
     - 
   * - Metal1
     - 35% to 60%
     - M1.j, M1.k
     - 25% to 75%
     - M1Fil.h, M1Fil.k
   * - Metal2 to Metal5
     - 35% to 60%
     - M2.j to M5.j, M2.k to M5.k
     - 25% to 75%
     - M2Fil.h to M5Fil.h, M2Fil.k to M5Fil.k
   * - TopMetal1
     - 25% to 70%
     - TM1.c, TM1.d
     - 
     - 
   * - TopMetal2
     - 25% to 70%
     - TM2.c, TM2.d
     - 
     - 

The block's supply stripes cover about 6% of its area on TopMetal1, so the
chip's TopMetal1 fill may go between them, 3 um clear of each stripe
(TM1Fil.c). TopMetal2 over the block is the chip's to fill as it needs.

Inside the sixteen banks the chip places no fill on any layer up to
Metal4. The kit's
view of the macro (``RM_IHPSG13_1P_256x32_c2_bm_bist``) draws Activ,
GatPoly and Metal1 to Metal4 only, and over its outline these already
cover 37%, 20%, 39%, 37%, 40% and 47% (merged area of each layer in the
kit's GDS of the macro, measured with KLayout), inside every limit above.
The macro's GDS carries no nofill layer, and its datasheet says only that
it uses metal up to Metal4, so the kit's filler would put fill into the
gaps of the array. The macro is the kit's finished layout, timed by the
kit's Liberty, and we leave it as drawn. The chip's fill run therefore
draws Activ.nofill, GatPoly.nofill and Metal1.nofill to Metal4.nofill over
each bank's outline, which the kit's filler leaves empty. A GatPoly.nofill
shape may be at most 400 um long (GFil.i), so over a bank of 416.64 um it
is drawn in two pieces. Fill on Metal5, TopMetal1 and TopMetal2 above the
banks is allowed outside the channels below.

Each bank's outline is the x range of its column by the y range of its
row:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Column or row
     - Range (um)
     - Banks
   * - west column
     - x = 10.08 to 128.86
     - 0, 4, 8, 12
   * - middle columns, west half
     - x = 500.16 to 618.94
     - 2, 6, 10, 14
   * - middle columns, east half
     - x = 628.54 to 747.32
     - 3, 7, 11, 15
   * - east column
     - x = 1118.66 to 1237.44
     - 1, 5, 9, 13
   * - first row
     - y = 1465.80 to 1882.44
     - 0 to 3
   * - second row
     - y = 997.08 to 1413.72
     - 4 to 7
   * - third row
     - y = 532.14 to 948.78
     - 8 to 11
   * - fourth row
     - y = 63.42 to 480.06
     - 12 to 15

The crossbar's wires cross the block in a few narrow channels, where they
are packed closest. Over the middle columns about 1,600 of the Metal5
tracks are left between the grid's via stacks, for 750 to 1,050 nets
(Creede-TCM specification, Floorplan). The chip places no fill on the
channel layers there:

.. list-table::
   :header-rows: 1
   :widths: 30 18 22 30

   * - Channel
     - Layers
     - x (um)
     - y (um)
   * - Over the two middle columns, between the strips
     - Metal5
     - 500.16 to 747.32
     - 63.42 to 1882.44
   * - Gaps between bank rows, over the west column and the middle columns
     - Metal3 and Metal5
     - 0 to 128.86 and 500.16 to 747.32
     - 480.06 to 532.14, 948.78 to 997.08, 1413.72 to 1465.80
   * - Slot 0's window, north of the west column
     - Metal3 and Metal5
     - 0 to 128.86
     - 1882.44 to 1976.94

If the chip's density run fails a window with these keep-outs in place, any
fill that then has to go into them is extracted with the block and timed
before it is accepted.

Fill is floating metal. Beside a signal wire on the same layer it adds
coupling capacitance to that wire, and through the fill shape to the wire's
neighbours, and fill above or below a wire adds capacitance to it as well.
Sign-off extracted the routed block without fill, and the hand-off SPEF
files have none either, so neither revision's slack includes it. In the
strips, fill slows the lane buses and return wires of up to 1.2 mm, on paths
whose budgets are set by wire (Creede-TCM specification, Timing budgets),
and the block's setup slack is +0.121 ns in the base revision (release
1.3). Fill also adds delay to the clock wires, where insertion delay is
2.931 ns and skew 0.430 ns in the base revision against limits of 3.0 ns
and 0.6 ns. On the
base's final database at 7.52 ns, fill by the flow's density rules (shapes
of 2 x 5 um, 1.2 um apart and 1.0 um clear of drawn metal), counted as
grounded metal, took up to 0.170 ns of setup slack at one endpoint and
0.148 ns from the worst slack (``scripts/margin_terms``, release 1.1
build). The ECO's margin is derived from that figure (Creede-TCM
specification, Base revision and ECO), so fill that comes closer to the
block's wires than those rules must be extracted and timed with the block.
A chip timing run on the hand-off views sees the block
without fill, and only a chip extraction that reaches into the block after
fill sees its effect.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Clock
     - Period
     - Notes
   * - ``clk_core``
     - 7.8125 ns (128 MHz) in the base revision, 7.52 ns (133 MHz) after the
       ECO
     - Setup uncertainty 0.234375 ns in both revisions (3% of the base
       period), hold uncertainty 0.05 ns
   * - ``clk_ring``
     - 50 ns (20 MHz)
     - Asynchronous to ``clk_core``. Setup uncertainty 1.5 ns, hold
       uncertainty 0.05 ns
   * - both, shift mode
     - 40 ns (25 MHz)
     - Setup uncertainty 1.2 ns

The two clocks have no phase or frequency relation, and the chip's timing
should treat them as asynchronous. Every crossing between them is inside the
block. The bank enables reach the core as a held word with a synchronizer
on each bit, which the core takes when two samples agree, the conflict counters reach
the ring as a snapshot with a request and acknowledge handshake, and each
domain catches the other's reset as an event (Creede-TCM specification,
Clock-domain crossings). ``clk_core`` may be stopped low between any two
cycles while the ring runs on.

Both clock trees are built inside the block, against the specification's
limits of 3.0 ns insertion delay and 0.6 ns skew. The timing models are
written with the trees propagated, so their arcs run from the ``clk_core``
and ``clk_ring`` pins and already hold the block's latency. The chip's clock
tree is balanced against the DSP core and the interconnect with these arcs.

Resets
------

Each domain is reset on its own, and each reset pin may change at any time.
A reset of one domain leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - ``rst_core_n``
     - ``rst_ring_n``
   * - Assertion
     - Synchronized to ``clk_core``, which must run. The bank clock gates
       close at the second rising edge after the pin falls and the registers
       clear at the third, so the pulse must last at least three core
       cycles.
     - Takes effect at once, without a clock.
   * - During the reset
     - ``stall`` is high, the AXI ready outputs are low, and ``load_valid``,
       ``axi_bvalid`` and ``axi_rvalid`` are low. Held packets, buffered DMA
       beats and bursts in progress are dropped, and the conflict counters
       clear. Only the words addressed by stores in flight can change.
     - ``ring_out`` is 0. The bank enables return to 0xFFFF, and the core's
       copy is 0xFFFF from the third core edge after the pin falls, however
       short the pulse (with ``clk_core`` stopped, from the third edge after
       it starts again). Core and DMA traffic go on without a stall.
   * - Release
     - The bank clock gates may open from the second edge after the pin
       rises, and the registers leave reset at the third.
     - Ends at the second ``clk_ring`` edge after the pin rises.
   * - First access
     - ``stall`` falls by the eighth rising edge of ``clk_core`` after the
       pin rises. A
       packet held on the slot inputs from the first cycle is taken in the
       first cycle with ``stall`` low, and the AXI ready outputs rise in
       that same cycle.
     - The ring takes commands sampled from the third ``clk_ring`` edge
       after the pin rises. The core keeps all banks enabled until the next
       ``ring_update``.

The AXI master on this port must be reset with the core, as AXI4 requires of
both ends. In scan mode the reset pins reach the registers directly. The
full rules are in Creede-TCM interface, Resets.

Core side: stall and load data
------------------------------

The block takes the slot inputs at the rising edge that ends a cycle in which
``stall`` is low. While ``stall`` is high, the core must hold the same packet
on the slot inputs. ``stall`` is high in each cycle in which a lane of the
held packet asks for a bank and is refused. Slot s uses bits
``[14s+13:14s]`` of ``slot_addr``, ``[2s+1:2s]`` of ``slot_size`` and
``[32s+31:32s]`` of ``slot_wdata`` and ``load_data``.

A packet taken at the end of cycle t that stalls for k cycles returns its
loads in cycle t+5+k, with ``load_valid`` of every load slot high in that one
cycle. Packets taken earlier go on down the pipeline while a later one
stalls, so load data can leave in a cycle in which ``stall`` is high. The
core must capture ``load_data`` in every cycle with ``load_valid`` high,
whatever ``stall`` is. For example, with packets P0 to P3 taken in cycles 0
to 3 and P3 holding four loads of one bank, ``stall`` is high in cycles 4 to
6, and the loads of P0 leave in cycle 5, P1 in 6, P2 in 7 and P3 in 11.
Between loads ``load_data`` keeps its value (zero after core reset).

AXI4 port
---------

The DMA port is a 64-bit AXI4 slave with 4-bit IDs and 14-bit byte
addresses. The interconnect decodes the block's window and passes the low 14
bits. ``wlast`` is not a port, since beats are counted from the burst length,
and neither are lock, cache, prot, QoS, region and user. Bursts of 1 to 256
beats of any size up to 8 bytes are taken, and INCR, FIXED and WRAP (2, 4, 8
or 16 beats) are served. Addresses step modulo 16 KB.

Every address is in range, so ``bresp`` and ``rresp`` are always OKAY.
``bvalid`` rises only after the last beat of the burst is written to its
banks. A read whose AR handshake follows the B handshake therefore sees the
whole burst. A read accepted earlier may see old or new data, word by word,
and that order is free. Writes complete and return their B responses in AW
order, and reads return in AR order.

The write and read buffers each hold ``DMA_DEPTH`` beats, 12 as built. W
beats enter while there is room, and ``wready`` is low while the buffer is
full. Besides the burst in progress, two more AW and two more AR requests are
held, and at most four write bursts are open between AW and B, so
``bready`` held low stops new AW requests once four are open. A read beat
goes to the banks only when the read buffer has room for its data, so
``rready`` held low stops the reads without loss.

The DMA lanes have the lowest priority at the banks, but a refused DMA lane
never stalls the core. After eight cycles of refusals a beat takes first
priority and is granted in the ninth (four and the fifth in revision dma4,
below). Without conflicts the port moves one beat a cycle. The ordering
cases are listed in Creede-TCM interface, Ordering.

Register ring
-------------

The block's ring segment is an 81-bit shift register on ``clk_ring``, shifted
toward bit 0. ``ring_in`` enters bit 80 and ``ring_out`` is bit 0, a
register. Bits ``[15:0]`` hold the bank enables (reset value 0xFFFF), the
next four 16-bit fields hold the slot 0 to 3 conflict counters, and bit 80 is
the fresh bit (Creede-TCM interface, Register ring). In a daisy chain the
controller counts 81 bits for this segment.

A read and a write of the enables go together in one pass:

#. After a ring reset, wait until the third ring cycle after ``rst_ring_n``
   rises.
#. Raise ``ring_capture`` for one cycle. The segment loads the held enables,
   the latest counter snapshot and the fresh bit, and the fresh bit then
   clears. Bit 0 is on ``ring_out`` after that edge.
#. Raise ``ring_shift`` for 81 cycles. The captured bits come out on
   ``ring_out``, bit 0 first, while the new contents go in on ``ring_in``.
   The first bit shifted in ends in bit 0, so the enables go in bank 0
   first. The bits after the sixteenth are not used by this segment.
#. Raise ``ring_update`` for one cycle after the last shift. Bits ``[15:0]``
   as they stood at the start of that cycle become the held bank enables.
   An update in the same cycle as the last shift would take the bits from
   before that shift.

For example, to switch off banks 12 to 15, we shift in twelve ones, four
zeros and 65 bits of any value, then raise ``ring_update``. Counting core
cycles from the first core edge after the ring edge that took the update,
the old enables hold through the second cycle and the new ones are in force
from the fifth. A disabled bank is not clocked, so a store to it is dropped
and a load from it reads zero. Software must not use a bank while it is
disabled.

A captured snapshot is at most 7 ring cycles and 4 core cycles old, so a
capture taken that long after the last conflict reads the exact counts. The
counters wrap at 65536 and clear on core reset.

Scan
----

The flow stitches eight chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 hold the ``clk_core`` flops, about 600 each, and chain 7 holds
the ``clk_ring`` flops, about 170. No chain changes clock, so the block
needs no lockup latch. In the shift mode ``scan_en`` and ``scan_mode`` are
high and both clocks run at 40 ns. A load takes about 600 shift cycles, 24 us
at 25 MHz. With ``scan_mode`` high the reset synchronizers are bypassed, and
the tester drives both reset pins directly. In functional operation the chip
holds ``scan_en`` and ``scan_mode`` at 0.

``scan_en`` opens every clock gate, the banks' gates included, while the
request registers hold shifting scan data. Any bank can then be selected and
written with arbitrary data in any shift cycle, so the contents of all
sixteen banks are undefined after a scan load and after the capture cycle
that follows it. A test that needs memory contents writes them through the
slot or AXI ports after the last scan load and before it reads them
(Creede-TCM specification, Scan).

Revision dma4
-------------

Revision dma4 is a third revision, built on the 133 MHz revision's final
database. It grants a refused DMA beat first priority after four refused
cycles in place of eight, so the beat is granted in the fifth cycle in
place of the ninth (Creede-TCM interface, Arbitration). This departs from
the statement of work's rule of eight cycles, which the base and 133 MHz
revisions keep. Everything else that the chip sees is the 133 MHz
revision's:

* The outline, pins and pin order, the power grid, the clock trees and
  every cell are unchanged, and so is every wire but those of two nets
  inside the arbiter (runs/dma4.rst). The LEF abstract is the same, and
  the GDS differs only on Metal1 to Metal4 and their vias inside the core.
* ``clk_core`` is signed off at 7.52 ns, with the 133 MHz revision's setup
  slack of +0.198 ns and hold slack of +0.081 ns, since the change keeps
  ``dma_first`` on its own register and wire.
* Against a core that keeps one of the beat's banks busy in every cycle,
  the DMA's floor rises from one beat in 9 cycles to one in 5, and a forced
  grant, which stalls the packet that it beats, can come every 5 cycles in
  place of every 9. The core then keeps 4 of every 5 cycles. A packet still
  loses at most one cycle to forced grants.
* Its views are written at 7.52 ns into ``build/views/dma4``
  (``VIEWS_VARIANT=dma4``).

Hand-off views
--------------

``make views`` writes the hand-off views of one revision from its final
routed database into ``build/views/`` under the revision's flow variant
(``VIEWS_VARIANT``, ``base`` by default), with ``clk_core`` at that
revision's period (7.8125 ns for ``base``, 7.52 ns for ``eco`` and
``dma4``). ``make signoff`` builds the three sets, and ``make views-period`` reads the clock periods
back from the written SDC views and fails on a mismatch.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - View
     - Files
     - Contents and conditions
   * - GDS
     - ``creede_tcm.gds``
     - The final layout, with the SRAM macros' layout merged in
   * - LEF abstract
     - ``creede_tcm.lef``
     - The outline, the signal pins on their layers as in the pin table,
       ``VDD`` and ``VSS`` on TopMetal1, and each layer that the block uses
       blocked whole, which leaves TopMetal2 free for the chip
   * - Liberty
     - ``creede_tcm_slow.lib``, ``creede_tcm_typ.lib``,
       ``creede_tcm_fast.lib``
     - One timing model for each corner in the functional mode, each written
       in an OpenROAD session of its own with only that corner's cell and
       SRAM Liberty loaded, so that no model takes tables of another corner.
       The clock trees are built and propagated, the wires are that corner's
       SPEF read back, and the inputs are taken at ideal drive. The
       constraints give the driving cell ``sg13g2_buf_4`` on every input,
       and the models leave it out, since the chip times its own drivers.
   * - Netlist
     - ``creede_tcm.v``
     - The final Verilog netlist, with the scan chains, the clock trees and
       the repair cells
   * - SPEF
     - ``creede_tcm_slow.spef``, ``creede_tcm_typ.spef``,
       ``creede_tcm_fast.spef``
     - One for each corner, from the flow's extraction rules at their
       nominal values, with capacitance scaled by 1.12 (slow), 1.0
       (typical) and 0.88 (fast) and resistance nominal, as sign-off scales
       the corners
   * - SDC
     - ``creede_tcm_func.sdc``, ``creede_tcm_shift.sdc``
     - One for each mode, the block's constraints read on the final database
       with the clock trees marked as built, so that the port delays refer
       to the propagated clocks as in sign-off

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 26 10

   * - Corner
     - Supply and temperature
     - Cell Liberty
     - SRAM Liberty
     - Capacitance scale
   * - slow
     - 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12
   * - typical
     - 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - 1.0
   * - fast
     - 1.32 V, -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88

The kit ships no -40 C view of the SRAM, so its -55 C view stands in at the
fast corner.

The cell Liberty of every corner is the flow platform's copy (revision
0.1.3), which the flow and sign-off read. The kit's own cell Liberty is a
later revision (0.1.4), which gives input pins a capacitance range where
the platform's gives one value, with its upper end higher. Timed with the
kit's revision at the slow corner and 7.52 ns, release 1.6's ECO database
reads 0.161 ns lower, at +0.060 ns, and one endpoint lost up to 0.221 ns
(run record Release 1.6 build, ECO revision). Neither revision's margin
covers that. If the chip times with the kit's revision, the chip team
should build the views again with it (``VIEWS_CELLS`` in the views'
makefile) and expect the ECO revision to keep less than 0.1 ns of setup
slack.

Two revisions are handed off, and each gets its own set of views.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Revision
     - ``clk_core``
     - What differs
   * - base
     - 7.8125 ns
     - The frozen RTL through the whole flow
   * - timing ECO
     - 7.52 ns
     - Cells resized, added or moved on the base's routed database, at most
       4% of them, with no RTL change. The SDC are the same constraints
       with ``clk_core`` at 7.52 ns and the setup uncertainty kept at
       0.234375 ns.

The ECO leaves the macros, pins, power grid and clock tree as they are. The
outline, the pins and the supply stripes are therefore the same in both
revisions, so the chip floorplan does not change between them. The Liberty,
SPEF, netlist and SDC do change, and the chip's timing is run again with the
ECO's set.

Open items
----------

Release 1.6 (run record Release 1.6 build) is the signed-off hand-off of
the three revisions of the RTL with the ring crossings mended for updates
and ring resets still in flight when ``clk_core`` stops (Creede-TCM
specification, Clock-domain crossings), in place of release 1.3, whose
RTL keeps that fault. Its layout carries an antenna diode beside every
SRAM signal input and every gate that an SRAM drives. Measured on the GDS
of release 1.4's fifth layout with the metal and gates inside the SRAMs,
and with a driver or diode counted only from the layer that joins it, five
SRAM address nets had stood at 230 to 254 on Metal4 against the antenna
limit of 200 (review row AN-1); release 1.3's GDS was not measured so,
and its views should be taken to carry such faults. For the chip team:

* Base revision: setup +0.160 ns and hold +0.076 ns over both modes and
  three corners; ``clk_core`` insertion 2.790 ns and skew 0.500 ns by the
  project's own clock script.
* ECO revision: setup +0.220 ns at 7.52 ns and hold +0.080 ns; 207 of the
  base's 37,826 cells changed by the round's count; ``clk_core`` insertion
  2.781 ns and skew 0.493 ns. Revision dma4 has the same timing figures.
  The ECO's setup margin is under the 0.32 ns that the specification
  derives for the SRAM model, extraction and fill, so the chip's own
  timing of the ECO views should be read with that in mind, and the chip's
  fill over the block should keep to the flow's fill rules that the margin
  was measured with (Metal fill).
* The ECO gave 7 clock nets and 154 other unchanged nets new wires
  (signoff/eco_rewired_nets).
* Static IR drop: with the estimate along the banks' straps the block
  takes 0.56% of the 3% on ``VDD``, over its 0.5% share, and leaves the
  chip 2.44% (Supply).
* The stricter antenna deck reads two gates of one hold buffer's input in
  the base at 200.4 on Metal4 against 200 (run record Release 1.6 build,
  Sign-off); no SRAM pin and no gate that an SRAM drives is over the
  limit.
* The grid's via stacks leave hardly a Metal5 track clear over the two
  middle bank columns, and the first global route ends with 39 units of
  overflow there. The flow routes clock nets that the congested global
  route sends round detours again (Creede-TCM specification, The clock
  tree).
* The ``stall`` path is sensitive to placement, with +0.19 ns at the trial
  placement and -0.064 ns on the routed layout (run records Trial placement
  at 7.52 ns, Stall path, and Routing the upright-bank floorplan).
* Slot 0's conflict counter is taken through its wrap by a bench run of its
  own, which the sign-off tool's gate-level simulation and mutants do not
  repeat (Creede-TCM specification, Verification).
* The placer's ``improve_placement`` step is off, because it crashes on this
  floorplan (flow settings, placement).
* In release 1.6's layout four banks take ``VDD!`` through their four
  full-length straps only, which costs about 3 mV of the block's 6 mV share
  of static IR drop (Creede-TCM specification, Floorplan); the flow now
  adds a stripe over their short straps, whose layout has no sign-off run
  yet.
* Both revisions are timed with the platform's cell Liberty, revision
  0.1.3, as the sign-off command reads it. The kit's revision 0.1.4 reads
  the ECO's worst setup slack 0.161 ns lower, at +0.060 ns (Hand-off
  views).
