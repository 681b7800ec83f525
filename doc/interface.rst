Creede-TCM interface
====================

Creede-TCM is the data memory of the DSP. It holds 16 KB in sixteen banks of
256 words of 32 bits. The core issues one packet of up to four load/store
slots a cycle, the SoC DMA reaches the same memory through a 64-bit AXI4
slave, and a register ring on its own clock holds the bank enables and the
conflict counters. This chapter gives what can be seen at the ports, with the
cycle at which it is seen, so that a testbench can be written from it.

Cycles are counted on ``clk_core`` unless a ring cycle is named. Every output
is driven from a register, except ``stall``, which is decided in the cycle in
which it is seen.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``
     - in
     - core clock, 7.8125 ns at the base revision and 7.52 ns after the ECO.
       It may be stopped low between any two cycles, also with traffic in
       flight. The core side then holds its state and goes on at the next
       rising edge, and the ring runs on
   * - ``rst_core_n``
     - in
     - core reset, active low, may change at any time. Both edges are
       synchronized to ``clk_core`` (see Resets)
   * - ``slot_valid[3:0]``
     - in
     - slot s holds an access in this packet
   * - ``slot_write[3:0]``
     - in
     - 1 for a store, 0 for a load
   * - ``slot_size[7:0]``
     - in
     - two bits a slot: 0 byte, 1 half word, 2 word; 3 is taken as a word
   * - ``slot_signed[3:0]``
     - in
     - sign-extend a byte or half-word load (ignored for words and stores)
   * - ``slot_addr[55:0]``
     - in
     - 14-bit byte address a slot
   * - ``slot_wdata[127:0]``
     - in
     - store data a slot, right-aligned
   * - ``load_valid[3:0]``
     - out
     - load data of slot s is on ``load_data`` in this cycle
   * - ``load_data[127:0]``
     - out
     - load data a slot, right-aligned and extended to 32 bits
   * - ``stall``
     - out
     - the held packet is not finished; the slot inputs are not taken
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - AXI4 write channels: ``awid[3:0]``, ``awaddr[13:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``wdata[63:0]``, ``wstrb[7:0]``,
       ``bid[3:0]``, ``bresp[1:0]`` with their valid and ready
   * - ``axi_ar*``, ``axi_r*``
     - 
     - AXI4 read channels: ``arid[3:0]``, ``araddr[13:0]``, ``arlen[7:0]``,
       ``arsize[2:0]``, ``arburst[1:0]``, ``rid[3:0]``, ``rdata[63:0]``,
       ``rresp[1:0]``, ``rlast`` with their valid and ready
   * - ``clk_ring``
     - in
     - ring clock, 50 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - ring reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``ring_in``, ``ring_out``
     - in, out
     - serial data of the daisy-chained ring
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - ring commands, sampled on ``clk_ring``
   * - ``scan_en``, ``scan_mode``
     - in
     - scan shift enable and scan mode; both 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_ring``

Slot s uses bits ``[14s+13:14s]`` of ``slot_addr``, ``[2s+1:2s]`` of
``slot_size`` and ``[32s+31:32s]`` of ``slot_wdata`` and ``load_data``. The
AXI ``wlast`` signal and the optional AXI signals (lock, cache, prot, QoS,
region, user) are not ports, because beats are counted from the burst length.

Address map
-----------

A byte address is 14 bits and bytes are little-endian. The word address is
``addr[13:2]``, the bank is ``addr[5:2]`` and the row is ``addr[13:6]``, so
consecutive words lie in consecutive banks. The byte at address ``a`` is bits
``[8*(a%4)+7 : 8*(a%4)]`` of word ``a/4``, and a half word or word at ``a``
takes the bytes ``a``, ``a+1`` and so on, modulo 16 KB.

An access whose bytes cross a word boundary is split. Lane 0 of the slot
serves word ``w`` and lane 1 serves word ``w+1``, which is the next bank and,
after bank 15, the next row. Word 4095 is followed by word 0. Two examples:

.. list-table::
   :header-rows: 1

   * - Access
     - Lane 0
     - Lane 1
   * - word at 0x003E
     - bytes 0x3E, 0x3F: bank 15, row 0, byte lanes 2 and 3
     - bytes 0x40, 0x41: bank 0, row 1, byte lanes 0 and 1
   * - half word at 0x3FFF
     - byte 0x3FFF: bank 15, row 255, byte lane 3
     - byte 0x0000: bank 0, row 0, byte lane 0

Bytes never split. A half word splits only at offset 3 and a word at offsets
1, 2 and 3.

Packets and stall
-----------------

A packet is the set of slots whose ``slot_valid`` is high in one cycle. The
block takes the slot inputs at the rising edge that ends a cycle in which
``stall`` is low. While ``stall`` is high the inputs are not taken, and the
core must hold the same packet on them until a cycle with ``stall`` low.

A packet taken at the end of cycle ``t`` is arbitrated from cycle ``t+1``.
Every lane that it uses requests its bank, and each bank grants one lane a
cycle. Granted lanes are marked done and never repeated, so a store is written
exactly once. ``stall`` is high in every cycle in which some lane of the held
packet requests a bank and is not granted. If the packet needs ``k`` such
cycles, its last lanes are granted in cycle ``t+1+k`` and the next packet is
taken at the end of that cycle. ``load_valid`` of each load slot is high in
cycle ``t+5+k`` only, with its data, so all load data of a packet leaves
together. Without conflicts ``k`` is 0 and one packet is taken every cycle.

``stall`` holds back only the slot inputs. Packets taken before the stalled
one go on down the pipeline, so their load data leaves on time, in a cycle
in which ``stall`` may be high. The core must capture ``load_data`` in every
cycle with ``load_valid`` high, stalled or not. For example, with packets
P0 to P3 taken in cycles 0 to 3 and P3 holding four loads of one bank,
``stall`` is high in cycles 4 to 6, P0's loads leave in cycle 5, P1's in 6,
P2's in 7 and P3's in 11.

A store writes its bytes at the end of its grant cycle. ``load_valid`` is
never high for a store slot or an empty slot. ``load_data`` of a slot changes
only in a cycle with its ``load_valid`` high and keeps its value otherwise
(zero after core reset).

Loads are zero-extended, or sign-extended when ``slot_signed`` is set, from
bit 7 of a byte and bit 15 of a half word. Store data is taken from the low
bits of ``slot_wdata``.

Arbitration
-----------

The ten lanes are ordered by priority: lane 2s and 2s+1 belong to slot s, and
lanes 8 and 9 to the DMA. Lane 0 has the highest priority and lane 9 the
lowest. The DMA lanes carry the low and high words of one 64-bit beat, in
banks ``2k`` and ``2k+1`` of one row. A DMA lane that is refused never stalls
the core.

The DMA wait counter counts the cycles in which a lane of the current DMA beat
requests a bank and is refused. It stops once it has counted its limit of
refused cycles, and clears when both lanes of the beat are done. While it
has reached the limit, the DMA lanes have the highest priority, and any core
lane that they refuse stalls the packet. The limit is the one function that
differs between revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Revision
     - Limit
     - A beat refused in every cycle is granted in
   * - Base (7.8125 ns) and ECO (7.52 ns)
     - 8
     - the ninth cycle, after eight refused cycles
   * - dma4 (7.52 ns)
     - 4
     - the fifth cycle, after four refused cycles

Each slot has a 16-bit conflict counter. It counts the cycles in which a lane
of that slot requests a bank and is refused, wraps at 65536 and clears on core
reset. The counters are read through the ring.

Ordering
--------

Requests that meet on one word or one bank are settled as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two slots of one packet on one word
     - Served in slot order, one slot a cycle, so like any two lanes on one
       bank they cost a stall cycle (four loads of one word cost three). A
       later slot's load sees an earlier slot's store, and when both store,
       the later slot's bytes are left. An earlier slot's load does not see a
       later slot's store.
   * - Two slots of one packet on one bank, other words
     - The lower slot goes first, the packet stalls one cycle for each extra
       access to that bank, and the load data of all slots leaves together.
   * - A packet and a later packet
     - Every lane of a packet is done before the next packet is arbitrated,
       so a load sees the stores of all earlier packets.
   * - Core lane and DMA lane on one word in one cycle
     - Served in arbitration order: the core lane first, unless the DMA wait
       counter has reached its limit (Arbitration), in which case the DMA
       lane first.
   * - Forced DMA grant inside a stalled packet
     - The DMA beat can be written or read between two slots of that packet.
       With a slot 0 store and a slot 1 load of one word stalled behind each
       other, a DMA write to that word granted by the wait counter between
       them is seen by the slot 1 load. Without the forced grant the slot 1
       load sees slot 0's store. Both outcomes are correct.
   * - Access to a disabled bank
     - The lane is arbitrated and granted as usual, but the bank is not
       clocked: a store is dropped and a load reads zero in that lane's bytes.
       A DMA beat likewise. The enable in force in the grant cycle decides.
   * - AXI write response against a later read
     - ``bvalid`` rises only after the last beat of the burst is written to
       its banks, so a read whose AR handshake follows the B handshake sees the
       whole burst. A read accepted earlier, even before the write's AW, may
       see old or new data, word by word: that order is free.
   * - AXI reads and writes in flight together
     - Read beats and write beats take the DMA lanes in turn when both are
       ready. Writes complete in AW order and reads return in AR order.

AXI4 slave
----------

Every address is in range, so ``bresp`` and ``rresp`` are always OKAY (0).
Bursts of 1 to 256 beats are accepted with any size up to 8 bytes. INCR
bursts step from the start address aligned to the size, FIXED bursts repeat
the start address, and WRAP bursts of 2, 4, 8 or 16 beats wrap at the burst's
size times its length. A WRAP of another length and the reserved burst type
are handled as INCR. A size above 3 is handled as 3. Addresses step modulo
16 KB, so a burst past 0x3FFF continues at 0x0000.

A beat reads or writes the 64-bit doubleword at ``addr[13:3]``, which is the
low word in bank ``2k`` and the high word in bank ``2k+1`` of one row. Write
beats use ``wstrb`` as given, so narrow and unaligned writes change only the
strobed bytes. Read beats return the whole doubleword, and the master picks
its bytes.

W beats enter the write buffer of ``DMA_DEPTH`` entries (planned 16) while it
has room, before or after their AW. ``wready`` is low while it is full, so a
burst longer than the buffer simply flows through it. Besides the
``DMA_DEPTH`` entries, one write beat waits at the DMA lanes and one read
beat in the R output register. Besides the burst in
progress, two more AW and two more AR requests are held, so that back-to-back
bursts of two or more beats sustain one beat a cycle. A
read beat is sent to the banks only when the read buffer of ``DMA_DEPTH``
entries has room for it, so ``rready`` held low stops the reads without loss.
B responses return in AW order. At most four write bursts are open between
their AW and B handshakes, so ``bready`` held low stops new AW requests once
four are open. Outside core reset, ``awready`` is low only while two AW
requests are held or four writes are open, and ``arready`` only while two AR
requests are held.

Register ring
-------------

The ring segment is an 81-bit shift register on ``clk_ring``. Each bit below
is read by a capture and shifted out from bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[15:0]``
     - bank enables, one a bank; reset value 0xFFFF
   * - ``[31:16]``
     - slot 0 conflict counter snapshot
   * - ``[47:32]``
     - slot 1 conflict counter snapshot
   * - ``[63:48]``
     - slot 2 conflict counter snapshot
   * - ``[79:64]``
     - slot 3 conflict counter snapshot
   * - ``[80]``
     - fresh: a new snapshot arrived since the last capture

In a ring cycle with ``ring_capture`` high, the segment loads the held bank
enables, the latest snapshot and the fresh bit, and the fresh bit is then
cleared. Otherwise, with ``ring_shift`` high, the segment shifts one place
toward bit 0 and ``ring_in`` enters bit 80. ``ring_out`` is bit 0 of the
segment, a register. With ``ring_update`` high, bits ``[15:0]`` as they stood
at the start of the cycle become the held bank enables. An update may come in
the same cycle as a shift or a capture, and a capture in that cycle reads the
held enables from before the update.

The held enables reach the core through a synchronizer on each bit.
Counting core cycles from the first core edge after the ring edge that took
``ring_update``, the old enable holds through the second cycle and the new
one is in force from the fifth. Cycle 1 begins at that edge. For updates
made while ``clk_core`` is stopped, that edge is the first one after the
restart, and the last update is in force from the fifth cycle however many
came. This also holds when an earlier update or a ring reset was still
crossing when the clock stopped. A bank whose enable is 0 is not clocked (see Ordering).

The core publishes the four counters continuously through a request and
acknowledge handshake, and the ring keeps the latest snapshot. A snapshot is
at most 7 ring cycles and 4 core cycles old when it is captured, about 380 ns
at 20 MHz and 128 MHz, so a capture taken that long after the last conflict
reads the exact counts. The age runs from the core edge at which a count
changes to the ``clk_ring`` edge of the capture, and while ``clk_core`` is
stopped, from its last edge. If a snapshot arrives in the
capture cycle itself, the capture reads the previous one and the fresh bit
stays set for the next capture. A snapshot already on its way when
``clk_core`` stops can still arrive in the next four ring cycles. After that,
and while the core is in reset, no snapshot arrives and the fresh bit reads 0
after one capture. After a ring reset the counter fields and the fresh bit
read 0 until the first snapshot arrives, at most 7 ring cycles and 4 core
cycles after the ring leaves reset.

Resets
------

The two domains are reset separately, and each pin may change at any time.
The ring reset takes effect at once and ends at the second ``clk_ring`` edge
after its pin rises.

The core reset goes through ``clk_core`` both ways, because an SRAM must never
see its inputs or its clock-gate enable change between clock edges. At the
second rising edge of ``clk_core`` after ``rst_core_n`` falls, every bank
clock gate closes. At the third, the core registers clear. Until then the
core runs normally, so a packet or beat that is taken before the third edge
is still served, except that a bank access granted in the cycle after the
second edge is dropped (stores are lost, loads never leave). A core reset
therefore needs ``clk_core`` running and a pulse of at least three core
cycles. Release follows the same order: the bank clock gates may open from
the second edge after the pin rises, and the registers leave reset at the
third. At most the words addressed by stores in flight are affected by a
core reset. Every other word keeps its value.

In scan mode the pins reach the registers directly.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``rst_core_n`` alone
     - ``rst_ring_n`` alone
   * - During the reset (from the third core edge after the pin falls)
     - ``stall`` is high, ``axi_awready``, ``axi_wready`` and
       ``axi_arready`` are low, and ``load_valid``, ``axi_bvalid`` and
       ``axi_rvalid`` are low. Held packets, buffered DMA beats and bursts in
       progress are dropped, and the counters clear. The ring runs on. A
       snapshot already on its way when the pin falls can still arrive in
       the next four ring cycles. After that a capture reads the held
       enables and the last snapshot, and fresh reads 0 from the second
       capture on.
     - ``ring_out`` is 0 and the segment, snapshot and fresh bit clear. The
       held enables return to 0xFFFF, and the core's copy is 0xFFFF from the
       third core edge after the pin falls, however short the pulse. With
       ``clk_core`` stopped, it is 0xFFFF from the third edge after the
       restart. Core and DMA traffic go on without a stall.
   * - After it ends
     - The core copies the ring's held enables once, whatever updates came
       before, and ``stall`` falls by the eighth rising edge of ``clk_core``
       after the pin rises. A packet held on the inputs from the first cycle is taken in
       the first cycle with ``stall`` low and served normally. AXI ready
       outputs rise in the same cycle as ``stall`` falls.
     - The ring takes commands sampled from the third ``clk_ring`` edge after
       the pin rises. The core keeps 0xFFFF until the next ``ring_update``.

No port accepts a transfer while the logic behind it is in reset. The AXI
master is expected to be reset with the core, as AXI4 requires of both ends.

Scan
----

With ``scan_mode`` high the reset synchronizers pass the reset pins straight
through. With ``scan_en`` high every clock gate is open and the chains shift,
one bit a cycle, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold
the ``clk_core`` registers and chain 7 the ``clk_ring`` registers. In the RTL
the scan outputs are tied low, and the chains are stitched during placement.
