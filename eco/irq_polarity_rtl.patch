--- a/rtl/sgr_core.v
+++ b/rtl/sgr_core.v
@@ -105,6 +105,7 @@
     wire [3:0]   result_status;
     wire [15:0]  result_sat_count;
     wire         result_release;
+    wire         irq_active;
 
     wire         bist_request;
     wire         mbist_start;
@@ -403,9 +404,12 @@
         .bist_done          (bist_done),
         .bist_fail          (bist_fail),
         .bist_ended         (bist_ended),
-        .hl_irq             (hl_irq)
+        .hl_irq             (irq_active)
     );
 
+    // Drive the interrupt pin active low
+    assign hl_irq = ~irq_active;
+
     // Sequence the work
     sgr_sequencer u_sequencer (
         .clk            (clk),
