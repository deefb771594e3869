--- a/rtl/reg_core.v
+++ b/rtl/reg_core.v
@@ -21,7 +21,7 @@
   input  wire [31:0] rsp_rdata
 );
 
-  localparam [31:0] IDENTIFIER = 32'h444D_5001;
+  localparam [31:0] IDENTIFIER = 32'h444D_5002;
   localparam [3:0]  LAST_PAGE = NUM_CHANNELS[3:0];
 
   wire        request_sync;
--- a/rtl/slice_regs.v
+++ b/rtl/slice_regs.v
@@ -98,6 +98,7 @@
   wire        select_cm;
   wire        select_occ;
   wire        select_status;
+  wire        select_events;
   wire        select_counter;
   wire [3:0]  counter_index;
   wire        counter_high;
@@ -114,6 +115,7 @@
   assign select_cm = (offset == 12'h004);
   assign select_occ = (offset == 12'h005);
   assign select_status = (offset == 12'h006);
+  assign select_events = (offset == 12'h007);
   assign counter_index = offset[4:1];
   assign counter_high = offset[0];
   assign select_counter = (offset[11:5] == 7'd1) && (counter_index < COUNTERS);
@@ -289,6 +291,16 @@
     end
   end
 
+  // Sticky event bits
+  reg [7:0] events;
+
+  always @(posedge clk) begin
+    if (rst_local)
+      events <= 8'b0;
+    else
+      events <= tx_event | (events & ~({8{write & select_events}} & req_wdata[7:0]));
+  end
+
   // Counters
   wire [2*COUNTERS-1:0]  increments;
   wire [48*COUNTERS-1:0] counter_values;
@@ -368,6 +380,8 @@
       read_value = {23'b0, occ_limit};
     if (select_status)
       read_value = {29'b0, active, in_frame, locked};
+    if (select_events)
+      read_value = {24'b0, events};
     if (select_counter && !counter_high)
       read_value = counter_selected[31:0];
     if (select_counter && counter_high)
