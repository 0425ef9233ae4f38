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
@@ -3444,9 +3444,11 @@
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
@@ -3487,6 +3489,7 @@
     int      words_before;
     int      tracks_before;
     int      ready_edge;
+    int      taken_line;
     realtime release_offset;
 
     load_reset_case(name);
@@ -3535,6 +3538,15 @@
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
@@ -3633,6 +3645,8 @@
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
