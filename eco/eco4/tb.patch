--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=pointers,two_events_buffered",
       "+test=reload,skips_reach",
       "+test=contract,contract_late,contract_bus",
-      "+test=core_reset,skips_wrap,stale_track,reset_late_a,reset_late_b,reset_in_step",
+      "+test=core_reset,skips_wrap,stale_track,reset_late_a,reset_late_b,reset_in_step,reset_ahead_a,reset_ahead_b",
       "+test=fab_reset,counter_read_clear",
       "+test=registers,counter_clear,sparse_backpressure",
       "+test=random_1,random_2"
--- a/tb/trf_slice_tb.sv
+++ b/tb/trf_slice_tb.sv
@@ -1634,10 +1634,10 @@
 
   // Hand-made streams for the two drops that need a slot held by another
   // event. Expected, from the stub store rules:
-  // * Lane A synchronizes at tag 10 and closes 11, so the slots serve 12 and
-  //   13. Lane B synchronizes at tag 9, two events behind, and the slot of its
-  //   event 10 serves the later event 12, so its three stubs of 10 (one per
-  //   layer) are dropped. Event 12 is then sent.
+  // * Lane A synchronizes at tag 10 and closes 11, and while it is alone it
+  //   holds only slot 1, for 11. Lane B synchronizes at tag 8, three events
+  //   behind, and the slot of its event 9 serves the later event 11, so its
+  //   three stubs of 9 (one per layer) are dropped. Event 12 is then sent.
   // * The end word of event 13 is held back while 33 stubs of event 15 reach
   //   every layer. Slot 1 still serves 13, so 32 stubs wait in each layer
   //   buffer and the 33rd is dropped. After the release the 32 are written,
@@ -1652,10 +1652,11 @@
     add_stub_line(1'b1, {2'd3, 8'd10, 30'h0}, 1'b0, '0);
     add_stub_line(1'b1, {2'd3, 8'd11, 30'h0}, 1'b0, '0);
     repeat (10) add_stub_line(1'b0, '0, 1'b0, '0);
-    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd9, 30'h0});
+    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd8, 30'h0});
     for (int code = 0; code < 3; code++)
       add_stub_line(1'b0, '0, 1'b1, {2'(code), 4'h0, 17'(100 + code), 17'h1000});
     repeat (10) add_stub_line(1'b0, '0, 1'b0, '0);
+    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd9, 30'h0});
     add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd10, 30'h0});
     add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd11, 30'h0});
     add_stub_line(1'b1, {2'd3, 8'd12, 30'h0}, 1'b1, {2'd3, 8'd12, 30'h0});
@@ -2127,7 +2128,7 @@
 
   // Hand-made streams with one event of counter INDEX, from stub line LINE or
   // a track word offered from it. Line 0 synchronizes the streams at tag 0,
-  // except for the stub drops, which put one lane two events behind the
+  // except for the stub drops, which put one lane three events behind the
   // other as run_slot_events does. Tracks of event 1 use the constants of
   // FIT_CLASS, loaded from dup_chain.
   function automatic void build_counter_event(int index, int line);
@@ -2139,12 +2140,12 @@
     if (index == 3) begin
       add_stub_line(1'b0, '0, 1'b1, marker_word(8'd10));
       add_stub_line(1'b0, '0, 1'b1, marker_word(8'd11));
-      add_stub_line(1'b1, marker_word(8'd9), 1'b0, '0);
+      add_stub_line(1'b1, marker_word(8'd8), 1'b0, '0);
       add_track(0, end_word(8'd11));
     end else if (index == 4) begin
       add_stub_line(1'b1, marker_word(8'd10), 1'b0, '0);
       add_stub_line(1'b1, marker_word(8'd11), 1'b0, '0);
-      add_stub_line(1'b0, '0, 1'b1, marker_word(8'd9));
+      add_stub_line(1'b0, '0, 1'b1, marker_word(8'd8));
       add_track(0, end_word(8'd11));
     end else begin
       add_stub_line(1'b1, marker_word(8'd0), 1'b1, marker_word(8'd0));
@@ -3444,9 +3445,11 @@
   // Release 1.8: one stub lane an event late after a core reset. In
   // reset_late_a and reset_late_b the late lane (A or B) sends its first
   // marker after the release six cycles before the lane in step does, and in
-  // the control reset_in_step six cycles after it. reset.hex gives the stub
-  // line at which the traffic stops for the reset, and the output words and
-  // the track words of the events before it. The reset comes on the next core
+  // the control reset_in_step six cycles after it. In the release 1.10 cases
+  // reset_ahead_a and reset_ahead_b the late lane also ends the next event
+  // before the other lane's first marker. reset.hex gives the stub line at
+  // which the traffic stops for the reset, and the output words and the
+  // track words of the events before it. The reset comes on the next core
   // cycle, a fraction of a period after its edge, and lasts three fabric
   // periods. The traffic goes on from that line at the first edge at which
   // the stub lanes take words after the release, and the registers keep their
@@ -3487,6 +3490,7 @@
     int      words_before;
     int      tracks_before;
     int      ready_edge;
+    int      taken_line;
     realtime release_offset;
 
     load_reset_case(name);
@@ -3535,6 +3539,15 @@
     wait_traffic_done();
     check_counters(1'b0);
     stall_watch = 1'b0;
+
+    // The first track word after the reset synchronizes the track input and
+    // must be taken on the line that offers it. In the reset_ahead cases the
+    // late lane's first stub of the next event comes on the line after, and
+    // a later word would break the track-stream timing contract.
+    taken_line = accept_core_cycle[tracks_before] - line_base - 1;
+    if (taken_line != int'(track_lines[tracks_before][95:64]))
+      fail($sformatf("%s: the first track word after the reset taken at stub line %0d, offered from line %0d",
+                     name, taken_line, int'(track_lines[tracks_before][95:64])));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3633,6 +3646,8 @@
       "reset_late_a":  run_late_lane("reset_late_a");
       "reset_late_b":  run_late_lane("reset_late_b");
       "reset_in_step": run_late_lane("reset_in_step");
+      "reset_ahead_a": run_late_lane("reset_ahead_a");
+      "reset_ahead_b": run_late_lane("reset_ahead_b");
       default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -28,7 +28,7 @@
   // read-and-clear aliases, each counter at its offset plus 0x100
   localparam logic [15:0] REG_TRACKS_IN_RC    = 16'h1C0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4605;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4606;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
