--- a/tb/creede_tcm_tb.sv
+++ b/tb/creede_tcm_tb.sv
@@ -5,6 +5,14 @@
 
   // Must match the design's default buffer depth
   localparam int DMA_DEPTH = 12;
+
+  // Revision dma4: the DMA wait counter stops at 4, so a beat refused in four
+  // cycles is granted in the fifth. A W beat is first arbitrated two cycles
+  // after its handshake (write buffer, then the DMA lane register in C0).
+  localparam int DMA_WAIT_LIMIT = 4;
+  localparam int W_TO_ARBITRATION = 2;
+  localparam int DMA_FORCED_CYCLES = W_TO_ARBITRATION + DMA_WAIT_LIMIT;
+
   localparam int MEM_BYTES = 16384;
   localparam int MAX_ERRORS = 25;
   localparam real RING_HALF = 25.0;
@@ -1127,7 +1135,7 @@
         held_k++;
         if (held_exact && held_k > held_kcore)
           fail($sformatf("stall cycle %0d of a packet with %0d conflict cycles", held_k, held_kcore));
-        else if (held_k > held_kcore + 1 + held_k/9)
+        else if (held_k > held_kcore + 1 + held_k/(DMA_WAIT_LIMIT + 1))
           fail($sformatf("stall cycle %0d of a packet with %0d conflict cycles and DMA traffic",
                          held_k, held_kcore));
 
@@ -2393,11 +2401,11 @@
                        g, pkt_data[ids[i]][31:0], want, forced));
     end
 
-    // The free lane was granted in cycle forced-8, so a later store must survive
+    // The free lane was granted in the beat's first arbitration cycle, so a later store must survive
     want = d_other;
     if (store_id > 0) begin
       store_grant = pkt_taken[store_id] + 1 + pkt_k[store_id];
-      if (store_grant >= forced - 7)
+      if (store_grant > forced - DMA_WAIT_LIMIT)
         want = y_other;
     end
     check_id = push(with_slot(with_slot(idle_packet(), 0, 0, 2, 0, w_other*4, 0),
@@ -2421,6 +2429,9 @@
     start_up();
     for (int high = 1; high >= 0; high--) begin
       split_attempt(row++, high, -1, -1, cal);
+      if (cal != DMA_FORCED_CYCLES)
+        fail($sformatf("forced grant %0d cycles after W with the %s lane starved, expected %0d",
+                       cal, high ? "high" : "low", DMA_FORCED_CYCLES));
       if (high)
         first_cal = cal;
       else if (cal != first_cal)
@@ -2430,8 +2441,8 @@
         $display("FIGURE dma_forced_grant_cycles_high %0d", cal);
       else
         $display("FIGURE dma_forced_grant_cycles_low %0d", cal);
-      // Index of the store packet relative to the forced grant, from 11 cycles before to one after
-      for (int d = -11; d <= 1; d++) begin
+      // Store packet from three cycles before the beat's first arbitration to one after the forced grant
+      for (int d = -(DMA_WAIT_LIMIT + 3); d <= 1; d++) begin
         split_attempt(row++, high, cal + 5 + d, cal, offset);
       end
     end
@@ -2615,6 +2626,8 @@
     forced_attempt(row++, -1, -1, cal2);
     if (cal != cal2)
       fail($sformatf("forced grant timing not repeatable: %0d and %0d", cal, cal2));
+    if (cal != DMA_FORCED_CYCLES)
+      fail($sformatf("forced grant %0d cycles after its W beat, expected %0d", cal, DMA_FORCED_CYCLES));
     // Place the pair so that its first cycle falls from three before to two after the forced grant
     for (int d = -3; d <= 2; d++)
       forced_attempt(row++, cal + 5 + d, cal, offset);
@@ -2864,8 +2877,8 @@
   endtask
 
   // Write beats at one doubleword of banks 6 and 7 while slot 0 asks for bank
-  // 6 in every cycle. Each beat is refused for eight cycles, wins by force in
-  // the ninth and stalls slot 0 once, which is the only way slot 0 can lose.
+  // 6 in every cycle. Each beat is refused for DMA_WAIT_LIMIT cycles, wins by
+  // force in the next and stalls slot 0 once, which is the only way slot 0 can lose.
   task automatic forced_grants(int beats);
     int issued = 0;
     int serial = 0;
@@ -2896,7 +2909,7 @@
     for (int c = first; c < cycle; c++)
       if (stall_log.exists(c)) begin
         if (stall_log[c]) begin
-          if (last_stall >= 0 && c - last_stall < 9)
+          if (last_stall >= 0 && c - last_stall < DMA_WAIT_LIMIT + 1)
             early++;
           last_stall = c;
           stalls++;
@@ -2906,7 +2919,8 @@
     if (stalls != beats)
       fail($sformatf("%0d stall cycles from %0d DMA beats held off by slot 0", stalls, beats));
     if (early != 0)
-      fail($sformatf("%0d forced grants less than nine cycles after the one before", early));
+      fail($sformatf("%0d forced grants less than %0d cycles after the one before", early,
+                     DMA_WAIT_LIMIT + 1));
     cnt_model[0] += 16'(stalls);
     cnt_exact = 1'b1;
   endtask
@@ -2970,7 +2984,7 @@
     counter_wrap();
   endtask
 
-  // Slot 0 through its wrap in about 590,000 cycles, too long for the sign-off runs
+  // Slot 0 through its wrap in about 330,000 cycles, too long for the sign-off runs
   task automatic test_counter_wrap_slot0();
     logic [80:0] got;
     int start;
