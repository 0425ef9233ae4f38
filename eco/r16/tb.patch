--- a/design.json
+++ b/design.json
@@ -66,14 +66,14 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=duplicates",
+      "+test=duplicates,dispatch_interval",
       "+test=dup_chain,class_off",
-      "+test=framing",
-      "+test=markers,lost_last",
+      "+test=framing,skip_127,skip_126",
+      "+test=markers,lost_last,skips_lane,skips_track",
       "+test=pointers,two_events_buffered",
-      "+test=reload",
+      "+test=reload,skips_reach",
       "+test=contract,contract_late,contract_bus",
-      "+test=core_reset",
+      "+test=core_reset,skips_wrap,stale_track",
       "+test=fab_reset,counter_read_clear",
       "+test=registers,counter_clear,sparse_backpressure",
       "+test=random_1,random_2"
--- a/tb/lanes8.sv
+++ b/tb/lanes8.sv
@@ -0,0 +1,4 @@
+// Dut lane count of the runs at 8 lanes, which pass +lanes=8 to the bench
+module trf_slice_lanes8;
+  defparam trf_slice_tb.dut.N_LANES = 8;
+endmodule
--- a/tb/trf_slice_tb.sv
+++ b/tb/trf_slice_tb.sv
@@ -1,6 +1,7 @@
 `timescale 1ns/1ps
 
 // Self-checking testbench of trf_slice, scenarios chosen by +test=NAME[,NAME]
+// and the dut's lane count, where it is not 12, by +lanes=N
 module trf_slice_tb;
   import trf_tb_pkg::*;
 
@@ -34,7 +35,9 @@
   localparam int  BUS_DELAY_LIMIT = 2;
   localparam int  TWO_EVENTS_MINIMUM = 2;
   localparam int  EVICTIONS_CHECKED = 32;
-  localparam int  DISPATCH_INTERVAL = 9;
+  localparam int  STALL_CYCLES = 2000;
+  localparam real SUSTAINED_TOLERANCE = 0.05;
+  localparam int  SUSTAINED_MINIMUM = 150;
 
   // clocks
   real     core_period_ns = 1.188;
@@ -426,6 +429,7 @@
   int          contract_words = 0;
   int          reset_trigger_cycle = -1;
   bit          reset_trigger_seen = 1'b0;
+  int          last_activity_cycle = 0;
   int          ready_window [2] = '{-1, -1};
 
   // Core cycle count, the same for every process at an edge, and the core
@@ -452,6 +456,7 @@
       word = track_lines[track_next][63:0];
       track_accepted(track_next, word, traffic_cycle - 1);
       track_next = track_next + 1;
+      last_activity_cycle = core_cycle;
     end
     refused_run = (trk_in_valid && !trk_in_ready && rst_core_n) ? refused_run + 1 : 0;
     if (refused_run >= 3) input_held_off = 1'b1;
@@ -463,6 +468,7 @@
       line_base = core_cycle - traffic_cycle;
       if (!traffic_hold && traffic_cycle < stub_count) begin
         line = stub_lines[traffic_cycle];
+        last_activity_cycle = core_cycle;
         stub_a_valid <= line[81];
         stub_a_data  <= line[79:40];
         stub_b_valid <= line[80];
@@ -627,6 +633,7 @@
   function automatic void output_taken(logic [95:0] word);
     int tag;
     tag = out_tag(word);
+    last_activity_cycle = core_cycle;
     if (out_first_cycle[tag] < 0) out_first_cycle[tag] = core_cycle;
     if (out_mask(word) == '0) begin
       out_end_cycle[tag] = core_cycle;
@@ -896,6 +903,39 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Lane count and dispatch interval. The dut's N_LANES is not visible at its
+  // ports, so a run of a dut built with another count names it with +lanes,
+  // and the interval is the one that the specification gives as reached.
+
+  int lanes = 12;
+  int dispatch_interval = 9;
+
+  function automatic int reached_interval(int count);
+    case (count)
+      8:       return 17;
+      9:       return 16;
+      10:      return 14;
+      11:      return 13;
+      default: return 9;
+    endcase
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Stall watch. In the runs that set it, a block that sends no output word
+  // for STALL_CYCLES after the last input, with words still to come, has
+  // stopped, and the run ends there rather than at the watchdog.
+
+  bit stall_watch = 1'b0;
+
+  always @(posedge clk_core)
+    if (stall_watch && traffic_on && traffic_cycle >= stub_count && track_next >= track_count &&
+        expected_index < expected_count && core_cycle - last_activity_cycle > STALL_CYCLES) begin
+      fail($sformatf("no output word for %0d core cycles after the last input, %0d of %0d output words seen; next expected: %s",
+                     STALL_CYCLES, expected_index, expected_count, describe_output(expected_words[expected_index])));
+      finish_run();
+    end
+
+  // ---------------------------------------------------------------------------
   // Watchdog
 
   realtime watchdog_limit = 0;
@@ -1231,10 +1271,10 @@
     for (int tag = 0; tag < 256; tag++) begin
       if (out_tracks[tag] < EVICTIONS_CHECKED) continue;
       for (int index = 1; index < EVICTIONS_CHECKED; index++)
-        if (out_track_cycles[tag][index] - out_track_cycles[tag][index - 1] != DISPATCH_INTERVAL) begin
+        if (out_track_cycles[tag][index] - out_track_cycles[tag][index - 1] != dispatch_interval) begin
           fail($sformatf("event %0d: track words %0d and %0d sent %0d cycles apart (core cycles %0d, %0d), dispatch interval %0d",
                          tag, index - 1, index, out_track_cycles[tag][index] - out_track_cycles[tag][index - 1],
-                         out_track_cycles[tag][index - 1], out_track_cycles[tag][index], DISPATCH_INTERVAL));
+                         out_track_cycles[tag][index - 1], out_track_cycles[tag][index], dispatch_interval));
           break;
         end
     end
@@ -3295,6 +3335,96 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Framing scenarios of release 1.6, compared word for word and counter for
+  // counter with the model. They hold skips of 127 and 126 on lane B,
+  // skipped ranges on a lane and on the track input that must all stay
+  // flagged, the same tags 256 events after a skip, skips that must stay
+  // flagged while the lanes run 127 events ahead, and stale track words from
+  // d = 128 on.
+
+  task automatic run_watched(string name);
+    stall_watch = 1'b1;
+    run_exact(name);
+    stall_watch = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // dispatch_interval: a lone track, two tracks of one event taken on
+  // consecutive edges, then eight events of 40 tracks all offered at once,
+  // with the constants in the word layout of the lane count. The pair's
+  // first word leaves at the window's flush, which the second track starts,
+  // so against the lone track it gives the second track's dispatch. The
+  // full events give the interval of their evictions and, with the input
+  // held off, the sustained interval.
+
+  localparam int LONE_WORD = 1;
+  localparam int PAIR_WORD = 2;
+
+  // Judged as soon as the pair's first word is out, because wrong fits can
+  // stop the run at the mismatch limit right after it
+  task automatic check_pair_dispatch();
+    logic [7:0] lone_tag;
+    logic [7:0] pair_tag;
+    int         lone_latency;
+    int         pair_latency;
+    int         gap;
+
+    lone_tag = track_tag(track_lines[LONE_WORD][63:0]);
+    pair_tag = track_tag(track_lines[PAIR_WORD][63:0]);
+    wait (out_first_cycle[pair_tag] >= 0);
+    if (out_first_cycle[lone_tag] < 0) begin
+      fail($sformatf("dispatch_interval: event %0d is out before the lone track of event %0d", pair_tag, lone_tag));
+    end else if (accept_core_cycle[PAIR_WORD + 1] != accept_core_cycle[PAIR_WORD] + 1) begin
+      fail($sformatf("dispatch_interval: the two tracks of event %0d were taken %0d cycles apart, the scenario needs consecutive edges",
+                     pair_tag, accept_core_cycle[PAIR_WORD + 1] - accept_core_cycle[PAIR_WORD]));
+    end else begin
+      lone_latency = out_first_cycle[lone_tag] - accept_core_cycle[LONE_WORD];
+      pair_latency = out_first_cycle[pair_tag] - accept_core_cycle[PAIR_WORD];
+      gap = pair_latency - lone_latency;
+      note($sformatf("%0d lanes: lone track of event %0d out %0d cycles after it was taken, the pair of event %0d %0d cycles after its first track was taken, %0d later",
+                     lanes, lone_tag, lone_latency, pair_tag, pair_latency, gap));
+      if (gap != dispatch_interval)
+        fail($sformatf("dispatch_interval: the pair of event %0d comes out %0d cycles later than the lone track, where a second dispatch at the interval of %0d lanes puts it %0d later",
+                       pair_tag, gap, lanes, dispatch_interval));
+    end
+  endtask
+
+  // Judged once the last track word is taken, so that it does not wait for
+  // the output
+  task automatic check_sustained_interval();
+    int  sustained;
+    real interval;
+
+    wait (track_next >= track_count);
+    sustained = tracks_accepted - measure_start_count;
+    if (measure_start_cycle < 0) begin
+      fail("dispatch_interval: the track input was never held off for 3 cycles, so no sustained interval");
+    end else if (sustained < SUSTAINED_MINIMUM) begin
+      fail($sformatf("dispatch_interval: only %0d tracks taken while the input was held off", sustained));
+    end else begin
+      interval = real'(last_accept_cycle - measure_start_cycle) / real'(sustained);
+      note($sformatf("%0d lanes: %0d tracks taken while the input was held off, one every %0.3f cycles",
+                     lanes, sustained, interval));
+      if (interval < dispatch_interval - SUSTAINED_TOLERANCE || interval > dispatch_interval + SUSTAINED_TOLERANCE)
+        fail($sformatf("dispatch_interval: sustained interval %0.3f cycles at %0d lanes, expected %0d",
+                       interval, lanes, dispatch_interval));
+    end
+  endtask
+
+  task automatic run_dispatch_interval();
+    load_case($sformatf("dispatch_lanes%0d", lanes));
+    configure(1'b1);
+    start_traffic();
+    fork
+      check_pair_dispatch();
+      check_sustained_interval();
+    join_none
+    wait_traffic_done();
+    check_dispatch_interval();
+    check_counters(1'b0);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection. +test takes one scenario or a comma-separated list, run
   // one after the other with a core reset between them.
 
@@ -3337,6 +3467,12 @@
     foreach (before_end_offset[index]) before_end_offset[index] = -1;
     contract_words = 0;
     ready_window = '{-1, -1};
+    stall_watch = 1'b0;
+    tracks_accepted = 0;
+    refused_run = 0;
+    input_held_off = 1'b0;
+    measure_start_cycle = -1;
+    measure_start_count = 0;
     clear_output_times();
   endtask
 
@@ -3370,6 +3506,14 @@
       "random":        run_random(seed);
       "random_1":      run_random(1);
       "random_2":      run_random(2);
+      "skip_127":      run_watched("skip_127");
+      "skip_126":      run_watched("skip_126");
+      "skips_lane":    run_watched("skips_lane");
+      "skips_track":   run_watched("skips_track");
+      "skips_wrap":    run_watched("skips_wrap");
+      "skips_reach":   run_watched("skips_reach");
+      "stale_track":   run_watched("stale_track");
+      "dispatch_interval": run_dispatch_interval();
       default:         fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3380,11 +3524,13 @@
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("lanes=%d", lanes));
+    dispatch_interval = reached_interval(lanes);
     foreach (contract_first_stub[index]) contract_first_stub[index] = -1;
     foreach (before_end_offset[index]) before_end_offset[index] = -1;
     clear_output_times();
-    note($sformatf("run %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns",
-                   test_name, seed, core_period_ns, FAB_PERIOD_NS));
+    note($sformatf("run %s, seed %0d, %0d lanes, core period %0.3f ns, fabric period %0.3f ns",
+                   test_name, seed, lanes, core_period_ns, FAB_PERIOD_NS));
     split_names(test_name);
     if (scenario_names.size() == 0) fail($sformatf("+test=%s names no scenario", test_name));
 
--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -28,7 +28,7 @@
   // read-and-clear aliases, each counter at its offset plus 0x100
   localparam logic [15:0] REG_TRACKS_IN_RC    = 16'h1C0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4603;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4604;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
