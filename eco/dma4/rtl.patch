--- a/rtl/tcm_arbiter.sv
+++ b/rtl/tcm_arbiter.sv
@@ -37,7 +37,10 @@
   logic              core_stall;
   logic              dma_stall;
 
-  // At 8 the counter stops, so bit 3 alone marks the forced grant
+  // Bit 3 alone marks the forced grant. The counter steps from 3 to 8, so
+  // the grant is forced after four refused cycles and bit 2 never sets; in
+  // the routed database this is one input of the counter's carry gate
+  // moved from bit 2 to bit 0.
   assign dma_first = dma_wait[3];
 
   assign lane_active = lane_pending & ~{dma_done, core_done};
@@ -199,7 +202,7 @@
     end else begin
       dma_done <= dma_done | lane_granted[9:8];
       if ((lane_refused[8] | lane_refused[9]) & ~dma_first) begin
-        dma_wait <= dma_wait + 4'd1;
+        dma_wait <= (dma_wait[1:0] == 2'b11) ? 4'd8 : dma_wait + 4'd1;
       end
     end
   end
