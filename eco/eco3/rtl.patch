--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic        crossing_idle
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5452_4604;
+  localparam logic [31:0] BLOCK_ID = 32'h5452_4605;
   localparam logic [1:0]  NONSEQ   = 2'b10;
   localparam logic [1:0]  SEQ      = 2'b11;
 
--- a/rtl/stub_buffer.sv
+++ b/rtl/stub_buffer.sv
@@ -24,7 +24,7 @@
   // slot release and the next owner of each slot
   input  logic        release_valid,
   input  logic [7:0]  release_tag,
-  input  logic        target_valid,
+  input  logic [1:0]  target_valid,
   input  logic [13:0] target_high,
 
   // fetch read
@@ -83,7 +83,7 @@
         seen_valid[s] <= 1'b0;
         owner_high <= '0;
       end else if (release_hit[s] || !seen_valid[s]) begin
-        seen_valid[s] <= target_valid;
+        seen_valid[s] <= target_valid[s];
         owner_high <= target_high[7*s +: 7];
       end
     end
--- a/rtl/stub_store.sv
+++ b/rtl/stub_store.sv
@@ -1,8 +1,9 @@
 // Stub store: two stub lanes into six layer SRAMs, two event slots by tag parity.
 // Each lane checks its markers against the expected tag and feeds its three layer
-// buffers. A slot is always claimed for the oldest event with stubs in flight or
-// the one after it, and handed to the next event of its parity when released. An
-// event is closed for dispatch once both lanes have written all of its stubs.
+// buffers. A free slot is claimed for the oldest event with stubs in flight or
+// the one after it, and handed to the next event of its parity when released;
+// while one lane alone is synchronized, only its oldest event's slot is claimed.
+// An event is closed for dispatch once both lanes have written all of its stubs.
 // Each lane keeps a skip bit for each of the last 128 events it closed, so an
 // event that a skip closed stays incomplete whatever the lane does later.
 module stub_store
@@ -175,6 +176,7 @@
 
   // next owner of each slot, bits 7:1
   logic        target_valid;
+  logic        target_odd_valid;
   logic [13:0] target_high;
 
   // layers
@@ -217,7 +219,7 @@
       .arrival_drop  (arrival_drop[l]),
       .release_valid (release_valid),
       .release_tag   (release_tag),
-      .target_valid  (target_valid),
+      .target_valid  ({target_odd_valid, target_valid}),
       .target_high   (target_high),
       .fetch_valid   (fetch_valid),
       .fetch_tag     (fetch_tag),
@@ -355,12 +357,17 @@
 
   // The two slots serve the oldest event in flight and the one after it, so
   // the odd slot's owner has the oldest event's upper bits in either case.
+  // While one lane alone is synchronized, the other may still write the event
+  // before that lane's oldest, whose slot is the one after it: only the oldest
+  // event's slot is claimed then. target_valid is the even slot's claim.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       target_valid <= 1'b0;
+      target_odd_valid <= 1'b0;
       target_high <= '0;
     end else begin
-      target_valid <= |lane_oldest_valid;
+      target_valid <= &lane_oldest_valid || |lane_oldest_valid && !oldest_event[0];
+      target_odd_valid <= &lane_oldest_valid || |lane_oldest_valid && oldest_event[0];
       target_high[6:0] <= oldest_event[7:1] + 7'(oldest_event[0]);
       target_high[13:7] <= oldest_event[7:1];
     end
