--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic        crossing_idle
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5452_4605;
+  localparam logic [31:0] BLOCK_ID = 32'h5452_4606;
   localparam logic [1:0]  NONSEQ   = 2'b10;
   localparam logic [1:0]  SEQ      = 2'b11;
 
--- a/rtl/stub_store.sv
+++ b/rtl/stub_store.sv
@@ -2,7 +2,7 @@
 // Each lane checks its markers against the expected tag and feeds its three layer
 // buffers. A free slot is claimed for the oldest event with stubs in flight or
 // the one after it, and handed to the next event of its parity when released;
-// while one lane alone is synchronized, only its oldest event's slot is claimed.
+// while one lane alone is synchronized, only the slot of its first event is claimed.
 // An event is closed for dispatch once both lanes have written all of its stubs.
 // Each lane keeps a skip bit for each of the last 128 events it closed, so an
 // event that a skip closed stays incomplete whatever the lane does later.
@@ -357,17 +357,19 @@
 
   // The two slots serve the oldest event in flight and the one after it, so
   // the odd slot's owner has the oldest event's upper bits in either case.
-  // While one lane alone is synchronized, the other may still write the event
-  // before that lane's oldest, whose slot is the one after it: only the oldest
-  // event's slot is claimed then. target_valid is the even slot's claim.
+  // While one lane alone is synchronized, the other may still write events
+  // before that lane's first, so only the first event's slot is claimed: the
+  // lane's oldest event in the first cycle that it is valid here, which is the
+  // event after its first marker. That claim stays, and the other slot waits
+  // for both lanes. target_valid is the even slot's claim.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       target_valid <= 1'b0;
       target_odd_valid <= 1'b0;
       target_high <= '0;
     end else begin
-      target_valid <= &lane_oldest_valid || |lane_oldest_valid && !oldest_event[0];
-      target_odd_valid <= &lane_oldest_valid || |lane_oldest_valid && oldest_event[0];
+      target_valid <= target_valid || &lane_oldest_valid || |lane_oldest_valid && !oldest_event[0] && !target_odd_valid;
+      target_odd_valid <= target_odd_valid || &lane_oldest_valid || |lane_oldest_valid && oldest_event[0] && !target_valid;
       target_high[6:0] <= oldest_event[7:1] + 7'(oldest_event[0]);
       target_high[13:7] <= oldest_event[7:1];
     end
