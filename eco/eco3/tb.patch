--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=pointers,two_events_buffered",
       "+test=reload,skips_reach",
       "+test=contract,contract_late,contract_bus",
-      "+test=core_reset,skips_wrap,stale_track",
+      "+test=core_reset,skips_wrap,stale_track,reset_late_a,reset_late_b,reset_in_step",
       "+test=fab_reset,counter_read_clear",
       "+test=registers,counter_clear,sparse_backpressure",
       "+test=random_1,random_2"
--- a/tb/trf_slice_tb.sv
+++ b/tb/trf_slice_tb.sv
@@ -428,6 +428,9 @@
   int          contract_offset_max = 0;
   int          contract_words = 0;
   int          reset_trigger_cycle = -1;
+  int          hold_line = -1;
+  int          resume_core_cycle = -1;
+  int          resume_edge_cycle = -1;
   bit          reset_trigger_seen = 1'b0;
   int          last_activity_cycle = 0;
   int          ready_window [2] = '{-1, -1};
@@ -464,6 +467,19 @@
     if (traffic_on) begin
       if (traffic_cycle == reset_trigger_cycle) reset_trigger_seen = 1'b1;
 
+      // A hold for a core reset from stub line hold_line, until the edge
+      // that drives the line for the first edge at which the lanes take
+      // words after the release
+      if (traffic_cycle == hold_line) begin
+        traffic_hold = 1'b1;
+        hold_line = -1;
+      end
+      if (traffic_hold && core_cycle == resume_core_cycle) begin
+        traffic_hold = 1'b0;
+        resume_core_cycle = -1;
+        resume_edge_cycle = core_cycle;
+      end
+
       // stub lanes
       line_base = core_cycle - traffic_cycle;
       if (!traffic_hold && traffic_cycle < stub_count) begin
@@ -3425,6 +3441,103 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Release 1.8: one stub lane an event late after a core reset. In
+  // reset_late_a and reset_late_b the late lane (A or B) sends its first
+  // marker after the release six cycles before the lane in step does, and in
+  // the control reset_in_step six cycles after it. reset.hex gives the stub
+  // line at which the traffic stops for the reset, and the output words and
+  // the track words of the events before it. The reset comes on the next core
+  // cycle, a fraction of a period after its edge, and lasts three fabric
+  // periods. The traffic goes on from that line at the first edge at which
+  // the stub lanes take words after the release, and the registers keep their
+  // reset values, as in the model's run after the reset. The output words and
+  // the counters, which the reset cleared, are compared exactly. At a lane
+  // count other than 12, config_lanesN.hex holds the constants in that
+  // count's word layout.
+
+  localparam real LATE_RESET_NS = 3.0 * FAB_PERIOD_NS;
+  localparam int  READY_EDGES_WAITED = 8;
+
+  logic [31:0] reset_plan [0:2];
+
+  task automatic load_reset_case(string name);
+    string config_file;
+
+    load_case(name);
+    foreach (reset_plan[index]) reset_plan[index] = 32'hFFFF_FFFF;
+    $readmemh({case_dir, "reset.hex"}, reset_plan);
+    if (reset_plan[2] === 32'hFFFF_FFFF) begin
+      fail($sformatf("%sreset.hex could not be read", case_dir));
+      finish_run();
+    end
+    if (lanes != 12) begin
+      config_file = $sformatf("config_lanes%0d.hex", lanes);
+      config_writes[config_count - 1] = '1;
+      config_writes[config_count] = '1;
+      $readmemh({case_dir, config_file}, config_writes);
+      if (config_writes[config_count - 1] === '1 || config_writes[config_count] !== '1) begin
+        fail($sformatf("%s%s could not be read as %0d bus writes", case_dir, config_file, config_count));
+        finish_run();
+      end
+    end
+  endtask
+
+  task automatic run_late_lane(string name);
+    int      reset_line;
+    int      words_before;
+    int      tracks_before;
+    int      ready_edge;
+    realtime release_offset;
+
+    load_reset_case(name);
+    reset_line = int'(reset_plan[0]);
+    words_before = int'(reset_plan[1]);
+    tracks_before = int'(reset_plan[2]);
+    configure(1'b1);
+    stall_watch = 1'b1;
+    resume_edge_cycle = -1;
+    hold_line = reset_line;
+    start_traffic();
+
+    // the events before the reset are out, and every track word before it taken
+    wait (traffic_hold);
+    if (expected_index != words_before)
+      fail($sformatf("%s: %0d output words out at the reset at stub line %0d, expected the %0d of the events before it",
+                     name, expected_index, reset_line, words_before));
+    if (track_next != tracks_before)
+      fail($sformatf("%s: %0d track words taken at the reset, expected the %0d before it",
+                     name, track_next, tracks_before));
+
+    @(posedge clk_core);
+    #(CORE_RESET_PHASE * core_period_ns);
+    assert_core_reset();
+    #(LATE_RESET_NS);
+    rst_core_n = 1'b1;
+    release_offset = $realtime - core_edge_time;
+    resume_core_cycle = core_cycle + RELEASE_EDGES - 1;
+
+    // The lanes take words from the first edge after the release, one edge
+    // before the first edge with trk_in_ready high
+    wait (resume_edge_cycle >= 0);
+    ready_edge = -1;
+    for (int edges = 0; edges < READY_EDGES_WAITED && ready_edge < 0; edges++) begin
+      @(posedge clk_core);
+      if (trk_in_ready === 1'b1) ready_edge = core_cycle;
+    end
+    // edges counted from the pin's rise, the first one 1
+    note($sformatf("%s: rst_core_n low for %0.3f ns from stub line %0d, released %0.3f ns after a clk_core edge; the line taken at edge %0d, trk_in_ready high from edge %0d",
+                   name, LATE_RESET_NS, reset_line, release_offset, RELEASE_EDGES + 1,
+                   ready_edge < 0 ? -1 : ready_edge - resume_edge_cycle + RELEASE_EDGES));
+    if (ready_edge != resume_edge_cycle + 2)
+      fail($sformatf("%s: trk_in_ready high from edge %0d after the release of the core reset, where the lanes take words from edge %0d, one edge before it",
+                     name, ready_edge < 0 ? -1 : ready_edge - resume_edge_cycle + RELEASE_EDGES, RELEASE_EDGES + 1));
+
+    wait_traffic_done();
+    check_counters(1'b0);
+    stall_watch = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection. +test takes one scenario or a comma-separated list, run
   // one after the other with a core reset between them.
 
@@ -3468,6 +3581,9 @@
     contract_words = 0;
     ready_window = '{-1, -1};
     stall_watch = 1'b0;
+    hold_line = -1;
+    resume_core_cycle = -1;
+    resume_edge_cycle = -1;
     tracks_accepted = 0;
     refused_run = 0;
     input_held_off = 1'b0;
@@ -3514,6 +3630,9 @@
       "skips_reach":   run_watched("skips_reach");
       "stale_track":   run_watched("stale_track");
       "dispatch_interval": run_dispatch_interval();
+      "reset_late_a":  run_late_lane("reset_late_a");
+      "reset_late_b":  run_late_lane("reset_late_b");
+      "reset_in_step": run_late_lane("reset_in_step");
       default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -28,7 +28,7 @@
   // read-and-clear aliases, each counter at its offset plus 0x100
   localparam logic [15:0] REG_TRACKS_IN_RC    = 16'h1C0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4604;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4605;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
