--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic        crossing_idle
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5452_4603;
+  localparam logic [31:0] BLOCK_ID = 32'h5452_4604;
   localparam logic [1:0]  NONSEQ   = 2'b10;
   localparam logic [1:0]  SEQ      = 2'b11;
 
--- a/rtl/stub_store.sv
+++ b/rtl/stub_store.sv
@@ -3,6 +3,8 @@
 // buffers. A slot is always claimed for the oldest event with stubs in flight or
 // the one after it, and handed to the next event of its parity when released. An
 // event is closed for dispatch once both lanes have written all of its stubs.
+// Each lane keeps a skip bit for each of the last 128 events it closed, so an
+// event that a skip closed stays incomplete whatever the lane does later.
 module stub_store
   import trf_pkg::*;
 (
@@ -95,9 +97,7 @@
   // marker check per lane
   logic [1:0] synced;
   logic [7:0] expected [2];
-  logic [1:0] skip_valid;
-  logic [7:0] skip_first [2];
-  logic [7:0] skip_last [2];
+  logic [127:0] skipped [2];
   logic [1:0] lane_stub;
   logic [1:0] event_end;
   logic [1:0] marker_error;
@@ -129,9 +129,6 @@
       if (!rst_n) begin
         synced[k] <= 1'b0;
         expected[k] <= '0;
-        skip_valid[k] <= 1'b0;
-        skip_first[k] <= '0;
-        skip_last[k] <= '0;
       end else begin
         if (marker_first) begin
           synced[k] <= 1'b1;
@@ -141,13 +138,37 @@
         end else if (marker_normal) begin
           expected[k] <= expected[k] + 8'd1;
         end
+      end
+    end
 
-        // lost markers close events E to T as incomplete
-        if (marker_skip) begin
-          skip_valid[k] <= 1'b1;
-          skip_first[k] <= expected[k];
-          skip_last[k] <= marker_tag;
-        end
+    // A marker closes events E to T, T = E for a normal one, and writes
+    // their skip bits with whether it skipped. The bits hold tags E - 128
+    // to E - 1, which is enough while the lane stays within 128 events of
+    // dispatch.
+    logic [6:0]   close_first;
+    logic [6:0]   close_last;
+    logic [127:0] from_first;
+    logic [127:0] to_last;
+    logic [127:0] closing;
+
+    assign close_first = expected[k][6:0];
+    assign close_last = marker_skip ? marker_tag[6:0] : expected[k][6:0];
+
+    assign from_first[127] = 1'b1;
+    assign to_last[0] = 1'b1;
+
+    for (genvar i = 0; i < 127; i++) begin : g_range
+      assign from_first[i] = 7'(i) >= close_first;
+      assign to_last[i+1] = 7'(i + 1) <= close_last;
+    end
+
+    assign closing = close_first <= close_last ? from_first & to_last : from_first | to_last;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        skipped[k] <= '0;
+      end else if (marker_normal || marker_skip) begin
+        skipped[k] <= (skipped[k] & ~closing) | (closing & {128{marker_skip}});
       end
     end
   end
@@ -272,7 +293,7 @@
   // event query; the oldest events lag the buffers by a cycle, which only delays
   logic [1:0] synced_seen;
   logic [1:0] lane_passed;
-  logic [1:0] lane_covers;
+  logic [1:0] lane_skipped;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -282,18 +303,28 @@
     end
   end
 
+  // A lane 128 events past the query has passed it only if it skipped it,
+  // since the tags alone can't tell that from 128 events short of it. The
+  // skip bit is read only once the lane has passed the query, when it holds
+  // the query's own event.
   for (genvar k = 0; k < 2; k++) begin : g_query
-    logic [7:0] skip_offset;
-    logic [7:0] skip_span;
+    logic [7:0] lead;
+    logic       skip_passed;
+    logic [2:0] layer_passed;
+
+    assign lead = expected[k] - query_tag;
+    assign lane_skipped[k] = skipped[k][query_tag[6:0]];
+    assign skip_passed = lead == 8'd128 && lane_skipped[k];
+
+    for (genvar l = 0; l < 3; l++) begin : g_layer_query
+      assign layer_passed[l] = after(oldest[3*k+l], query_tag) || (skip_passed && oldest[3*k+l] != query_tag);
+    end
 
-    assign lane_passed[k] = synced_seen[k] && after(oldest[3*k], query_tag) && after(oldest[3*k+1], query_tag) && after(oldest[3*k+2], query_tag);
-    assign skip_offset = query_tag - skip_first[k];
-    assign skip_span = skip_last[k] - skip_first[k];
-    assign lane_covers[k] = skip_valid[k] && skip_offset <= skip_span;
+    assign lane_passed[k] = synced_seen[k] && &layer_passed;
   end
 
   assign query_closed = lane_passed[0] && lane_passed[1];
-  assign query_incomplete = |lane_covers;
+  assign query_incomplete = |lane_skipped;
 
   // oldest event still in flight over the synchronized lanes
   logic [7:0] lane_oldest [2];
--- a/rtl/track_queue.sv
+++ b/rtl/track_queue.sv
@@ -4,6 +4,9 @@
 // head register with the queue SRAM behind it, or go straight to dispatch when
 // both are empty. Dispatch takes the head token once the stub store has closed its
 // event and the holds, the credit and the interval allow.
+// An end token that a skip inserts carries its skip in queue bit 62, and the
+// tracks queued before the skip read it from a skip bit kept for each of the
+// last 128 events that the stream closed.
 module track_queue
   import trf_pkg::*;
 #(
@@ -59,16 +62,14 @@
   assign accept = trk_in_valid && trk_in_ready;
 
   // stream state
-  logic       synced;
-  logic [7:0] expected;
-  logic       skipping;
-  logic       skip_valid;
-  logic [7:0] skip_first;
-  logic [7:0] skip_last;
+  logic         synced;
+  logic [7:0]   expected;
+  logic         skipping;
+  logic [127:0] skipped;
 
   // queue state
   logic        head_valid;
-  logic [61:0] head_word;
+  logic [62:0] head_word;
   logic [6:0]  write_index;
   logic [6:0]  read_index;
   logic [7:0]  stored;
@@ -77,8 +78,10 @@
   logic [63:0] ram_read_data;
 
   // dispatch state
-  logic [2:0] credits;
-  logic [3:0] interval_count;
+  localparam int INTERVAL_BITS = $clog2(INTERVAL);
+
+  logic [2:0]               credits;
+  logic [INTERVAL_BITS-1:0] interval_count;
 
   // word in the input register
   logic        word_last;
@@ -88,28 +91,30 @@
   logic        word_skip;
   logic        word_stale;
   logic        word_empty;
+  logic [7:0]  word_distance;
   logic        emit_valid;
-  logic [61:0] emit_word;
+  logic [62:0] emit_word;
   logic        emit_last;
 
   assign word_last = input_word[61];
   assign word_tag = input_word[60:53];
   assign word_mask = input_word[47:42];
-  assign word_current = input_valid && synced && word_tag == expected;
+  assign word_distance = word_tag - expected;
+  assign word_current = input_valid && synced && word_distance == 8'd0;
   assign word_skip = input_valid && synced && after(word_tag, expected);
-  assign word_stale = input_valid && synced && after(expected, word_tag);
+  assign word_stale = input_valid && synced && word_distance[7];
   assign word_empty = word_mask == 6'd0 && !word_last;
 
-  // a skip first emits the end token of the expected event
+  // a skip first emits the end token of the expected event, marked skipped
   assign emit_valid = word_skip || (word_current && !word_empty);
-  assign emit_word = word_skip ? {1'b1, expected, 53'd0} : input_word;
+  assign emit_word = word_skip ? {2'b11, expected, 53'd0} : {1'b0, input_word};
   assign emit_last = word_skip || word_last;
 
   // dispatch candidate: the head register, or the new token on an empty queue
   logic        queue_empty;
   logic        bypass;
   logic        candidate_valid;
-  logic [61:0] candidate;
+  logic [62:0] candidate;
   logic        go;
   logic        dispatch_head;
   logic        dispatch_input;
@@ -124,7 +129,7 @@
   assign candidate = head_valid ? head_word : emit_word;
   assign query_tag = head_valid ? head_word[60:53] : expected;
 
-  assign go = candidate_valid && query_closed && !store_hold && !const_hold && credits != 3'd0 && interval_count == 4'd0;
+  assign go = candidate_valid && query_closed && !store_hold && !const_hold && credits != 3'd0 && interval_count == '0;
   assign dispatch_head = go && head_valid;
   assign dispatch_input = go && !head_valid;
 
@@ -206,9 +211,6 @@
       synced <= 1'b0;
       expected <= '0;
       skipping <= 1'b0;
-      skip_valid <= 1'b0;
-      skip_first <= '0;
-      skip_last <= '0;
     end else begin
       if (input_valid && !synced && word_last) begin
         synced <= 1'b1;
@@ -222,13 +224,15 @@
       end else if (skip_start) begin
         skipping <= 1'b1;
       end
+    end
+  end
 
-      // events E to T-1 are closed as incomplete
-      if (skip_start) begin
-        skip_valid <= 1'b1;
-        skip_first <= expected;
-        skip_last <= word_tag - 8'd1;
-      end
+  // skip bit of each event as it closes, one a cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skipped <= '0;
+    end else if (emit_done && emit_last) begin
+      skipped[expected[6:0]] <= word_skip;
     end
   end
 
@@ -242,7 +246,7 @@
     .enable    (ram_enable),
     .write     (to_ram),
     .address   (read_now ? read_index : write_index),
-    .write_data({2'b00, emit_word}),
+    .write_data({1'b0, emit_word}),
     .read_data (ram_read_data)
   );
 
@@ -279,7 +283,7 @@
   );
 
   always_ff @(posedge head_clk) begin
-    head_word <= read_returned ? ram_read_data[61:0] : emit_word;
+    head_word <= read_returned ? ram_read_data[62:0] : emit_word;
   end
 
   // credits and interval
@@ -290,9 +294,9 @@
     end else begin
       credits <= credits - 3'(go) + 3'(credit_return);
       if (go) begin
-        interval_count <= 4'(INTERVAL - 1);
-      end else if (interval_count != 4'd0) begin
-        interval_count <= interval_count - 4'd1;
+        interval_count <= INTERVAL_BITS'(INTERVAL - 1);
+      end else if (interval_count != '0) begin
+        interval_count <= interval_count - 1'b1;
       end
     end
   end
@@ -302,8 +306,8 @@
   logic [4:0] candidate_class;
   logic [5:0] candidate_mask;
   logic       candidate_track;
-  logic [7:0] skip_offset;
-  logic [7:0] skip_span;
+  logic [7:0] candidate_age;
+  logic       candidate_closed;
   logic       own_skip;
   logic       incomplete;
   logic       class_off;
@@ -313,9 +317,13 @@
   assign candidate_class = candidate[52:48];
   assign candidate_mask = candidate[47:42];
   assign candidate_track = candidate_mask != 6'd0;
-  assign skip_offset = candidate_tag - skip_first;
-  assign skip_span = skip_last - skip_first;
-  assign own_skip = (skip_valid && skip_offset <= skip_span) || (dispatch_input && word_skip);
+  assign candidate_age = expected - candidate_tag;
+  assign candidate_closed = candidate_age != 8'd0 && candidate_age <= 8'd128;
+
+  // A track reads its event's skip bit once the stream has closed the event.
+  // The head track is then at most 128 events behind the stream, because
+  // every event after it has a token in the queue.
+  assign own_skip = candidate[62] || (candidate_closed && skipped[candidate_tag[6:0]]);
 
   clock_gate u_token_gate (
     .clk        (clk),
@@ -355,10 +363,10 @@
     end
   end
 
-  // bits 63:62 of the input word and of the queue word carry nothing
-  logic [3:0] unused_bits;
+  // bits 63:62 of the input word and bit 63 of the queue word carry nothing
+  logic [2:0] unused_bits;
 
-  assign unused_bits = {trk_in_data[63:62], ram_read_data[63:62]};
+  assign unused_bits = {trk_in_data[63:62], ram_read_data[63]};
 
   a_skid_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && skid_valid));
   a_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 3'(OUTPUT_CREDITS));
