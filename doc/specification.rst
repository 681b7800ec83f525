Creede-TCM specification
========================

Creede-TCM is the data memory of the VLIW DSP in a 130 nm baseband SoC for
satellite IoT terminals. The SoC has one DSP, and this block is all of its
data memory: 16 KB in sixteen banks, each a single-port 256x32 SRAM macro
(``RM_IHPSG13_1P_256x32_c2_bm_bist``) of IHP SG13G2. In each cycle the core
sends a packet of up to four load/store slots, and the SoC's DMA moves one
64-bit beat through an AXI4 slave. When no two requests meet on a bank, all
four accesses and the DMA beat are served in the same cycle. A register ring
on a separate 20 MHz clock holds the bank enables and reads back a conflict
counter for each slot.

The block sits beside the DSP core, which reaches the slot ports from the west.
The AXI interconnect is farther away, to the north, and the ring and scan
connections come from the south. What is seen at the ports, cycle by cycle, is
given in Creede-TCM interface. This specification explains how the block is
built to meet it.

We implement the block flat, as one level named ``creede_tcm`` with the top
module ``creede_tcm``. It holds about 30,000 cells and the 16 macros. The
crossbar reaches all sixteen banks, so a partition boundary would cut its widest
buses. Because the design is one level, the sign-off tool's timing of the
layout is already flat timing, and the project needs no separate script for
timing across a hierarchy.

The base revision closes at 128 MHz (7.8125 ns). A timing ECO on the frozen
routed database then takes it to 133 MHz (7.52 ns) with no RTL change, so the
RTL, the floorplan and the clock tree are all designed for 7.52 ns.

The block follows the memory crossbar of an earlier multiprocessor DSP
("Multimedia Powerhouse", BYTE, June 1994, section "Communications Matters").
There, many small RAMs were reached through a crossbar, the upper address bits
chose the RAM, and the loser of a conflict on one RAM was stalled until the next
cycle. We keep the one-cycle stall of the loser and the 8-, 16- and 32-bit
accesses. Banks are interleaved by word, so that consecutive words spread over
all banks without placing data by software. Priority is fixed by slot rather than
round-robin, because the instruction set relies on slot order when two slots of a
packet touch one word.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Name
     - Kind
     - Value
   * - ``clk_core``
     - clock
     - 7.8125 ns at the base revision, 7.52 ns after the ECO. Setup
       uncertainty 0.234 ns (3% of the base period, kept at the ECO), hold
       uncertainty 0.05 ns.
   * - ``clk_ring``
     - clock
     - 50 ns (20 MHz), asynchronous to ``clk_core``. Setup uncertainty 1.5 ns,
       hold uncertainty 0.05 ns.
   * - ``rst_core_n``
     - reset
     - Active low, may change at any time. ``tcm_reset_sync`` synchronizes
       both edges: the bank clock gates close two and the registers clear
       three core cycles after the pin falls, and they release in the same
       order after it rises.
   * - ``rst_ring_n``
     - reset
     - As above, on ``clk_ring``.
   * - ``func``
     - mode
     - The main mode. ``scan_en`` and ``scan_mode`` are held at 0 by case
       analysis.
   * - ``shift``
     - mode
     - ``scan_en`` and ``scan_mode`` are held at 1. Both clocks run at 40 ns
       (25 MHz) with 1.2 ns of setup uncertainty. ``scan_in`` has an input
       delay and ``scan_out`` an output delay of 40% of the shift period.

The scan port budgets are set here, since no other target names them. The
effect of each reset alone on the other domain is given in Creede-TCM
interface, Resets.

Address map and lanes
---------------------

The address map is given in Creede-TCM interface, Address map. In short, the
bank is ``addr[5:2]`` and the row ``addr[13:6]``, so consecutive words lie in
consecutive banks, and an access that crosses a word boundary becomes two lanes
in two adjacent banks in the same cycle. Slot s drives lanes 2s and 2s+1, and
the DMA drives lanes 8 and 9. Each lane carries its own row, because a split
from bank 15 lands in bank 0 of the next row.

As an example, take one packet of four slots:

.. list-table::
   :header-rows: 1

   * - Slot
     - Access
     - Lane
     - Word
     - Bank
     - Row
     - Byte lanes
   * - 0
     - word load at 0x0104
     - 0
     - 0x041
     - 1
     - 4
     - 0 to 3
   * - 1
     - half-word store at 0x0147
     - 2
     - 0x051
     - 1
     - 5
     - 3
   * - 
     - 
     - 3
     - 0x052
     - 2
     - 5
     - 0
   * - 2
     - signed byte load at 0x3FFC
     - 4
     - 0xFFF
     - 15
     - 255
     - 0
   * - 3
     - word load at 0x0008
     - 6
     - 0x002
     - 2
     - 0
     - 0 to 3

Banks 1 and 2 are each asked for by two lanes. In the first arbitration cycle
bank 1 grants lane 0 and bank 2 grants lane 3, lanes 2 and 6 are refused, and
``stall`` is high. In the next cycle both are granted. The packet therefore
costs one stall cycle, which is the largest number of extra lanes on any one
bank. If the packet was taken at the end of cycle t, ``load_valid`` of slots 0,
2 and 3 is high together in cycle t+6. The slot 1 store is written in two cycles, one byte each
time, and each byte is written once.

A DMA beat at AXI address 0x0208 reads or writes doubleword 0x041. Lane 8
takes word 0x082 (bank 2, row 8) and lane 9 takes word 0x083 (bank 3, row 8).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 40 18

   * - Unit
     - Module
     - Contents
     - Placed in
   * - Request registers and bank decode
     - ``tcm_request``
     - Per slot: split, bank one-hot and row of both lanes, byte enables,
       store data rotated to its byte lanes. The two DMA lane registers.
     - strip 1, near the west windows
   * - Crossbar
     - ``tcm_crossbar``
     - 16 bank multiplexers of 10 lanes, 16 bank read registers, 10 lane
       return multiplexers of 16 banks and their lane return registers
     - both strips, bank multiplexers and read registers along each bank's
       pin edge
   * - Arbiter
     - ``tcm_arbiter``
     - Fixed priority per bank, ``stall``, done masks of the core and DMA
       lanes, DMA wait counter, conflict events and counters
     - both strips, between the second and third bank rows
   * - Aligners
     - ``tcm_store_align``, ``tcm_load_align``
     - Byte rotation, sign and zero extension, byte enables expanded to the
       32-bit ``A_BM`` mask
     - both strips
   * - AXI4 slave
     - ``tcm_axi``
     - AW and AR decode, burst address generation, write and read buffers of
       ``DMA_DEPTH`` entries, B response queue
     - north band and the northern third of both strips
   * - Register ring
     - ``tcm_ring``
     - Ring segment on ``clk_ring``, held bank enables, counter snapshot, both
       crossings
     - south band
   * - Wrappers
     - ``tcm_sram``, ``tcm_clock_gate``, ``tcm_sync``, ``tcm_reset_sync``
     - The only places where kit cells and macros appear
     - beside their users

The macro's ``A_DLY`` is tied to 1, as its datasheet asks, and the BIST inputs
are tied off by tie cells beside the pins. ``A_REN`` is the inverse of
``A_WEN``, and ``A_MEN`` is the bank's grant, which also opens the bank's clock
gate.

Pipeline
--------

The SRAM's clock-to-output at the slow corner is 5.13 to 5.44 ns across its
table, and about 5.2 ns at our slews and loads. That leaves too little of a
7.52 ns cycle to carry read data across the block, so read data is registered
beside the macro and crosses the block in the next cycle.
That choice sets the pipeline below. A packet whose inputs are taken at the end
of cycle t is in C1 during cycle t+1, and its load data leaves in C5, which is
cycle t+5 when no lane is refused.

.. list-table::
   :header-rows: 1
   :widths: 7 47 46

   * - Cycle
     - Work
     - Why the register at its end is there
   * - C0
     - Slot inputs arrive 45% into the cycle. Split, bank decode, store
       rotation and byte enables feed the request registers. The head of the
       AXI write buffer, or the next read beat, loads the DMA lane registers
       beside them.
     - After the input budget only 3.39 ns remain, which covers up to 1.2 mm
       of wire from a west window and the decode, but not arbitration as
       well. Decoding the bank to one-hot here shortens C1.
   * - C1
     - Arbitration from the request registers. Winners drive their bank's
       pins through the crossbar, and each granted macro samples them at the
       end of the cycle. ``stall`` and the slot clock-gate enables are
       decided in this cycle.
     - The macro is the register. Arbitration, the 10-lane bank multiplexer
       and up to 1.1 mm of wire must fit in the 6.03 ns left after the
       SRAM's setup.
   * - C2
     - SRAM read. The bank read register next to the macro's pin edge
       captures ``A_DOUT``.
     - Only 1.36 ns are left after the clock-to-output, enough to reach a
       register beside the macro but not the middle of a strip.
   * - C3
     - Lane return multiplexers select each lane's bank and load the lane
       return registers. A lane that won early holds its data here until the
       last lane of its packet has read.
     - A 16-bank multiplexer with up to 1.2 mm of wire from the farthest
       bank takes most of a cycle.
   * - C4
     - The load aligner merges the two lanes of each slot, shifts, extends and
       fills the load output registers.
     - The port gets a register, so ``load_data`` holds its value between
       loads and the 40% output budget is spent on wire alone.
   * - C5
     - ``load_valid`` and ``load_data`` leave the block.
     - 

A stalled packet keeps its request registers, since its slot clock gates stay
closed. Granted lanes are marked done and are not repeated, so a store is
written once even when its packet stalls. The whole packet's load data leaves
together, ``k`` cycles late after ``k`` stall cycles.

Arbitration and DMA
-------------------

Each bank grants one lane a cycle. Lane 0 has the highest priority and lane 9
the lowest, so the slots are served in slot order and the DMA comes last. The
outcomes when requests meet on one word or one bank are listed in Creede-TCM
interface, Ordering.

``stall`` is the one output formed in the cycle in which it is seen. It is high
when a core lane of the held packet requests a bank and is refused. Conflict
detection across ten lanes and sixteen banks must reach both the ``stall`` pin
and the slot clock-gate enables in C1, and the instruction set allows no extra
cycle for it. We keep this path short by deciding most of it a cycle early.
When a packet is taken, each pair of slots also registers whether their banks
are equal, one above or one below (three bits for each of the six pairs, from
``slot_addr[5:2]``). Two lanes conflict exactly when both are still active and
the matching bit is set, so the core part of ``stall`` is an OR of lane-pair
terms of registered bits. The DMA head's bank pair is registered one-hot, and
the DMA wait counter is a register, so the forced priority only adds a short
term. The grants to the crossbar come from the full request matrix, which has
about 6 ns. In the first trial placement the matrix form of ``stall`` was 22
stages deep and missed 7.52 ns by 0.46 ns; the pair form met it with 0.19 ns
to spare (runs, trial placement record).

A DMA lane that is refused does not stall the core. Lanes 8 and 9 have a done
mask of their own, so a beat whose two banks are granted in different cycles
writes each word once. The DMA wait counter counts cycles in which a lane of
the current beat is refused, stops at 8 and clears when the beat completes.
While it stands at 8, the DMA lanes take first priority, so a beat waits at
most eight cycles and is granted in the ninth, and the core lane that it beats
stalls the packet. Such a forced grant can fall between two slots of a stalled
packet. That is the one exception to slot order, and the interface gives both
outcomes. Revision dma4 lowers the limit (Revision dma4 below).

The AXI write buffer takes W beats while it has room, and the read buffer
accepts a read beat only when it has room for its data. At the planned
``DMA_DEPTH`` of 16, a whole 16-beat burst is absorbed while the DMA lanes are
losing arbitration, so ``wready`` stays high through it. The depth chosen
below is 12, so a burst longer than twelve beats is slowed by ``wready``
instead, which AXI allows. The earlier design's
transfer controller had a burst FIFO, and it suspended a transfer of lower
priority while a higher one was served and resumed it later ("Multimedia
Powerhouse", section "The Transfer Controller"). Our buffers play the part of
that FIFO, and the wait counter bounds how long the DMA can be held off.

Clock gating
------------

There are no gates at the root of the tree. Each register group has a
scan-enabled gate of its own (``tcm_clock_gate``, the kit's ``sg13g2_slgcp_1``), placed
next to its registers, so that gate enables stay short and the tree above the
gates is common to all groups. A gate opens only when its group has work. With no requests,
only the tree down to the gates and the few ungated flops toggle. The idle
target is standard-cell power at or below 15% of full load.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Group
     - Gates
     - Opens when
   * - Slot request register (96 flops each)
     - 4
     - ``stall`` is low and either ``slot_valid[s]`` is high or the register
       holds a finished packet that must clear
   * - DMA lane register
     - 2
     - the lane is free or its beat completes, and a beat is waiting
   * - Done masks and DMA wait counter
     - 1
     - a packet or a DMA beat is held
   * - Bank macro clock (``A_CLK``)
     - 16
     - the bank is granted a lane in C1 and its ring enable is set
   * - Bank read register (32 flops each)
     - 16
     - the bank was read in the previous cycle
   * - Lane return register (32 flops each)
     - 10
     - read data for that lane arrives from its bank
   * - Load output register (32 flops each)
     - 4
     - the slot's load data is ready in C4
   * - Control pipeline C1 to C5, with ``load_valid``
     - 1
     - a packet or a DMA read is in flight, and for one cycle after it to
       clear ``load_valid``
   * - DMA buffer entry
     - 2 x ``DMA_DEPTH``
     - the entry is written
   * - AXI address, burst and response state
     - 3
     - an AW, AR or B handshake, or a burst steps
   * - Conflict counters and published snapshot
     - 5
     - the slot has a refused lane, or a snapshot is published
   * - Ring segment, held enables, snapshot
     - 3
     - ``ring_shift`` or ``ring_capture``, ``ring_update``, or a snapshot
       arrives
   * - Core copy of the bank enables
     - 1
     - a stable synchronized word differs from the copy, during core reset,
       and while the ring reset is seen

The synchronizers, the reset synchronizers and a few state bits of the
crossings stay ungated, about 80 flops. At most 5% of all flops may be
ungated, which the gated-flop script ``scripts/gated_flops`` counts after
synthesis and on the final netlist. A slot's gate stays closed while its packet
is stalled and while no request arrives, so an idle core costs nothing in the
request registers.

The clock tree
~~~~~~~~~~~~~~

The flow's tree builder builds the tree below ``clk_core`` and ``clk_ring``
with clusters of at most eight sinks (the cells' fanout limit) and a
repeater every 200 um. It does not pad the register trees to the SRAMs'
own clock insertion delay from their Liberty views (``-no_insertion_delay``),
so that an SRAM is clocked no later than its read registers. Three
corrections follow on the routed database, where the wires are known:

* A buffer at the ``clk_core`` port drives the 600 um wire to the tree's
  root, which the port's assumed driver (``sg13g2_buf_4``) drove with
  0.33 ns of slew.
* A leaf net whose registers stand far apart, as the control unit's
  per-bank registers behind one gate do, gets a buffer for each 200 um
  square of its far registers once its slew exceeds 0.18 ns at the slow
  corner. The typical corner allows 150 ps at a clock pin. The new buffer
  is fed from the leaf buffer's own input, so the far registers pass no
  more buffers than the near ones.
* Balance, for both clocks. A clock gate whose registers arrive after
  2.65 ns takes its clock from one level higher in the tree. Then every
  group of clock pins, the registers or SRAM behind one gate or the
  ungated registers on one net of the tree, that arrives more than 0.35 ns
  before the latest pin gets a chain of buffers ahead of it, as many as
  its gap holds at about 0.13 ns each and no more than keeps it two
  buffers under the latest pin, since the first buffer of a chain, fed by
  the tree's long wire, can take more than twice that. Each pass is routed and extracted before the next
  one times the tree, and the passes repeat while they add buffers. The
  SRAMs' gates take part as any other, so an SRAM is clocked no later than
  the latest pin.

Where the global route sends a clock net round the SRAM columns, its far
registers see the detour's slew and delay. A clock net whose wire runs more
than twice its pins' half-perimeter and 300 um beyond it is routed again
with every other wire kept: once before the first correction above, after
each pass of the corrections and of the repair that follows, and once more
in the clean stage (``flow/clock_detours.tcl``).

The insertion delay and skew targets are measured on the extracted wires by
``scripts/clock_tree_report``, from the port to every register and SRAM
clock pin, and ``scripts/clock_detours`` fails a final database on any
detoured clock net by the same measure.

Scan
----

Full scan uses the kit's scan flop (``sg13g2_sdfrbpq_1``). The flow inserts and
stitches eight chains. Chains 0 to 6 hold the ``clk_core`` flops, about 600
each, and chain 7 the ``clk_ring`` flops, about 170, so no chain changes clock
and none needs a lockup latch. A chain must not end on the first stage of a
synchronizer.

In ``scan_mode`` the reset synchronizers are bypassed, so the tester drives the
reset pins of both domains directly. ``scan_en`` forces all clock gates open,
including the bank macro gates, so every bank's ``A_CLK`` runs in each shift
cycle. ``A_MEN`` and ``A_WEN`` of a bank come from the grant logic that the
request registers feed, and those registers hold shifting scan data, so any
bank can be selected and written with arbitrary data in any shift cycle. The
contents of all sixteen banks are therefore undefined after a scan load, and
also after the capture cycle that follows it. A test that needs memory
contents writes them through the slot or AXI ports after the last scan load
and before it reads them. In functional mode ``scan_en`` is held low, so this
never happens in operation.

The project's scan shift simulation flushes a pattern through
each chain on the netlist. A load takes about 600 shift cycles, 24 us at
25 MHz.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Direction
     - Method
   * - Bank enables (16)
     - ring to core
     - Each bit of the held word synchronized by two core flops. The core
       loads its copy with the synchronized word when it differs from the
       copy and equals the sample of the cycle before.
   * - Ring reset
     - ring to core
     - The ring domain's reset clears a catcher flop in the core, which two
       core flops carry into the core as a level (``tcm_event_sync``). While
       it is low the core holds its copy at 0xFFFF.
   * - Conflict counter snapshot (64 bits)
     - core to ring
     - Held snapshot with a request and acknowledge toggle pair, each
       synchronized by two flops. The core publishes again as soon as the
       previous snapshot is acknowledged. The ring's acknowledge and its
       synchronizer have no reset.
   * - Core reset
     - core to ring
     - The ``rst_core_n`` pin clears a catcher flop in the ring, carried in
       by two ring flops. While it is low, no snapshot is taken.

The held word can change while a sample is taken, and the bits can be
caught on either side of the change. We therefore compare each synchronized
sample with the one before and take a word only when the two agree, which
needs no handshake with the ring. An update taken at a ring edge is seen by
the first stage at the first core edge after it, or at the second if that
stage resolves the old value. The copy changes three edges after that, so
the new word is in force from cycle 4 or 5 and the old one holds through
cycle 3. The ring updates at most once in each 50 ns ring cycle, so while
``clk_core`` runs the word is steady for six core cycles after each update,
and only a sample taken at the ring edge itself can be mixed.

A stopped ``clk_core`` holds its samples, so every word that the copy takes
was already held two edges before. An update made while the clock is
stopped is first sampled at the restart and taken at the fourth edge after
it, whatever was crossing when the clock stopped. A word
that went with an earlier update can still be taken in the first two cycles
after the restart. For example, with 0x573D in force, an update to 0x573D,
one core edge and then a stop, and 0x1F39 written while the clock is
stopped, the core samples 0x1F39 at the first and second edges after the
restart and takes it at the fourth. However many updates come during a
stop, the core takes the last one, since it compares words rather than
counting updates.

A ring reset can be a pulse between two core edges, or come while
``clk_core`` is stopped, so the core must not sample it as a level. The ring
domain's reset, which lasts until the second ring edge after the pin rises,
clears the catcher at once, and the catcher stays clear until the core
clocks it again. The core's copy is then 0xFFFF from the third core edge
after the pin falls, or after ``clk_core`` starts again. While the catcher
is low the copy is held at 0xFFFF rather than loaded from the samples, so an
update made after a short ring reset and while the clock is stopped is taken
through the samples like any other, from the fourth edge after the restart.
The samples after the catcher rises are 0xFFFF or a later update's word,
never a word from before the reset, because the catcher stays low until the
third core edge after the pin falls.

The snapshot handshake is not reset by the ring reset. The ring goes on
acknowledging each request while it is in reset, without taking the
snapshot, so the core goes on publishing, and the first snapshot after the
reset is at most one handshake old. A request still on its way when the
reset begins is acknowledged within three ring cycles, during the reset or
just after it, so none from before the reset is taken later, also while
``clk_core`` is stopped. The core reset clears the core's request, which could pose as a
new snapshot in the ring. The ring sees that reset from the pin, which falls
at least two core cycles before the core's registers clear, and takes no
snapshot while it lasts, while its acknowledge follows the cleared request.
No reset clears a ring flop at a ``clk_core`` time, so every flop that feeds
the snapshot's clock gate and the fresh bit changes only on ``clk_ring``.

The enable synchronizer and the sample before it have no reset, so they
hold the ring's word through a core reset. The core reset returns the copy
to 0xFFFF, and at the first edge out of reset, the fourth rising edge of
``clk_core`` after the pin rises, the copy takes the synchronized word if
it equals the sample before. If a ring update lands near that edge, the copy
takes a whole word one or two edges later, by the sixth edge.
``core_ready`` rises at the sixth edge and ``stall`` falls with it, so the
first packet is taken at the seventh edge and granted after it. The sixth
edge is within the eight that Creede-TCM interface, Resets, allows. The bank
enable timing, the snapshot's greatest age and the fresh bit are given in
Creede-TCM interface, Register ring.

Floorplan
---------

The die is a rectangle of 1.6:1 with its long edges to the west and east. It is
sized at 48% utilization from the first synthesis and fixed at RTL freeze.

::

                          north: AXI4
      +------+-----------------+-----+-----+-----------------+------+
      |                   north band, 94.5 um                       |
      +------+                 +-----+-----+                 +------+
      | b0 > |                 | < b2| b3 >|                 | < b1 |
      | R90  |                 | R270| R90 |                 | R270 |
      +------+    strip 1      +-----+-----+    strip 2      +------+
      |      gap, 50.5 um: Metal3 and Metal5 cross the columns      |
      +------+  request and    +-----+-----+  request and    +------+
      | b4 > |  DMA lane       | < b6| b7 >|  return         | < b5 |
      |      |  registers,     |     |     |  multiplexers,  |      |
      +------+  arbiter,       +-----+-----+  bank read      +------+
      | b8 > |  bank read      | <b10|b11 >|  registers       | < b9 |
      +------+  registers      +-----+-----+                 +------+
      | b12> |                 | <b14|b15 >|                 | <b13 |
      +------+                 +-----+-----+                 +------+
      |              south band: ring, reset synchronizers           |
      +------+-----------------+-----+-----+-----------------+------+
                        south: ring and scan
    west: slot, load and stall pins in the north band and the three gaps

The sixteen macros stand upright in four columns of four, so that each
column is as wide as a macro is high (118.78 um) and the pin edge of every
macro runs north and south. In R90 the pins face east and in R270 west. The
outer columns stand against the west and east core edges with their pins
facing inwards, and the two middle columns stand back to back 9.6 um apart
with their pins facing outwards. This leaves two logic strips of 371 um, each
faced by the pin edges of eight banks. The even banks are in the western
half and the odd banks in the eastern half, with banks 0, 4, 8 and 12
in the west column from the north, 2, 6, 10 and 14 and 3, 7, 11 and 15 in
the middle columns, and 1, 5, 9 and 13 in the east column, so a DMA beat (banks 2k and 2k+1) always uses one bank
in each half at the same height. Each macro has a 10 um placement keep-out.

The crossbar is wire-bound, and this arrangement follows its data flow. Every
lane reaches every bank, so the lane buses run the length of both strips,
and the read data of each bank returns to the lane return multiplexers. In
the earlier plan, two landscape columns against the edges left one spine of
394 um as the only way north and south on Metal2 and Metal4, and about 1,400
nets had to cross the busiest macro row there on about 1,640 tracks.
Global routing then overflowed and detailed routing did not converge. Here a
strip's vertical traffic serves only its own eight banks, the two strips
offer almost twice the vertical tracks, and the lane buses and return data cross
between the strips over the middle columns on Metal5, which the macros leave
to signals apart from the grid's via stacks, and on Metal3 and Metal5 in the
gaps between bank rows.

Each bank's macro clock gate is placed next to the bank's ``A_CLK`` pin,
since it drives that pin alone and the tree builder leaves a net with one
sink unbuffered.

Every signal input of a macro, and every cell input that a macro output
drives, has an antenna diode (``sg13g2_antennanp``) of its own within
40 um of the pin. The flow's antenna check judges a net by the figures on
the macro's LEF pins and does not see the metal and gates inside the
macro. Counted in the GDS with them, and with a diode or a driver counted
only from the layer that joins it to the gate, the macro's own wire takes
up to 41% of the limit of 200. Release 1.4's fifth layout had five SRAM
address nets at 230 to 254 on Metal4 by that count; its GDS is not kept,
and that count was not repeated here on it. Any net can be routed so, so every pin has its diode. The
global route stage puts them in after its repair; the clean stage and the
ECO round give a diode to any pin that repair on the routed database left
without one (``flow/macro_diodes.tcl``). A diode protects only from the
layer that joins it, so those two steps also route again any net whose
diode joins its macro pin's wire above more metal than the pin's LEF
figures allow (``flow/diode_joins.py``), and put a diode beside every pin
whose ratio by the flow's own check stands within 10% of its limit, since
that check and the GDS count areas a little differently
(``flow/antenna_mend.tcl``). ``make macro-diodes`` checks the final
databases, and ``make antenna-strict`` runs a stricter copy of the kit's
antenna deck, written at run time, on the final GDS.

A strip holds the bank multiplexers and read registers next
to the pin edges of its banks, and the request, arbiter, return and aligner logic between
them. The AXI slave takes the northern part of the strips, and the ring the
south band.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Edge
     - Pins
     - Count
   * - west
     - slot 0 in the north band, slots 1 to 3 in the three gaps between bank
       rows, with ``stall``, ``clk_core`` and ``rst_core_n`` beside slot 2.
       Neighbouring pins alternate between Metal3 and Metal5.
     - 339
   * - north
     - AXI4 write and read channels, Metal2
     - 221
   * - south
     - ring and scan, Metal2
     - 25
   * - east
     - none
     - 0

The west column stands on the west edge, so the port wires reach strip 1
through the gaps between its banks, on Metal3 and Metal5. A gap of 50.5 um
has 120 tracks on each of the two layers, against at most 87 pins in a
window.

Signals are routed on Metal2 to Metal5. Metal1 is left to cell pins and rails.
The power grid uses Metal1 rails and TopMetal1 stripes, which are also the
block's supply pins. The TopMetal1 stripes are 2.2 um wide, with a
VDD and VSS pair every 75.6 um from 13.6 um inside the core. The macros'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run east and west in
the upright banks, and the stripes cross them and connect to them through
via stacks. Each column is crossed by at least one stripe of each net, which
reaches every ``VSS!`` and ``VDDARRAY!`` strap of every bank. The 32 short
``VDD!`` straps of the bit slices lie within 38.8 um of the pin edge. The
regular ``VDD`` stripes pass over that band in the two middle columns and
the east column, but not in the west column, so the grid adds one ``VDD``
stripe over the middle of the west column's band, at x = 109.44 um, which
is also a supply pin. The clean stage draws it on the routed database
(``flow/grid_eco.py``, for each band that no regular stripe crosses), with
a stack on each of the 36 ``VDD!`` straps that it crosses in each of the
four banks and no via to the Metal1 rails, and routes again the nets whose
Metal5 wires lie at the new stacks. Drawn in the floorplan, the same stripe
changed the later routes: the repair stage's first balance pass routed a
level-5 clock net again at 2,127 um (1,425 um before), and the latest
``clk_core`` pin went from 2.626 to 3.052 ns, over the 3.0 ns target; that
run was stopped (run record Release 1.7 build). Every bank then takes
``VDD!`` at its short straps from a via stack each. At the macro's 3.7 mA (30 pJ an access at 133 MHz),
all of it through the 32 short straps at 0.12 mA each, a stack of 24 Via4
cuts at 20 ohm and 4 TopVia1 cuts at 4 ohm (1.8 ohm) drops 0.21 mV and the
strap, 19.4 um of Metal4 2.81 um wide on each side of the stack at
0.103 ohm per square, 0.02 mV: about 0.3 mV of the block's 6 mV share of
static IR drop. Without that stripe, as in the layouts up to release 1.6,
the west column's four banks take ``VDD!`` through their four full-length
straps only, which costs about 3 mV. The via stacks' Metal5 landing pads block about 60% of the Metal5
tracks that cross a column (about 1,600 of 3,968 remain over the middle
columns), which still carries the 750 to 1,050 nets that cross between the strips. The grid
touches Metal5 only in those stacks, and TopMetal2 belongs to the chip. The
specification's static IR-drop limit of 3% for each rail holds across the
whole chip, and the drops of the block and the chip add. The block takes
0.5% of it (6 mV at 1.2 V) from its TopMetal1 pins down to the cells and
macros, and leaves 2.5% to the chip's grid, pads and package (Creede-TCM
integration, Supply).

Sizes
-----

The macros take 16 x 416.64 x 118.78 um, which is 0.792 mm2. The standard cells
are estimated at 0.48 mm2 before scan. That figure is 4,340 flops at 49.0 um2
(``sg13g2_dfrbpq_1``), 0.213 mm2, plus about 22,700 other cells at an assumed
average of 11.7 um2, 0.265 mm2. At 48% utilization the core is
(0.792 + 0.48) / 0.48 = 2.65 mm2. At 1.6:1 this gives a width of
sqrt(2.65 / 1.6) = 1.287 mm and a height of 2.059 mm.

The frozen outline has a core of 1,227.36 x 1,965.60 um. Four upright
columns take 4 x 118.78 = 475.12 um of the width and the gap between the
middle columns 9.6 um, which leaves two strips of (1,227.36 - 475.12 - 9.6) /
2 = 371.32 um. Four banks take 4 x 416.64 = 1,666.56 um of the height. Of the
299.04 um left, the north band takes 94.5 um, the south band 52.92 um and the
three gaps between bank rows 50.54 um each. A strip has 773 tracks on each of
Metal2 and Metal4 (0.48 um pitch), 3,092 vertical tracks in both strips
against 1,640 in the earlier spine. The AXI slave needs about 0.19 mm2 of
cells, which at 50% density takes the north band and the northern 460 um or
so of both strips, beside the first bank row, and the ring needs far less
in the south.

Cells added after the core is sized fit in the free area of 1.86 mm2. Scan
flops add 4,340 x 14.5 um2 = 0.063 mm2, about 100 clock gates add 0.003 mm2,
and about 1,150 hold delay cells add 0.019 mm2. The standard cells then fill
about 31% of the area beside the macros, which the wire-bound crossbar needs.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit
     - Flops
     - Cells
   * - Request registers, decode and DMA lane registers
     - 450
     - 2,700
   * - Crossbar, with 512 bank read and 320 lane return flops
     - 832
     - 10,000
   * - Arbiter, done masks, DMA wait counter and conflict counters
     - 180
     - 1,600
   * - Aligners, load output registers and control pipeline
     - 300
     - 2,500
   * - AXI slave with 16-entry buffers (2,176 flops of data and strobes)
     - 2,330
     - 9,000
   * - Ring, crossings and resets
     - 250
     - 1,000
   * - Logic total
     - 4,342
     - 26,800
   * - Added by the flow: hold delay cells (about 1,150), clock and port
       buffers (about 1,300), tie cells and repair buffers
     - 
     - 3,000 to 4,000

These are estimates until the first synthesis and placement. The kit's flops
all have a reset pin, so a register without a reset needs a tie cell. Tie
cells drive up to the fanout limit of 8 pins each, to avoid adding thousands
of cells.

``DMA_DEPTH`` is the one sizing parameter, planned at 16 and accepted from 8 to
24. One entry of both buffers holds 136 flops (64 data and 8 strobe bits
written, 64 data bits read) and costs about 300 cells with its share of the
read multiplexers. Depth 8 therefore saves about 2,400 cells and 0.07 mm2,
and depth 24 adds as much, which moves the starting utilization in a fixed
outline between about 45% and 51%. The depth must be settled before the
outline is fixed at RTL freeze.

The trial placements gave 29,440 placed cells at a depth of 11, 29,725 at
12, 30,702 at 13 and 31,655 at 16, so we set ``DMA_DEPTH`` to 12, the depth
nearest 30,000 cells. One entry costs about 300 to 500 placed cells with its
buffering, a little more than the estimate above.

Timing budgets
--------------

Budgets are worked at 7.52 ns at the slow corner (1.08 V, 125 C) with 5% OCV.
Data cells and wires are timed 5% slow, so the time left for logic and wire is
a derated figure. For example, 6.03 ns of derated delay is 5.74 ns of plain
slow-corner delay. Port budgets count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Term
     - Value
     - Source
   * - Period
     - 7.52 ns
     - ECO target, 133 MHz
   * - Setup uncertainty
     - 0.234 ns
     - 3% of the base period, kept at the ECO (3% of 7.52 ns would be
       0.226 ns)
   * - Scan flop setup
     - 0.36 ns
     - ``sg13g2_sdfrbpq_1`` D and SCD ``setup_rising``, 0.15 ns clock slew
       and 0.2 ns data slew
   * - Scan flop clock-to-output
     - 0.47 ns
     - ``sg13g2_sdfrbpq_1`` CLK to Q, 0.45 ns at 20 fF, derated by 5%
   * - Port register clock
     - 0.15 ns
     - Our aim for the spread of port registers around the mean arrival,
       tighter than sign-off's limit
   * - OCV on the clock below the common point
     - 0.10 ns
     - 5% early and 5% late on about 1 ns of tree that launch and capture
       do not have in common
   * - SRAM clock-to-output
     - 5.46 ns
     - 5.20 ns at 0.15 ns clock slew and 10 fF, derated by 5%
   * - SRAM setup, control pins
     - 0.69 ns
     - ``A_MEN`` and ``A_WEN`` at 60 ps or more of clock slew and 0.35 ns or
       less of data slew
   * - Clock gate enable setup
     - 0.22 ns
     - ``sg13g2_slgcp_1`` GATE ``setup_rising``
   * - Gate clock ahead of its flops
     - 0.6 ns
     - gate delay (0.28 ns) and the leaf tree below it, estimated

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Path
     - Working
     - Left for logic and wire
   * - Slot input to request register
     - 0.55 x 7.52 - 0.234 - 0.36 - 0.15
     - 3.39 ns
   * - Request register to ``stall`` pin
     - 0.60 x 7.52 - 0.234 - 0.47 - 0.15
     - 3.66 ns
   * - Load output register to ``load_data``
     - as for ``stall``, wire only
     - 3.66 ns
   * - Request register through arbitration and crossbar to SRAM pins
     - 7.52 - 0.234 - 0.47 - 0.69 - 0.10
     - 6.03 ns
   * - SRAM read to bank read register
     - 7.52 - 0.234 - 5.46 - 0.36 - 0.10
     - 1.36 ns
   * - Register to register inside the core domain
     - 7.52 - 0.234 - 0.47 - 0.36 - 0.10
     - 6.36 ns
   * - Request register through ``stall`` to the slot gates
     - 7.52 - 0.234 - 0.47 - 0.22 - 0.6 - 0.10
     - 5.90 ns
   * - ``slot_valid`` to the slot gates
     - 0.55 x 7.52 - 0.234 - 0.22 - 0.6 - 0.15
     - 2.93 ns
   * - AXI input to register
     - 0.50 x 7.52 - 0.234 - 0.36 - 0.15
     - 3.02 ns
   * - AXI register to output
     - 0.50 x 7.52 - 0.234 - 0.47 - 0.15
     - 2.91 ns
   * - Ring input to register, register to ``ring_out``
     - 0.60 x 50 - 1.5 - 0.36 (or 0.47) - 0.15
     - 27.9 ns

The tightest paths are the ``stall`` output and the slot inputs. The stall
logic also feeds the slot gates, where it has about 2.2 ns more than at the
pin. The ``slot_valid`` side of the gates keeps about 2 ns to spare after up
to 1.2 mm of wire. The clock tree targets are the specification's 3.0 ns of
insertion delay and 0.6 ns of skew.

The SRAM figures come from the kit's Liberty view
``RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C``. We read these arcs:

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Arc
     - Whole table
     - At 0.15 ns clock slew, 0.25 ns data slew, 10 fF
   * - ``A_CLK`` to ``A_DOUT``, ``rising_edge``, cell_rise
     - 5.13 to 5.44 ns
     - 5.20 ns
   * - ``A_CLK`` to ``A_DOUT``, ``rising_edge``, cell_fall
     - 5.02 to 5.30 ns
     - 5.09 ns
   * - ``A_MEN`` ``setup_rising``, fall
     - -0.08 to 0.97 ns
     - 0.53 ns
   * - ``A_WEN`` ``setup_rising``, fall
     - -0.08 to 0.97 ns
     - 0.52 ns
   * - ``A_REN`` ``setup_rising``, fall
     - -0.41 to 0.65 ns
     - 0.22 ns
   * - ``A_ADDR`` ``setup_rising``
     - -1.27 to -0.07 ns
     - -0.64 ns
   * - ``A_DIN`` and ``A_BM`` ``setup_rising``
     - -0.96 to -0.22 ns
     - -0.61 ns
   * - ``A_ADDR`` ``hold_rising``, rise
     - 0.31 to 1.38 ns
     - 0.75 ns
   * - ``A_DIN`` and ``A_BM`` ``hold_rising``, rise
     - 0.37 to 1.08 ns
     - 0.73 ns
   * - ``A_MEN`` and ``A_WEN`` ``hold_rising``
     - -0.17 to 0.91 ns
     - 0.28 ns
   * - ``A_CLK`` ``min_pulse_width``
     - 0.40 ns
     - 

The 5.13 ns figure is the smallest entry of the table, at 8 ps of clock slew
and 0.8 fF, so we budget with the working point instead. The control pins
``A_MEN`` and ``A_WEN`` set the setup budget, and the address, data and mask
pins have negative setup but the largest hold. ``A_DOUT`` may drive at most 0.064 pF, so its register must be
close.

Hold at the macro inputs is the main hold problem. With a fast data edge under
a 0.2 ns clock slew the address hold reaches about 1.0 ns, so the shortest path
from a request register to a macro pin needs about 1.1 ns at the slow corner.
The shortest path, a request register and the bank multiplexer, gives about
0.7 ns. We expect up to one delay cell (``sg13g2_dlygate4sd3_1``, about
0.75 ns) on each of the 1,200 address, data, mask and control pins, about
1,150 in all, placed in the channels. Hold is checked at the slow and fast corners with 0.05 ns of
uncertainty.

All figures that rest on the SRAM's timing are estimates. The kit gives the
macro only as NLDM tables at three corners, with no characterization of our
own. That applies to the C1 and C2 budgets, the hold cell count and the
macros' share of power. Sign-off times the macros from the same tables.

Base revision and ECO
---------------------

The base revision is built at 7.8125 ns. Placement and the first repairs aim
0.3 ns beyond it (a setup slack margin of 0.3 ns), and the timing stage on
the routed database repairs to 0.15 ns only, so that few cells change once
the wires are fixed. The base of release 1.6's layout signs off with
+0.160 ns. The two periods
differ by 0.2925 ns and the setup uncertainty stays at 0.234 ns in both, so a
register path loses the whole 0.2925 ns at 7.52 ns, and a port path 55% or
60% of it (0.16 ns or 0.18 ns). At 7.52 ns that base's worst path reads
-0.133 ns by the ECO's own extraction, and the ECO has to recover that and
then reach its own margin.

The ECO's margin covers what the block's sign-off does not see, at the slow
corner with OCV. Two of its terms are measured on the base's final database
(release 1.1's) at 7.52 ns by ``scripts/margin_terms``, which extracts the wires under each
case and compares the 200 worst endpoints with the sign-off case.

.. list-table::
   :header-rows: 1
   :widths: 26 46 14

   * - Term
     - Allowance
     - Setup slack
   * - SRAM model
     - The kit's NLDM tables are used as they stand, with no
       characterization of our own. OCV already takes 5% of every delay, so
       we add 1% of the macro's derated clock-to-output (5.46 ns).
     - 0.055 ns
   * - Extraction against the chip's
     - The chip's extraction may read the block's wires a little higher
       than the flow's rules at sign-off's 1.12. We allow 2% more wire
       capacitance (worst endpoint loss 0.108 ns alone).
     - measured with fill
   * - The chip's metal fill
     - Fill by the flow's density rules (shapes of 2 x 5 um, 1.0 um clear
       of drawn metal on each layer), counted as grounded metal, which
       gives more capacitance than floating fill (worst endpoint loss
       0.170 ns alone).
     - measured with the extraction term
   * - Extraction and fill together
     - Both cases at once, worst loss over the 200 endpoints (lane 9's
       return data)
     - 0.265 ns
   * - Margin
     - 
     - 0.32 ns

The ECO rounds therefore aim at +0.32 ns by their own extraction
(``ECO_ROUND_TARGET``), which in release 1.0 read the same worst slack as
sign-off (+0.036 ns both). The margin also sets what the chip's fill may do
over the block (Creede-TCM integration, Metal fill). The timing script
reads the same cell Liberty as the flow and sign-off (the platform's copy,
revision 0.1.3) and the ECO's worst slack as the rounds' extraction does
(+0.220 ns in release 1.6). The kit's later cell Liberty (revision 0.1.4)
reads the ECO's 0.161 ns lower, at +0.060 ns; the margin does not cover
that, and the integration notes say so (Creede-TCM integration, Hand-off
views). On release 1.6's ECO the extraction and fill term reads 0.171 ns
at 7.52 ns (0.313 ns on release 1.4's base), against the 0.265 ns above
from release 1.1's base; the margin was not derived again from it.

The ECO runs in rounds on the frozen routed database with no RTL change. The
rules are these:

* Macros, pins, the power grid and the clock tree with its gates stay as they
  are.
* At most 4% of the cells may be resized, added or moved over all rounds,
  about 1,200 cells for a block of 30,000.
* Each round is proved equivalent to the frozen RTL and signed off again.
* The idle-power target and all other targets hold at 133 MHz.

The clock gates themselves are frozen, so an enable path at 7.52 ns can be
mended only in the logic ahead of the gate. The ECO has a sign-off
configuration of its own with the same limits.

A round routes again only the nets of the cells that it adds, resizes, moves
or reconnects. The final database is compared with the frozen start, and it
fails when any clock net or any net outside those cells' nets has other
wires (``make eco-wire-diff``). The grid's special wires and vias on every
layer, the cells on clock nets, the clock nets' wires and the macros'
placement must match the start (``make eco-frozen-check``). The
sign-off configuration's frozen table holds only the TopMetal1 straps and
their vias, because the Metal1 rails share their layer with the signal
wires that a round routes again.

Revision dma4
~~~~~~~~~~~~~

Revision dma4 lowers the DMA wait limit from 8 to 4, so a DMA beat that the
core lanes keep refusing takes first priority sooner (Creede-TCM interface,
Arbitration). Every other function is unchanged, and the base and ECO
revisions keep 8. The revision runs at the ECO's 7.52 ns and starts from the
ECO's final database.

The frozen RTL, testbench and models are not edited. The change is kept as
patches in ``eco/dma4``, one each for the RTL, the models and, where a run
depends on the limit, the testbench. ``make dma4-source`` copies ``rtl/``,
``tb/``, ``model/`` and ``doc/`` to ``build/dma4``, applies the patches in
that order and writes a ``design.json`` that names the copy, which the
revision's own sign-off configuration reads. The copy is redone whenever the
content of an input changes, and a patch that needs an offset or fuzz, or
that changes nothing, stops the build. The Murphi models and the reference
model's tests run on the copy with ``make dma4-model`` and
``make dma4-model-test``.

In the RTL the counter keeps its four bits and bit 3 stays ``dma_first``.
On a refused cycle the counter steps from 3 to 8 in place of 3 to 4, so it
runs 0, 1, 2, 3, 8, the grant is forced after four refused cycles, and bit 2
never sets. We chose this form over taking ``dma_first`` from bit 2 because
of the routed database. There, bit 2's register is an X1 flop and bit 3's an
X2, and ``dma_first`` reaches six gates over about 700 um of wire. Moved to
bit 2 in metal only, those loads cost 0.04 ns of setup slack with their
neighbours' wires free to move and 0.09 ns with every other wire held
(runs, dma4 record). In this form the change is one input of the counter's
carry gate, the three-input NAND of bits 0 to 2 that steps bit 3, moved
from bit 2 to bit 0. Bits 0 and 1 roll over to 0 in the same cycle, and
bit 2's own logic can then only clear it. Bit 2's register stays in place
and holds 0, so the gated clock of the DMA state keeps its loads and the
clock tree is unchanged. No cell is added, removed, resized or moved, and
only the wires of bits 0 and 2 are routed again, every other wire held.

These statements depend on the limit:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Statement
     - Base and ECO
     - dma4
   * - Longest wait of a beat that the core lanes hold off (Arbitration and
       DMA)
     - 8 refused cycles, granted in the ninth
     - 4 refused cycles, granted in the fifth
   * - Slowest DMA rate, with a core lane on one of the beat's banks in every
       cycle
     - one beat in 9 cycles
     - one beat in 5 cycles
   * - Most stall cycles that forced grants add to the core
     - one in 9 cycles
     - one in 5 cycles
   * - Length of each beat in the ``counter_wrap_slot0`` run (Verification)
     - at least 9 cycles
     - at least 5 cycles

The rates hold because a forced cycle grants both lanes of the beat and the
next beat requests in the following cycle. The reference model's tests check
them in revision dma4 with slot 0 loading bank 1 in every packet against a
write burst to doubleword 0.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The first
synthesis of the frozen RTL (DMA_DEPTH 12) has 22,485 cells of 364,914 um2,
without the buffers that the floorplan removes, beside 791,816 um2 of macros.
At 48% utilization and 1.6:1 this gives the outline that the locked limits
will hold:

.. list-table::
   :header-rows: 1

   * - 
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 1247.52
     - 1988.28
     - 2,480,419
   * - Core
     - 1227.36
     - 1965.60
     - 2,412,500

The core sits 10.08 um inside the die at the sides and 11.34 um at the top and
bottom, on the site and row grid. After freeze an RTL change needs a reason
from a report, a review or a failing test.

Creede-TCM is one level with no hardened partition, so the flat timing across
the design is the sign-off command's own timing, and no separate flat timing
run is needed.

Verification
------------

The reference model (``model/creede_tcm.py``) is written from this
specification and the interface chapter. It is cycle-level on the slot side and
transaction-level on the AXI side, and its self-test runs directed cases,
among them the splits at 0x003E and 0x3FFE and the two DMA cases DR-3 and DR-6
of Creede-TCM design review.

Two small Murphi models are checked before the RTL, at the smallest size at
which requests collide. The first covers the arbitration and replay rules,
with slot priority, both done masks and the DMA wait counter. It checks that
loads return what a slot-order memory gives, that each store and each DMA word
is written once, and that each packet and beat completes. The second follows
the C1 to C4 pipeline cycle by cycle, where it reads the arbitration state and
writes it later. Both run under ``make model`` outside CI. What each leaves out
is listed with the models. Each counterexample becomes a testbench case, and
what the models find is added to this section.

The self-checking top-level testbench is written from the specification, not
from the RTL, and checks each output in each cycle in which the interface
defines it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - Four conflict-free accesses and one DMA beat a cycle, measured over a
       steady window (the specification's goals are at least 4.0 slot
       accesses and 1.0 DMA beat a cycle), then an idle window that gives the
       idle power
   * - ``random``
     - Random packets with conflicts against a model in the bench, all sizes
       and offset, the splits at 0x003E and 0x3FFE, the exact load latency and
       stall count
   * - ``core_reset``
     - Core reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``enable_reset``
     - Each reset alone after one and after two enable updates, and a core
       reset after an even count of updates since start-up, where only the
       copy taken after the reset brings the held word back, with the
       enables read back and checked against traffic
   * - ``dma_split_grant``
     - One DMA lane blocked by a repeating slot load, each DMA word written
       once
   * - ``ring_counters``
     - Conflict counters read after a known number of conflicts, the fresh
       bit, a capture with the core in reset, then the counters of slots 3,
       2 and 1 taken in turn through their wrap from 65535 to 0 (about
       180,000 cycles), each read at 65535 and after one conflict that
       changes it alone
   * - ``counter_wrap_slot0``
     - Slot 0's counter through its wrap. Slot 0 loses a bank only to a
       forced DMA grant, so DMA writes to one doubleword meet slot 0 on its
       bank in every cycle and each beat stalls slot 0 once (65,536 beats of
       at least nine cycles)
   * - ``forced_dma``
     - A forced DMA grant between a slot 0 store and a slot 1 load of one word
   * - ``ring``
     - Enable updates against core and DMA traffic, in the same cycle as a
       shift or a capture, one to three updates while ``clk_core`` is
       stopped, and an update followed by zero to seven core edges and a
       stop, with one more update while stopped. The old word must hold
       through cycle 2 after the restart and the last one be in force from
       cycle 5
   * - ``ring_reset``
     - Ring resets in mid-traffic, a 3 ns pulse between core edges, long
       pulses while ``clk_core`` is stopped, and a 3 ns pulse followed by
       zero to seven core edges and a stop, with an update while stopped.
       0xFFFF must hold through cycle 2 after the restart and the update be
       in force from cycle 5
   * - ``idle_gates``
     - Idle windows of 64 cycles after power-up, after traffic that opens
       every gate group, after a core reset in mid-traffic and after a ring
       reset alone. In each window no clock gate may pulse, except the two of
       the counter snapshot, which the core publishes continuously. No bank
       macro clock may pulse from the third core edge after ``rst_core_n``
       falls to the second edge after it rises.

Further runs cover AXI bursts of all types with back-pressure.

The ports cannot show a gate that opens with no work, because its registers
reload the values they hold. The run ``idle_gates`` is therefore watched by a
second bench (``creede_tcm_gates_tb``), which wraps the testbench and probes
the output of every clock gate inside the design. The sign-off tool's benches
may not reach inside the design, so ``make idle-gates`` builds and runs it on
the RTL, in CI after ``make test``. An idle window begins eight cycles after
the ports have settled, since the pipeline is five cycles deep and
``load_valid`` clears one cycle after it. ``make idle-gates-selftest`` runs it
on three faulty copies of the RTL, each of which must fail: two carry the
changes of two mutants of the sign-off tool's default draw, ``|load_c2``
stuck at 1 in the C2 busy flag (#105 in the draw on the current RTL) and
``~rst_n`` inverted in the C3 gate enable, which hold control-pipeline
gates open, and one closes the bank clock gates a cycle late
in a core reset.

The run ``counter_wrap_slot0`` takes about 590,000 cycles, too long for the
time that the sign-off tool allows the bench, so it is not one of the
sign-off runs. ``make counter-wrap-slot0`` runs it, and
``make counter-wrap-selftest`` runs it on a copy of the RTL whose slot 0
counter stops at 65535, where it must fail.

The sign-off tool runs the testbench on the RTL and on both netlists, and draws
mutants from the first landing whose testbench passes. Line and branch
coverage is held to its bar from RTL freeze. The project's scripts cover the
rest:

* the gated-flop share (``scripts/gated_flops``) after synthesis and on
  the final netlist,
* the idle-power check on the workload run's idle window,
* the run ``idle_gates`` under its probe bench, with its self-test,
* the scan shift simulation through all eight chains,
* a short four-state simulation in Icarus, in which no control output is
  unknown after reset,
* the CI check of the placed design against the floorplan and scan targets
  (utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers).

This specification records no results. They are kept in the run records.
