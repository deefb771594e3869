--- a/rtl/reg_core.v
+++ b/rtl/reg_core.v
@@ -21,7 +21,7 @@
   input  wire [31:0] rsp_rdata
 );
 
-  localparam [31:0] IDENTIFIER = 32'h444D_5002;
+  localparam [31:0] IDENTIFIER = 32'h444D_5003;
   localparam [3:0]  LAST_PAGE = NUM_CHANNELS[3:0];
 
   wire        request_sync;
--- a/rtl/slice_regs.v
+++ b/rtl/slice_regs.v
@@ -292,13 +292,17 @@
   end
 
   // Sticky event bits
+  // CTRL.CLEAR clears them with the counters, and a pulse in the same cycle still sets its bit.
   reg [7:0] events;
+  wire      clear_events;
+
+  assign clear_events = write & select_ctrl & req_wdata[1];
 
   always @(posedge clk) begin
     if (rst_local)
       events <= 8'b0;
     else
-      events <= tx_event | (events & ~({8{write & select_events}} & req_wdata[7:0]));
+      events <= tx_event | (events & ~({8{write & select_events}} & req_wdata[7:0]) & ~{8{clear_events}});
   end
 
   // Counters
