--- a/tests/xcheck/x_check_tb.sv
+++ b/tests/xcheck/x_check_tb.sv
@@ -159,7 +159,7 @@
     // Idle, then read the identifier, the channel count and channel 0's control
     repeat (IDLE_REG_CYCLES) @(posedge clk_reg);
     $display("x_check_tb: idle until clk_core edge %0d, reading registers", core_edges);
-    read_register(16'h0000, 32'h444D_5002);
+    read_register(16'h0000, 32'h444D_5003);
     read_register(16'h0001, NUM_CHANNELS);
     read_register(16'h1000, 32'h0000_0001);
     repeat (TAIL_REG_CYCLES) @(posedge clk_reg);
