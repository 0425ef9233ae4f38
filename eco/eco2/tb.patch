--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=reload",
       "+test=contract,contract_late,contract_bus",
       "+test=core_reset",
-      "+test=fab_reset",
+      "+test=fab_reset,counter_read_clear",
       "+test=registers,counter_clear,sparse_backpressure",
       "+test=random_1,random_2"
     ]
--- a/tb/address_held_check.sv
+++ b/tb/address_held_check.sv
@@ -0,0 +1,50 @@
+`timescale 1ns/1ps
+
+// Request address held through each register access
+//
+// The read-and-clear alias is decoded from request_address in the access
+// cycle, with no register, so the crossing must hold the address from the
+// request to the response. The check is bound into cfg_regs and runs in the
+// project's own simulation (make eco2-bench-address-check), not in the
+// sign-off bench, which may not reach inside the design.
+module address_held_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        request,
+  input logic        response,
+  input logic [15:0] request_address
+);
+
+  // an access is open from its request to its response
+  logic        open = 1'b0;
+  logic [15:0] held;
+  int          accesses = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      open <= 1'b0;
+    end else if (request) begin
+      open <= 1'b1;
+      held <= request_address;
+    end else if (response) begin
+      open <= 1'b0;
+      if (open) accesses++;
+    end
+  end
+
+  address_held: assert property (@(posedge clk) disable iff (!rst_n) open |-> request_address == held)
+    else $display("BENCH FAIL at %0.3f ns: %m: request_address moved from 0x%03h to 0x%03h between the request and the response",
+                  $realtime, held, request_address);
+
+  // so that a run shows that the check was bound and saw accesses
+  final $display("address_held_check %m: %0d accesses checked to their response", accesses);
+
+endmodule
+
+bind cfg_regs address_held_check u_address_held_check (
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .request        (request),
+  .response       (response),
+  .request_address(request_address)
+);
--- a/tb/trf_slice_tb.sv
+++ b/tb/trf_slice_tb.sv
@@ -2488,7 +2488,8 @@
   // clk_core edges that release the reset, so that the last of them comes
   // just before the fabric edge that samples the first read. EDGES counts the
   // clk_core edges from the pin's rise to that fabric edge.
-  task automatic release_and_read(output logic [31:0] data, output int errors, output int edges);
+  task automatic release_and_read(input logic [15:0] address, output logic [31:0] data, output int errors,
+                                  output int edges);
     realtime address_edge;
     realtime last_edge;
     realtime release_time;
@@ -2506,7 +2507,7 @@
         rst_core_n = 1'b1;
         pin_cycle = core_cycle;
       end
-      read_after_reset(counter_address(0), data, errors, first_cycle, first_time);
+      read_after_reset(address, data, errors, first_cycle, first_time);
     join
     edges = first_cycle - pin_cycle;
   endtask
@@ -2581,7 +2582,7 @@
       if (clear_result != BUS_ERROR)
         fail($sformatf("clearing write cut off by a core reset ended %s, expected ERROR", bus_result_name(clear_result)));
       wait_core(CORE_RESET_CYCLES);
-      release_and_read(value, errors, edges);
+      release_and_read(counter_address(0), value, errors, edges);
       note($sformatf("TRACKS_IN read sampled %0d clk_core edges after the pin rose: %0d ERROR responses, then OKAY",
                      edges, errors));
       if (edges != RELEASE_EDGES)
@@ -2651,6 +2652,634 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // counter_read_clear: the read-and-clear aliases of release 1.4. Each
+  // counter also answers at its offset plus 0x100; a read there returns the
+  // count and clears the counter in the core cycle in which the read samples
+  // it, and an event of that cycle is kept (the counter restarts at 1 and the
+  // value returned leaves it out). A write there clears as at the base offset.
+
+  localparam int RC_BURST = 3;
+  localparam int RC_SPLIT_MINIMUM = 2;
+
+  string rc_cases [3] = '{"markers", "sparse_backpressure", "pointers"};
+  bit    rc_series_done = 1'b0;
+
+  // Read-and-clears of every counter in turn, RC_BURST back to back on each,
+  // from the start of a scenario's traffic to its end, then one more of each.
+  // Per counter the values must add up to the model's total, and the base
+  // offset must read 0 afterwards.
+  task automatic read_clear_series(input string name);
+    logic [31:0] data;
+    logic [31:0] left;
+    logic [31:0] sum [COUNTERS];
+    int          reads [COUNTERS];
+    int          parts [COUNTERS];
+    int          index;
+    int          split;
+    bus_result_e result;
+    string       text;
+
+    load_case(name);
+    if (name == "sparse_backpressure") begin
+      $readmemh({case_dir, "ready.hex"}, ready_window);
+      ready_mode = READY_WINDOW;
+    end
+    configure(1'b1);
+    for (int k = 0; k < COUNTERS; k++) begin
+      sum[k] = 0;
+      reads[k] = 0;
+      parts[k] = 0;
+    end
+
+    rc_series_done = 1'b0;
+    start_traffic();
+    fork
+      begin
+        wait_traffic_done();
+        rc_series_done = 1'b1;
+      end
+      begin
+        index = 0;
+        @(posedge clk_fab);
+        while (!rc_series_done) begin
+          for (int burst = 0; burst < RC_BURST; burst++) begin
+            bus_transfer(1'b0, counter_rc_address(index), 32'h0, HSIZE_WORD, data, result);
+            if (result != BUS_OKAY)
+              fail($sformatf("counter_read_clear: read-and-clear of %s under traffic in %s ended %s",
+                             counter_name(index), name, bus_result_name(result)));
+            sum[index] += data;
+            reads[index]++;
+            if (data != 32'd0) parts[index]++;
+          end
+          index = (index + 1) % COUNTERS;
+        end
+      end
+    join
+
+    // the last one of each, after the traffic
+    for (int k = 0; k < COUNTERS; k++) begin
+      bus_read(counter_rc_address(k), data);
+      sum[k] += data;
+      reads[k]++;
+      if (data != 32'd0) parts[k]++;
+    end
+
+    text = "";
+    split = 0;
+    for (int k = 0; k < COUNTERS; k++) begin
+      bus_read(counter_address(k), left);
+      text = {text, $sformatf(" %s %0d/%0d in %0d of %0d reads;", counter_name(k), sum[k], model_counters[k],
+                              parts[k], reads[k])};
+      if (parts[k] >= 2) split++;
+      if (sum[k] !== model_counters[k] || left !== 32'd0)
+        fail($sformatf("%s: read-and-clears back to back under traffic in %s add up to %0d over %0d reads, the model's total is %0d; the base offset reads %0d after the last, expected 0",
+                       counter_name(k), name, sum[k], reads[k], model_counters[k], left));
+    end
+    note($sformatf("read-and-clears under traffic in %s, sum/model total per counter:%s", name,
+                   text.substr(0, text.len() - 2)));
+    if (split < RC_SPLIT_MINIMUM)
+      fail($sformatf("counter_read_clear: in %s only %0d counters had their events returned by two or more read-and-clears, expected %0d or more",
+                     name, split, RC_SPLIT_MINIMUM));
+  endtask
+
+  // One access at ADDRESS, a read unless WRITE, against the stream built
+  // last, shifted by SHIFT core cycles as in clear_trial. SEEN is what the
+  // access returns and VALUE what the counter holds at its base offset after
+  // the stream.
+  task automatic rc_trial(input int index, input int shift, input logic write, input logic [15:0] address,
+                          output logic [31:0] seen, output logic [31:0] value,
+                          output int access_cycles, output int stream_lead,
+                          input int bus_start = CLEAR_BUS_START);
+    bus_result_e result;
+    int          start_fab;
+    int          start_core;
+
+    wait_crossing_idle();
+    wait_fab(4);
+    wait_fab_phase();
+    start_core = core_cycle;
+    traffic_cycle = 0;
+    track_next = 0;
+    expected_index = 0;
+    received_count = 0;
+    arm_watchdog(CLEAR_BUS_START * 4 + stub_count + 20 * track_count + DRAIN_CYCLES);
+
+    fork
+      begin
+        wait_core(shift + 1);
+        #(core_period_ns / 4.0);
+        traffic_on = 1'b1;
+      end
+      begin
+        wait_fab(bus_start);
+        start_fab = fab_cycle;
+        bus_transfer(write, address, 32'hFFFF_FFFF, HSIZE_WORD, seen, result);
+        access_cycles = fab_cycle - start_fab;
+        trial_address_cycle = address_core_cycle;
+        trial_address_offset = address_time - address_core_edge;
+      end
+    join
+    if (result != BUS_OKAY)
+      fail($sformatf("counter_read_clear: %s of %s at 0x%03h ended %s", write ? "write" : "read-and-clear",
+                     counter_name(index), address, bus_result_name(result)));
+    wait_traffic_done();
+    stream_lead = line_base - start_core;
+    bus_read(counter_address(index), value);
+  endtask
+
+  // Read-and-clears at six shifts of a one-event stream against the access.
+  // The first shift at which the value returned misses the event puts it in
+  // the access's own core cycle, since each shift moves it by one core cycle.
+  // There the counter must keep it, and at every shift the value returned and
+  // the value left must add up to the one event. Writes to the alias at that
+  // shift and the one before must leave 1 and 0, as at the base offset.
+  task automatic read_clear_counter_trials(input int index, output int hit_shift, output int hit_lead);
+    logic [31:0] seen [CLEAR_SHIFTS];
+    logic [31:0] kept [CLEAR_SHIFTS];
+    logic [31:0] ignored;
+    logic [31:0] value;
+    int          cycles [CLEAR_SHIFTS];
+    int          lead [CLEAR_SHIFTS];
+    int          write_cycles;
+    int          write_lead;
+    string       name;
+    string       returns;
+    string       leaves;
+
+    name = counter_name(index);
+    returns = "";
+    leaves = "";
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(index, clear_event_line[index]);
+      rc_trial(index, shift, 1'b0, counter_rc_address(index), seen[shift], kept[shift], cycles[shift], lead[shift]);
+      if (shift > 0 && lead[shift] != lead[shift - 1] + 1)
+        fail($sformatf("%s: shift %0d started the stream %0d core cycles after the reference edge, shift %0d at %0d",
+                       name, shift, lead[shift], shift - 1, lead[shift - 1]));
+      returns = {returns, $sformatf("%0d", seen[shift])};
+      leaves = {leaves, $sformatf("%0d", kept[shift])};
+    end
+
+    hit_shift = -1;
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++)
+      if (hit_shift < 0 && seen[shift] == 32'd0) hit_shift = shift;
+    hit_lead = hit_shift < 0 ? -1 : lead[hit_shift];
+    note($sformatf("%s: read-and-clears at shifts 0 to %0d return %s and leave %s; the event of stub line %0d comes in the access's cycle at shift %0d, the line going out %0d core cycles after the reference edge",
+                   name, CLEAR_SHIFTS - 1, returns, leaves, clear_event_line[index], hit_shift,
+                   clear_event_line[index] + hit_lead));
+    if (hit_shift <= 0) begin
+      if (hit_shift == 0)
+        fail($sformatf("%s: the read-and-clear returns 0 at shift 0, so no shift puts the event in the access's cycle",
+                       name));
+      else
+        fail($sformatf("%s: the read-and-clear returns the event at every shift, so no shift puts it in the access's cycle",
+                       name));
+      hit_shift = -1;
+      return;
+    end
+
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      if (seen[shift] === 32'(shift < hit_shift) && kept[shift] === 32'(shift >= hit_shift)) continue;
+      if (shift == hit_shift)
+        fail($sformatf("%s: read-and-clear in the core cycle of its event returns %0d and leaves %0d, expected 0 and 1",
+                       name, seen[shift], kept[shift]));
+      else
+        fail($sformatf("%s: read-and-clear at shift %0d returns %0d and leaves %0d, expected %0d and %0d",
+                       name, shift, seen[shift], kept[shift], shift < hit_shift, shift >= hit_shift));
+    end
+
+    for (int shift = hit_shift - 1; shift <= hit_shift; shift++) begin
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(index, clear_event_line[index]);
+      rc_trial(index, shift, 1'b1, counter_rc_address(index), ignored, value, write_cycles, write_lead);
+      if (write_lead != lead[shift])
+        fail($sformatf("%s at shift %0d: stream started %0d core cycles after the reference edge for the write, %0d for the read-and-clear",
+                       name, shift, write_lead, lead[shift]));
+      if (write_cycles != cycles[shift])
+        fail($sformatf("%s at shift %0d: the write to the alias took %0d fabric cycles, the read-and-clear %0d",
+                       name, shift, write_cycles, cycles[shift]));
+      if (value !== 32'(shift == hit_shift))
+        fail($sformatf("%s: write to the alias %s leaves %0d, expected %0d", name,
+                       shift == hit_shift ? "in the core cycle of its event" : "one core cycle after its event",
+                       value, shift == hit_shift));
+    end
+  endtask
+
+  // Stale markers on both lanes in every cycle saturate MARKER_ERRORS_A and
+  // MARKER_ERRORS_B together
+  task automatic saturate_marker_lanes();
+    stub_count = 0;
+    track_count = 0;
+    expected_count = 0;
+    while (stub_count < MAX_STUB_LINES) add_stub_line(1'b1, marker_word(8'd0), 1'b1, marker_word(8'd0));
+
+    // the first marker synchronizes each lane, so two passes give 0xFFFF
+    start_traffic();
+    wait_traffic_done();
+    start_traffic();
+    wait_traffic_done();
+    stub_count = 3;
+    start_traffic();
+    wait_traffic_done();
+    for (int k = SATURATED_COUNTER; k <= SATURATED_COUNTER + 1; k++)
+      bus_check(counter_address(k), 32'hFFFF, {counter_name(k), " after 65538 stale markers"});
+  endtask
+
+  // A saturated counter read and cleared in its event's cycle returns 0xFFFF
+  // and restarts at 1; one read and cleared without an event restarts at 0
+  task automatic read_clear_saturated(input int hit_shift, input int hit_lead);
+    logic [31:0] seen;
+    logic [31:0] value;
+    int          access_cycles;
+    int          lead;
+    int          other;
+
+    other = SATURATED_COUNTER + 1;
+    restart_scenario();
+    saturate_marker_lanes();
+    build_counter_event(SATURATED_COUNTER, clear_event_line[SATURATED_COUNTER]);
+    rc_trial(SATURATED_COUNTER, hit_shift, 1'b0, counter_rc_address(SATURATED_COUNTER), seen, value,
+             access_cycles, lead);
+    if (lead != hit_lead)
+      fail($sformatf("%s at 0xFFFF: stream started %0d core cycles after the reference edge, %0d in the calibration",
+                     counter_name(SATURATED_COUNTER), lead, hit_lead));
+    note($sformatf("%s at 0xFFFF read and cleared in the cycle of a stale marker (shift %0d) returns 0x%04h and leaves %0d",
+                   counter_name(SATURATED_COUNTER), hit_shift, seen, value));
+    if (seen !== 32'hFFFF || value !== 32'd1)
+      fail($sformatf("%s at 0xFFFF: read-and-clear in the core cycle of its event returns 0x%04h and leaves %0d, expected 0xFFFF and 1",
+                     counter_name(SATURATED_COUNTER), seen, value));
+
+    bus_read(counter_rc_address(other), seen);
+    bus_read(counter_address(other), value);
+    note($sformatf("%s at 0xFFFF read and cleared without an event returns 0x%04h and leaves %0d",
+                   counter_name(other), seen, value));
+    if (seen !== 32'hFFFF || value !== 32'd0)
+      fail($sformatf("%s at 0xFFFF: read-and-clear without an event returns 0x%04h and leaves %0d, expected 0xFFFF and 0",
+                     counter_name(other), seen, value));
+  endtask
+
+  // Offsets from 0x100 to 0x1FF other than the aliases, and aliases with a
+  // higher address bit set, read 0 and change no register. Every register that
+  // reads back is compared before and after, with the counters at the totals
+  // of the markers scenario. Then a write to each alias clears its counter.
+  task automatic read_clear_address_map();
+    logic [15:0] watched [$];
+    string       watched_names [$];
+    logic [15:0] unmapped [$];
+    logic [31:0] earlier [$];
+    logic [31:0] data;
+    logic [15:0] higher [10] = '{16'h2C0, 16'h3C0, 16'h5C0, 16'h9C0, 16'h11C0, 16'h21C0, 16'h41C0, 16'h81C0,
+                                 16'h3E4, 16'hFFE4};
+
+    restart_scenario();
+    load_case("markers");
+    configure(1'b1);
+    start_traffic();
+    wait_traffic_done();
+    check_counters(1'b0);
+
+    watched = '{REG_DUP_THRESHOLD, REG_CHI2_CUT_PHI, REG_CHI2_CUT_Z, REG_BIN_SHIFT, REG_CLASS_ENABLE,
+                REG_CONST_ADDR, REG_CONST_WDATA_LO, REG_CONST_WDATA_HI, REG_CONST_RDATA_HI};
+    watched_names = '{"DUP_THRESHOLD", "CHI2_CUT_PHI", "CHI2_CUT_Z", "BIN_SHIFT", "CLASS_ENABLE",
+                      "CONST_ADDR", "CONST_WDATA_LO", "CONST_WDATA_HI", "CONST_RDATA_HI"};
+    for (int layer = 0; layer < 6; layer++) begin
+      watched.push_back(origin_phi_address(layer));
+      watched_names.push_back($sformatf("ORIGIN_PHI_%0d", layer + 1));
+      watched.push_back(origin_z_address(layer));
+      watched_names.push_back($sformatf("ORIGIN_Z_%0d", layer + 1));
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      watched.push_back(counter_address(k));
+      watched_names.push_back(counter_name(k));
+    end
+    foreach (watched[index]) begin
+      bus_read(watched[index], data);
+      earlier.push_back(data);
+    end
+
+    for (int offset = 16'h100; offset < 16'h200; offset += 4)
+      if (offset < REG_TRACKS_IN_RC || offset > counter_rc_address(COUNTERS - 1)) unmapped.push_back(16'(offset));
+    foreach (higher[index]) unmapped.push_back(higher[index]);
+    foreach (unmapped[index]) begin
+      bus_write(unmapped[index], 32'hFFFF_FFFF);
+      bus_check(unmapped[index], 32'h0, "unmapped offset after a write");
+    end
+    note($sformatf("%0d unmapped offsets from 0x100 to 0x1FC and %0d aliases with a higher address bit written and read",
+                   unmapped.size() - 10, 10));
+
+    foreach (watched[index]) begin
+      bus_read(watched[index], data);
+      if (data !== earlier[index])
+        fail($sformatf("%s (0x%03h) reads 0x%08h after writes and reads at unmapped offsets, 0x%08h before",
+                       watched_names[index], watched[index], data, earlier[index]));
+    end
+
+    for (int k = 0; k < COUNTERS; k++) begin
+      bus_write(counter_rc_address(k), 32'h0000_0001);
+      bus_check(counter_address(k), 32'h0, {counter_name(k), " after a write to its alias"});
+    end
+  endtask
+
+  // A read-and-clear, a clearing write at the base offset and a read-and-clear
+  // on MARKER_ERRORS_A, which counts every cycle, back to back or IDLE fabric
+  // cycles apart. The write drops only the events from the first
+  // read-and-clear's cycle to its own, back to back the documented
+  // read-to-clear gap, and the second read-and-clear returns only those from
+  // the write's cycle to its own.
+  task automatic read_clear_beside_write(input int bus_delay, input int idle);
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] ignored;
+    logic [31:0] remaining;
+    bus_result_e result [3];
+    int          address_cycle [3];
+    string       place [3];
+    int          acts [3];
+    int          dropped;
+    int          expected;
+    string       spacing;
+
+    restart_scenario();
+    compare_mode = COMPARE_FRAMING;
+    stub_count = 0;
+    track_count = 0;
+    expected_count = 0;
+    repeat (STALE_MARKERS) add_stub_line(1'b1, marker_word(8'd0), 1'b0, '0);
+
+    wait_crossing_idle();
+    wait_fab(4);
+    wait_fab_phase();
+    traffic_cycle = 0;
+    track_next = 0;
+    expected_index = 0;
+    received_count = 0;
+    arm_watchdog(CLEAR_BUS_START * 4 + stub_count + DRAIN_CYCLES);
+    fork
+      begin
+        wait_core(1);
+        #(core_period_ns / 4.0);
+        traffic_on = 1'b1;
+      end
+      begin
+        wait_fab(CLEAR_BUS_START + bus_delay);
+        bus_transfer(1'b0, counter_rc_address(SATURATED_COUNTER), 32'h0, HSIZE_WORD, first, result[0]);
+        address_cycle[0] = address_core_cycle;
+        place[0] = edge_place(address_time - address_core_edge);
+        wait_fab(idle);
+        bus_transfer(1'b1, counter_address(SATURATED_COUNTER), 32'hFFFF_FFFF, HSIZE_WORD, ignored, result[1]);
+        address_cycle[1] = address_core_cycle;
+        place[1] = edge_place(address_time - address_core_edge);
+        wait_fab(idle);
+        bus_transfer(1'b0, counter_rc_address(SATURATED_COUNTER), 32'h0, HSIZE_WORD, second, result[2]);
+        address_cycle[2] = address_core_cycle;
+        place[2] = edge_place(address_time - address_core_edge);
+      end
+    join
+    wait_traffic_done();
+    bus_read(counter_address(SATURATED_COUNTER), remaining);
+
+    if (result[0] != BUS_OKAY || result[1] != BUS_OKAY || result[2] != BUS_OKAY)
+      fail($sformatf("MARKER_ERRORS_A: read-and-clear ended %s, the clearing write after it %s, the read-and-clear after that %s",
+                     bus_result_name(result[0]), bus_result_name(result[1]), bus_result_name(result[2])));
+
+    // core cycle of each access, from the documented access cycles
+    for (int step = 0; step < 3; step++)
+      acts[step] = address_cycle[step] + (place[step] == "late" ? ACCESS_CYCLE_LATE : ACCESS_CYCLE_EARLY);
+
+    // the first marker synchronizes lane A
+    dropped = STALE_MARKERS - 1 - int'(first) - int'(second) - int'(remaining);
+    spacing = idle == 0 ? "back to back"
+            : idle == 1 ? "with an idle fabric cycle between them"
+            : $sformatf("with %0d idle fabric cycles between them", idle);
+    note($sformatf("MARKER_ERRORS_A with a stale marker every cycle, accesses %s: read-and-clear with its address phase %s returns %0d, clearing write (%s) drops %0d, read-and-clear (%s) returns %0d, %0d left",
+                   spacing, place[0], first, place[1], dropped, place[2], second, remaining));
+    if (first == 32'd0 || remaining <= 32'd1) begin
+      fail("MARKER_ERRORS_A: the read-and-clears and the clearing write do not all fall inside the stale markers");
+      return;
+    end
+    if (idle == 0) begin
+      expected = place[0] == "late" ? READ_CLEAR_GAP_LATE : READ_CLEAR_GAP_EARLY;
+      $display("FIGURE read_and_clear_to_clear_gap_%s_edge %0d", place[0], dropped);
+      $display("FIGURE clear_to_read_and_clear_gap_%s_edge %0d", place[1], second);
+    end else begin
+      expected = acts[1] - acts[0];
+    end
+    if (dropped != expected || dropped != acts[1] - acts[0])
+      fail($sformatf("MARKER_ERRORS_A: a clearing write after a read-and-clear with its address phase %s in a core cycle, %s, drops %0d events, expected the %0d since the read-and-clear's cycle",
+                     place[0], spacing, dropped, expected));
+    if (int'(second) != acts[2] - acts[1])
+      fail($sformatf("MARKER_ERRORS_A: a read-and-clear after a clearing write with its address phase %s in a core cycle, %s, returns %0d, expected the %0d events since the write's cycle",
+                     place[1], spacing, second, acts[2] - acts[1]));
+  endtask
+
+  // Read-and-clears of TRACKS_IN find the first core edge after the address
+  // phase whose accepted track the value returned misses. That edge is the
+  // access's own cycle: there the counter keeps the track, and one shift
+  // earlier the access returns it and leaves 0.
+  task automatic measure_read_clear_cycle(input int bus_delay, output string place,
+                                          output int access_edge, output int edge_shift);
+    logic [31:0] seen [CLEAR_SHIFTS];
+    logic [31:0] kept [CLEAR_SHIFTS];
+    int          taken [CLEAR_SHIFTS];
+    realtime     offset;
+    int          cycles;
+    int          lead;
+    int          line;
+    int          expected;
+    string       reads;
+
+    line = clear_event_line[0] + $rtoi(bus_delay * FAB_PERIOD_NS / core_period_ns);
+    reads = "";
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(0, line);
+      accept_core_cycle[1] = -1;
+      rc_trial(0, shift, 1'b0, counter_rc_address(0), seen[shift], kept[shift], cycles, lead,
+               CLEAR_BUS_START + bus_delay);
+      offset = trial_address_offset;
+      taken[shift] = accept_core_cycle[1] < 0 ? -1 : accept_core_cycle[1] - trial_address_cycle + 1;
+      reads = {reads, $sformatf(" %0d", taken[shift])};
+    end
+
+    place = edge_place(offset);
+    access_edge = -1;
+    edge_shift = -1;
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++)
+      if (edge_shift < 0 && seen[shift] == 32'd0) edge_shift = shift;
+    note($sformatf("TRACKS_IN read-and-clears with the address phase %0.3f ns into a core cycle: tracks taken at core edges%s after it, the value returned misses them from shift %0d",
+                   offset, reads, edge_shift));
+    if (edge_shift <= 0) begin
+      fail($sformatf("TRACKS_IN: no shift puts the track in the cycle of a read-and-clear with the address phase %s in a core cycle",
+                     place));
+      return;
+    end
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      if (seen[shift] !== 32'(shift < edge_shift) || kept[shift] !== 32'(shift >= edge_shift))
+        fail($sformatf("TRACKS_IN: read-and-clear with the track taken at core edge %0d after its address phase returns %0d and leaves %0d, expected %0d and %0d",
+                       taken[shift], seen[shift], kept[shift], shift < edge_shift, shift >= edge_shift));
+      if (shift > 0 && taken[shift] != taken[shift - 1] + 1)
+        fail($sformatf("TRACKS_IN: shift %0d took the track at core edge %0d after the address phase, shift %0d at %0d",
+                       shift, taken[shift], shift - 1, taken[shift - 1]));
+    end
+    access_edge = taken[edge_shift];
+
+    expected = place == "late" ? ACCESS_CYCLE_LATE : ACCESS_CYCLE_EARLY;
+    $display("FIGURE read_and_clear_cycle_%s_edge %0d", place, access_edge);
+    if (access_edge != expected)
+      fail($sformatf("a read-and-clear with its address phase %s in a core cycle acts in core cycle %0d after it, expected %0d as any counter access",
+                     place, access_edge, expected));
+  endtask
+
+  // A read-and-clear of TRACKS_IN in the first cycle of a core reset alone,
+  // with the event of the track taken at the reset's first clk_core edge, as
+  // in reset_clear_trial. The reset wins: the access ends with ERROR, and the
+  // counter is 0. After a functional reset the first access, a read-and-clear
+  // sampled in the first core cycle after the release, ends with ERROR until
+  // the crossing is idle and then returns the events since the release, none.
+  task automatic read_clear_reset_trial(input int shift, input int access_edge, input bit one_cycle);
+    bus_result_e rc_result;
+    logic [31:0] ignored;
+    logic [31:0] value;
+    logic [31:0] left;
+    logic [31:0] status;
+    realtime     first_time;
+    int          first_cycle;
+    int          edges;
+    int          target;
+    int          errors;
+    string       mode;
+
+    mode = one_cycle ? "one-cycle core reset in scan mode" : "core reset";
+    restart_scenario();
+    compare_mode = COMPARE_FRAMING;
+    build_counter_event(0, clear_event_line[0]);
+    wait_crossing_idle();
+    if (one_cycle) begin
+      @(negedge clk_fab);
+      scan_mode = 1'b1;
+    end
+    wait_fab(4);
+    wait_fab_phase();
+    traffic_cycle = 0;
+    track_next = 0;
+    expected_index = 0;
+    received_count = 0;
+    accept_core_cycle[1] = -1;
+    bus_address_taken = 1'b0;
+    arm_watchdog(CLEAR_BUS_START * 4 + stub_count + CORE_RESET_CYCLES + DRAIN_CYCLES);
+
+    fork
+      begin
+        wait_core(shift + 1);
+        #(core_period_ns / 4.0);
+        traffic_on = 1'b1;
+      end
+      begin
+        wait_fab(CLEAR_BUS_START);
+        bus_transfer(1'b0, counter_rc_address(0), 32'h0, HSIZE_WORD, ignored, rc_result);
+      end
+      begin
+        wait (bus_address_taken);
+        target = address_core_cycle + access_edge - 1;
+        wait (core_cycle == target);
+        #(CORE_RESET_PHASE * core_period_ns);
+        assert_core_reset();
+        if (one_cycle) begin
+          @(posedge clk_core);
+          #(core_period_ns / 2.0);
+          rst_core_n = 1'b1;
+        end
+      end
+    join
+
+    if (accept_core_cycle[1] != target)
+      fail($sformatf("TRACKS_IN: %s planned with the track taken at its first clk_core edge, taken %0d edges after it",
+                     mode, accept_core_cycle[1] - target));
+
+    if (one_cycle) begin
+      note($sformatf("read-and-clear in the cycle of a %s ended %s", mode, bus_result_name(rc_result)));
+      wait_core(4);
+      @(negedge clk_fab);
+      scan_mode = 1'b0;
+      @(posedge clk_fab);
+      read_after_reset(counter_rc_address(0), value, errors, first_cycle, first_time);
+    end else begin
+      if (rc_result != BUS_ERROR)
+        fail($sformatf("read-and-clear of TRACKS_IN cut off by a core reset ended %s, expected ERROR",
+                       bus_result_name(rc_result)));
+      wait_core(CORE_RESET_CYCLES);
+      release_and_read(counter_rc_address(0), value, errors, edges);
+      note($sformatf("TRACKS_IN read-and-clear sampled %0d clk_core edges after the pin rose: %0d ERROR responses, then OKAY",
+                     edges, errors));
+      if (edges != RELEASE_EDGES)
+        fail($sformatf("the first read-and-clear after the core reset was sampled %0d clk_core edges after the pin rose, not in the first core cycle after the release (%0d)",
+                       edges, RELEASE_EDGES));
+    end
+    bus_read(counter_address(0), left);
+
+    note($sformatf("TRACKS_IN after a read-and-clear in the first cycle of a %s, with its event: the first read-and-clear after it returns %0d and leaves %0d",
+                   mode, value, left));
+    if (value !== 32'd0 || left !== 32'd0)
+      fail($sformatf("TRACKS_IN: read-and-clear in the first cycle of a %s, with its event, then the first read-and-clear after the reset returns %0d and leaves %0d, expected 0 and 0",
+                     mode, value, left));
+    bus_read(REG_STATUS, status);
+    if (status[1:0] != 2'b00)
+      fail($sformatf("STATUS 0x%08h after the %s, expected 0", status, mode));
+    wait_traffic_done();
+  endtask
+
+  task automatic run_counter_read_clear();
+    int    hit_shift [COUNTERS];
+    int    hit_lead [COUNTERS];
+    string place;
+    string other_place;
+    int    access_edge;
+    int    other_edge;
+    int    edge_shift;
+    int    other_shift;
+
+    bus_check(REG_ID, ID_VALUE, "ID");
+
+    // back to back under traffic, every counter with events in some scenario
+    foreach (rc_cases[index]) begin
+      if (index > 0) restart_scenario();
+      read_clear_series(rc_cases[index]);
+    end
+
+    // in the core cycle of each counter's event
+    restart_scenario();
+    load_case("dup_chain");
+    configure(1'b1);
+    for (int index = 0; index < COUNTERS; index++)
+      read_clear_counter_trials(index, hit_shift[index], hit_lead[index]);
+
+    // saturated
+    if (hit_shift[SATURATED_COUNTER] >= 0)
+      read_clear_saturated(hit_shift[SATURATED_COUNTER], hit_lead[SATURATED_COUNTER]);
+
+    // unmapped offsets, and writes to the aliases
+    read_clear_address_map();
+
+    // beside a clearing write at the base offset, at both places of the
+    // fabric edge, and one fabric cycle apart, which puts the write late
+    for (int delay = 0; delay < 2; delay++) read_clear_beside_write(delay, 0);
+    read_clear_beside_write(0, 1);
+
+    // access cycle at both places, then the core reset
+    measure_read_clear_cycle(0, place, access_edge, edge_shift);
+    measure_read_clear_cycle(1, other_place, other_edge, other_shift);
+    if (place == other_place)
+      fail($sformatf("a bus start one fabric cycle later leaves the address phase %s in a core cycle", place));
+    if (access_edge >= 0) begin
+      read_clear_reset_trial(edge_shift, access_edge, 1'b0);
+      read_clear_reset_trial(edge_shift, access_edge, 1'b1);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // framing: events 5, 6 and 7 with two, no and one track, first with the
   // output always ready, then with trk_out_ready toggling every cycle. The
   // constant SRAMs keep their contents through the core reset between the
@@ -2737,6 +3366,7 @@
       "fab_reset":     run_fab_reset();
       "registers":     run_registers();
       "counter_clear": run_counter_clear();
+      "counter_read_clear": run_counter_read_clear();
       "random":        run_random(seed);
       "random_1":      run_random(1);
       "random_2":      run_random(2);
--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -25,8 +25,10 @@
   localparam logic [15:0] REG_MARKER_ERRORS_B = 16'h0DC;
   localparam logic [15:0] REG_MARKER_ERRORS_T = 16'h0E0;
   localparam logic [15:0] REG_EMPTY_TRACKS    = 16'h0E4;
+  // read-and-clear aliases, each counter at its offset plus 0x100
+  localparam logic [15:0] REG_TRACKS_IN_RC    = 16'h1C0;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4602;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4603;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
@@ -48,6 +50,10 @@
     return REG_TRACKS_IN + 16'(4 * index);
   endfunction
 
+  function automatic logic [15:0] counter_rc_address(int index);
+    return REG_TRACKS_IN_RC + 16'(4 * index);
+  endfunction
+
   function automatic logic [15:0] origin_phi_address(int layer);
     return REG_ORIGIN_BASE + 16'(8 * layer);
   endfunction
