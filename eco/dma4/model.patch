--- a/model/README.rst
+++ b/model/README.rst
@@ -40,8 +40,8 @@
        and every DMA word written once), loads and DMA reads equal to the
        slot-order reference, packets done within 3 cycles, forced beats
        granted
-     - 1,109,984
-     - 6 s
+     - 581,216
+     - 3 s
    * - ``pipeline.m``
      - C1 to C4 registers cycle by cycle: every load and DMA read delivered
        at C4 equals the word as its grant found it (zero for a disabled
@@ -55,7 +55,7 @@
 model covers the split itself. Sizes, alignment, extension, conflict counters,
 the AXI buffers and the ring are left to the Python model and the testbench.
 
-``arbiter.m`` has two rows (four words) and the full wait limit of 8. Loads
+``arbiter.m`` has two rows (four words) and the full wait limit of 4. Loads
 return when the packet finishes, and the bank enables stay on.
 
 ``pipeline.m`` is cut down further to stay under five minutes: one row (two
@@ -79,14 +79,14 @@
    of bank 1 is granted in cycle 1 and again in cycle 2. At full size this is the DR-3 run: slot 0 loads word 1 in every
    packet, a DMA write of doubleword 0 is queued, and a slot 1 store to word
    0 follows in the third packet. Lane 8 is granted in cycle 1 and lane 9 in
-   cycle 9 only, ``stall`` is high in cycle 9 alone, word 0 keeps the core
+   cycle 5 only, ``stall`` is high in cycle 5 alone, word 0 keeps the core
    store and each word is written exactly once.
 2. The DR-6 outcome is reachable in the arbiter model (cover "forced DMA
-   write between two slots on one word"). At full size: seven packets with
+   write between two slots on one word"). At full size: three packets with
    a slot 0 load of word 0 while a DMA write of doubleword 0 waits, then a
    packet with a slot 0 store and a slot 1 load of word 0. ``stall`` is high
-   in cycles 8 and 9, and the load returns the DMA data in cycle 14. With six
-   lead packets the load returns the slot 0 store in cycle 12 instead.
+   in cycles 4 and 5, and the load returns the DMA data in cycle 10. With two
+   lead packets the load returns the slot 0 store in cycle 8 instead.
 3. The lane return multiplexer select and the capture enable must be carried
    down the control pipeline from the grant, because the request registers
    hold the next packet by C3. Test: slot 1 loads word 0 in one packet and
@@ -98,7 +98,7 @@
    grant cycle of a load and check that the load returns zero exactly when
    the enable was off in its grant cycle.
 5. While a beat waits, the wait counter equals its age, since a waiting lane
-   always requests. A beat therefore leaves the DMA lane registers at most 9
+   always requests. A beat therefore leaves the DMA lane registers at most 5
    cycles after it entered, and a packet of two lanes on one bank finishes in
    at most 3 cycles. Both bounds suit RTL assertions.
 6. Two slots on one word cost a stall cycle like any other pair on one bank,
--- a/model/arbiter.m
+++ b/model/arbiter.m
@@ -6,7 +6,7 @@
   ROWS: 2;
   WORDS: 4;
   VALUES: 2;
-  WAIT_LIMIT: 8;
+  WAIT_LIMIT: 4;
   PACKET_BOUND: 3;
 
 type
--- a/model/creede_tcm.py
+++ b/model/creede_tcm.py
@@ -7,7 +7,7 @@
 WORDS = 4096
 BANKS = 16
 SLOTS = 4
-DMA_WAIT_LIMIT = 8
+DMA_WAIT_LIMIT = 4
 LOAD_LATENCY = 5
 DMA_LANES = (8, 9)
 
--- a/model/test_creede_tcm.py
+++ b/model/test_creede_tcm.py
@@ -212,15 +212,26 @@
         trace = model.run(packets)
 
         self.assertTrue(burst.done)
-        self.assertEqual(stall_cycles(trace), [9])
+        self.assertEqual(stall_cycles(trace), [5])
         dma_grants = [(cycle, lane) for cycle, lane, _, _ in model.grant_log if lane >= 8]
-        self.assertEqual(dma_grants, [(1, 8), (9, 9)])
+        self.assertEqual(dma_grants, [(1, 8), (5, 9)])
         self.assertEqual(model.memory[0], 0x33333333)
         self.assertEqual(model.memory[1], 0x22222222)
         self.assertEqual(model.write_count[0], 2)
         self.assertEqual(model.write_count[1], 1)
         loads = [outputs.load_data[0] for outputs in trace if outputs.load_valid[0]]
-        self.assertEqual(loads, [0] * 8 + [0x22222222] * 4)
+        self.assertEqual(loads, [0] * 4 + [0x22222222] * 8)
+
+    def test_dma_rate_against_a_busy_bank(self):
+        # A forced grant takes both lanes, so a beat and a stall every 5 cycles
+        model = CreedeTcm()
+        burst = model.axi_write(0, 11, 3, BURST_FIXED, [(0x2222222211111111, 0xFF)] * 12)
+        trace = model.run([packet(load(4)) for _ in range(80)])
+
+        self.assertTrue(burst.done)
+        lane_9 = [cycle for cycle, lane, _, _ in model.grant_log if lane == 9]
+        self.assertEqual(lane_9, list(range(5, 61, 5)))
+        self.assertEqual(stall_cycles(trace), list(range(5, 61, 5)))
 
     def dr6(self, lead_packets):
         model = CreedeTcm()
@@ -231,20 +242,20 @@
         return model, trace
 
     def test_dr6_forced_grant_between_slots(self):
-        # Seven lead packets leave the wait counter at 7, and the stalled
+        # Three lead packets leave the wait counter at 3, and the stalled
         # packet's first cycle refuses lane 8 once more.
-        model, trace = self.dr6(7)
-        self.assertEqual(stall_cycles(trace), [8, 9])
-        self.assertEqual(valid_cycles(trace, 1), [14])
-        self.assertEqual(trace[14].load_data[1], 0xDDDDDDDD)
+        model, trace = self.dr6(3)
+        self.assertEqual(stall_cycles(trace), [4, 5])
+        self.assertEqual(valid_cycles(trace, 1), [10])
+        self.assertEqual(trace[10].load_data[1], 0xDDDDDDDD)
         self.assertEqual(model.memory[0], 0xDDDDDDDD)
         self.assertEqual(model.write_count[0], 2)
 
     def test_dr6_without_forced_grant(self):
-        model, trace = self.dr6(6)
-        self.assertEqual(stall_cycles(trace), [7])
-        self.assertEqual(valid_cycles(trace, 1), [12])
-        self.assertEqual(trace[12].load_data[1], 0x55555555)
+        model, trace = self.dr6(2)
+        self.assertEqual(stall_cycles(trace), [3])
+        self.assertEqual(valid_cycles(trace, 1), [8])
+        self.assertEqual(trace[8].load_data[1], 0x55555555)
         self.assertEqual(model.memory[0], 0xDDDDDDDD)
 
     def test_conflict_counters(self):
