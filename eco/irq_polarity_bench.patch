--- a/tb/sgr_chip_tb.sv
+++ b/tb/sgr_chip_tb.sv
@@ -17,6 +17,7 @@
     wire        hl_tx_clk;
     wire        hl_tx_valid;
     wire  [3:0] hl_tx_data;
+    wire        hl_irq_n;
     wire        hl_irq;
     logic       test_mode = 1'b0;
     logic       scan_en = 1'b0;
@@ -37,13 +38,16 @@
         .hl_tx_clk   (hl_tx_clk),
         .hl_tx_valid (hl_tx_valid),
         .hl_tx_data  (hl_tx_data),
-        .hl_irq      (hl_irq),
+        .hl_irq      (hl_irq_n),
         .test_mode   (test_mode),
         .scan_en     (scan_en),
         .scan_in     (scan_in),
         .scan_out    (scan_out)
     );
 
+    // Read the active-low interrupt pin as its active-high level
+    assign hl_irq = ~hl_irq_n;
+
     // Commands, registers and bits
     localparam logic [3:0] CMD_WRITE_REG     = 4'h1;
     localparam logic [3:0] CMD_READ_REG      = 4'h2;
