--- a/design.json
+++ b/design.json
@@ -75,7 +75,7 @@
       "+test=contract,contract_late,contract_bus",
       "+test=core_reset",
       "+test=fab_reset",
-      "+test=registers,sparse_backpressure",
+      "+test=registers,counter_clear,sparse_backpressure",
       "+test=random_1,random_2"
     ]
   },
--- a/tb/trf_slice_tb.sv
+++ b/tb/trf_slice_tb.sv
@@ -2012,6 +2012,314 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // counter_clear: a clearing write in the core cycle of its counter's event
+  // leaves 1, also at saturation, and a write without an event leaves 0
+  //
+  // Every access starts CLEAR_BUS_START fabric cycles after a clk_fab edge of
+  // the same phase, and the stream that makes the event starts SHIFT core
+  // cycles after that edge, so each shift moves the event one core cycle
+  // against the access. The first shift whose read misses the event puts it
+  // in the access's own cycle. We assume that a read and a write started at
+  // the same time act in the same core cycle, since both take the same
+  // request path through the crossing. The bench checks that both take the
+  // same number of fabric cycles, and the read and the clear of each shift
+  // must add up to the one event, which fails if the write acts a cycle off
+  // the read.
+
+  localparam int CLEAR_SHIFTS = 6;
+  localparam int CLEAR_BUS_START = 14;
+  localparam int SATURATED_COUNTER = 6;
+  localparam int FIT_CLASS = 8;
+
+  // stub line of each counter's event, so that the access meets it at the
+  // middle shift
+  int clear_event_line [COUNTERS] = '{53, 23, 17, 50, 50, 48, 52, 52, 52, 48};
+
+  int fab_cycle = 0;
+
+  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;
+
+  function automatic logic [39:0] marker_word(logic [7:0] tag);
+    return {2'd3, tag, 30'h0};
+  endfunction
+
+  function automatic logic [39:0] stub_word(logic [1:0] code, int value);
+    return {code, 4'h0, 17'(value), 17'(value + 50)};
+  endfunction
+
+  function automatic logic [63:0] end_word(logic [7:0] tag);
+    return {2'b00, 1'b1, tag, 5'd0, 6'd0, 42'd0};
+  endfunction
+
+  function automatic logic [63:0] track_word(logic last, logic [5:0] mask);
+    return {2'b00, last, 8'd1, 5'(FIT_CLASS), mask, 42'd0};
+  endfunction
+
+  function automatic void idle_lines_until(int line);
+    while (stub_count < line) add_stub_line(1'b0, '0, 1'b0, '0);
+  endfunction
+
+  function automatic void expect_end_word(logic [7:0] tag);
+    expected_words[expected_count++] = {64'h0, 4'h0, 4'h0, 6'h0, 5'h0, 5'h0, tag};
+  endfunction
+
+  // Hand-made streams with one event of counter INDEX, from stub line LINE or
+  // a track word offered from it. Line 0 synchronizes the streams at tag 0,
+  // except for the stub drops, which put one lane two events behind the
+  // other as run_slot_events does. Tracks of event 1 use the constants of
+  // FIT_CLASS, loaded from dup_chain.
+  function automatic void build_counter_event(int index, int line);
+    stub_count = 0;
+    track_count = 0;
+    expected_count = 0;
+
+    // synchronizing lines
+    if (index == 3) begin
+      add_stub_line(1'b0, '0, 1'b1, marker_word(8'd10));
+      add_stub_line(1'b0, '0, 1'b1, marker_word(8'd11));
+      add_stub_line(1'b1, marker_word(8'd9), 1'b0, '0);
+      add_track(0, end_word(8'd11));
+    end else if (index == 4) begin
+      add_stub_line(1'b1, marker_word(8'd10), 1'b0, '0);
+      add_stub_line(1'b1, marker_word(8'd11), 1'b0, '0);
+      add_stub_line(1'b0, '0, 1'b1, marker_word(8'd9));
+      add_track(0, end_word(8'd11));
+    end else begin
+      add_stub_line(1'b1, marker_word(8'd0), 1'b1, marker_word(8'd0));
+      add_track(0, end_word(8'd0));
+    end
+
+    // the event
+    case (index)
+      0: add_track(line, track_word(1'b0, 6'h01));
+      1: begin
+        add_stub_line(1'b1, stub_word(2'd0, 100), 1'b0, '0);
+        add_stub_line(1'b1, marker_word(8'd1), 1'b1, marker_word(8'd1));
+        add_track(line, track_word(1'b1, 6'h01));
+        expect_end_word(8'd1);
+      end
+      2: begin
+        // two equal tracks, so the second is a duplicate of the first
+        add_stub_line(1'b1, stub_word(2'd0, 100), 1'b1, stub_word(2'd0, 400));
+        add_stub_line(1'b1, stub_word(2'd1, 200), 1'b0, '0);
+        add_stub_line(1'b1, stub_word(2'd2, 300), 1'b0, '0);
+        add_stub_line(1'b1, marker_word(8'd1), 1'b1, marker_word(8'd1));
+        add_track(line, track_word(1'b0, 6'h0F));
+        add_track(line, track_word(1'b1, 6'h0F));
+        expect_end_word(8'd1);
+      end
+      3: begin
+        idle_lines_until(line);
+        add_stub_line(1'b1, stub_word(2'd0, 100), 1'b0, '0);
+      end
+      4: begin
+        idle_lines_until(line);
+        add_stub_line(1'b0, '0, 1'b1, stub_word(2'd0, 100));
+      end
+      5, 9: begin
+        // a track of six layers in an event without stubs
+        add_stub_line(1'b1, marker_word(8'd1), 1'b1, marker_word(8'd1));
+        add_track(line, track_word(1'b1, 6'h3F));
+        expect_end_word(8'd1);
+      end
+      6: begin
+        idle_lines_until(line);
+        add_stub_line(1'b1, marker_word(8'd0), 1'b0, '0);
+      end
+      7: begin
+        idle_lines_until(line);
+        add_stub_line(1'b0, '0, 1'b1, marker_word(8'd0));
+      end
+      default: add_track(line, end_word(8'd0));
+    endcase
+    idle_lines_until(line + 4);
+  endfunction
+
+  // At 3.5 core cycles per fabric cycle the clocks repeat their phase every
+  // two fabric cycles
+  task automatic wait_fab_phase();
+    do @(posedge clk_fab); while (fab_cycle % 2 != 0);
+  endtask
+
+  task automatic wait_crossing_idle();
+    logic [31:0] status;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      bus_read(REG_STATUS, status);
+      if (status[1:0] == 2'b00) return;
+    end
+    fail("counter_clear: the crossing is still busy 16 STATUS reads after the last access");
+  endtask
+
+  // One access to counter INDEX against the stream built last, shifted by
+  // SHIFT core cycles; VALUE is what the counter holds after the stream
+  task automatic clear_trial(input int index, input int shift, input bit clear,
+                             output logic [31:0] seen, output logic [31:0] value,
+                             output int access_cycles, output int stream_lead);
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
+    // The stream starts a quarter period after a core edge, so its first line
+    // goes out on the next edge whatever the order of processes at the edge
+    fork
+      begin
+        wait_core(shift + 1);
+        #(core_period_ns / 4.0);
+        traffic_on = 1'b1;
+      end
+      begin
+        wait_fab(CLEAR_BUS_START);
+        start_fab = fab_cycle;
+        bus_transfer(clear, counter_address(index), 32'hFFFF_FFFF, HSIZE_WORD, seen, result);
+        access_cycles = fab_cycle - start_fab;
+      end
+    join
+    if (result != BUS_OKAY)
+      fail($sformatf("counter_clear: %s of %s ended %s", clear ? "clearing write" : "read",
+                     counter_name(index), bus_result_name(result)));
+    wait_traffic_done();
+    stream_lead = line_base - start_core;
+    bus_read(counter_address(index), value);
+  endtask
+
+  // Read trials find the shift at which the event comes in the access's
+  // cycle, then clear trials at every shift must keep exactly the events
+  // that the read did not see
+  task automatic clear_counter_trials(input int index, output int hit_shift, output int hit_lead);
+    logic [31:0] seen [CLEAR_SHIFTS];
+    logic [31:0] kept [CLEAR_SHIFTS];
+    logic [31:0] value;
+    int          read_cycles [CLEAR_SHIFTS];
+    int          clear_cycles [CLEAR_SHIFTS];
+    int          lead [CLEAR_SHIFTS];
+    int          lead_clear;
+    string       name;
+    string       reads;
+    string       clears;
+
+    name = counter_name(index);
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(index, clear_event_line[index]);
+      clear_trial(index, shift, 1'b0, seen[shift], value, read_cycles[shift], lead[shift]);
+      if (value !== 32'd1)
+        fail($sformatf("%s reads %0d after the stream at shift %0d, expected its one event", name, value, shift));
+      bus_write(counter_address(index), 32'hFFFF_FFFF);
+      bus_check(counter_address(index), 32'h0, {name, " after a clearing write without an event"});
+
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(index, clear_event_line[index]);
+      clear_trial(index, shift, 1'b1, value, kept[shift], clear_cycles[shift], lead_clear);
+      if (lead_clear != lead[shift])
+        fail($sformatf("%s at shift %0d: stream started %0d core cycles after the reference edge for the clear, %0d for the read",
+                       name, shift, lead_clear, lead[shift]));
+      if (shift > 0 && lead[shift] != lead[shift - 1] + 1)
+        fail($sformatf("%s: shift %0d started the stream %0d core cycles after the reference edge, shift %0d at %0d",
+                       name, shift, lead[shift], shift - 1, lead[shift - 1]));
+      if (clear_cycles[shift] != read_cycles[shift])
+        fail($sformatf("%s at shift %0d: the clearing write took %0d fabric cycles, the read %0d",
+                       name, shift, clear_cycles[shift], read_cycles[shift]));
+    end
+
+    // calibration
+    hit_shift = -1;
+    reads = "";
+    clears = "";
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      if (hit_shift < 0 && seen[shift] == 32'd0) hit_shift = shift;
+      reads = {reads, $sformatf("%0d", seen[shift])};
+      clears = {clears, $sformatf("%0d", kept[shift])};
+    end
+    hit_lead = hit_shift < 0 ? -1 : lead[hit_shift];
+    note($sformatf("%s: reads at shifts 0 to %0d see %s, clears leave %s; the event of stub line %0d comes in the access's cycle at shift %0d, the line going out %0d core cycles after the reference edge",
+                   name, CLEAR_SHIFTS - 1, reads, clears, clear_event_line[index], hit_shift,
+                   clear_event_line[index] + hit_lead));
+    if (hit_shift <= 0) begin
+      if (hit_shift == 0)
+        fail($sformatf("%s: the read misses the event at shift 0, so no shift puts it in the access's cycle", name));
+      else
+        fail($sformatf("%s: the read sees the event at every shift, so no shift puts it in the access's cycle", name));
+      hit_shift = -1;
+      return;
+    end
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++)
+      if (seen[shift] !== 32'(shift < hit_shift))
+        fail($sformatf("%s: the read at shift %0d sees %0d events, expected %0d", name, shift, seen[shift],
+                       shift < hit_shift));
+
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++)
+      if (seen[shift] + kept[shift] !== 32'd1) begin
+        if (shift == hit_shift)
+          fail($sformatf("%s: clearing write in the core cycle of its event leaves %0d, expected 1", name, kept[shift]));
+        else
+          fail($sformatf("%s: clearing write at shift %0d leaves %0d, expected %0d", name, shift, kept[shift],
+                         1 - seen[shift]));
+      end
+  endtask
+
+  // MARKER_ERRORS_A counts one stale marker per cycle
+  task automatic saturate_marker_errors();
+    stub_count = 0;
+    track_count = 0;
+    expected_count = 0;
+    while (stub_count < MAX_STUB_LINES) add_stub_line(1'b1, marker_word(8'd0), 1'b0, '0);
+
+    // the first marker synchronizes lane A, so two passes give 0xFFFF
+    start_traffic();
+    wait_traffic_done();
+    start_traffic();
+    wait_traffic_done();
+    bus_check(counter_address(SATURATED_COUNTER), 32'hFFFF, "MARKER_ERRORS_A after 65535 stale markers");
+    stub_count = 3;
+    start_traffic();
+    wait_traffic_done();
+    bus_check(counter_address(SATURATED_COUNTER), 32'hFFFF, "MARKER_ERRORS_A after 65538 stale markers");
+  endtask
+
+  task automatic run_counter_clear();
+    int          hit_shift [COUNTERS];
+    int          hit_lead [COUNTERS];
+    logic [31:0] seen;
+    logic [31:0] value;
+    int          access_cycles;
+    int          lead;
+
+    bus_check(REG_ID, ID_VALUE, "ID");
+    load_case("dup_chain");
+    configure(1'b1);
+
+    for (int index = 0; index < COUNTERS; index++)
+      clear_counter_trials(index, hit_shift[index], hit_lead[index]);
+
+    // saturated counter, cleared in its event's cycle
+    if (hit_shift[SATURATED_COUNTER] < 0) return;
+    restart_scenario();
+    saturate_marker_errors();
+    build_counter_event(SATURATED_COUNTER, clear_event_line[SATURATED_COUNTER]);
+    clear_trial(SATURATED_COUNTER, hit_shift[SATURATED_COUNTER], 1'b1, seen, value, access_cycles, lead);
+    if (lead != hit_lead[SATURATED_COUNTER])
+      fail($sformatf("MARKER_ERRORS_A at 0xFFFF: stream started %0d core cycles after the reference edge, %0d in the calibration",
+                     lead, hit_lead[SATURATED_COUNTER]));
+    note($sformatf("MARKER_ERRORS_A at 0xFFFF cleared in the cycle of a stale marker (shift %0d) reads %0d",
+                   hit_shift[SATURATED_COUNTER], value));
+    if (value !== 32'd1)
+      fail($sformatf("MARKER_ERRORS_A: clearing write at 0xFFFF in the core cycle of its event leaves %0d, expected 1",
+                     value));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // framing: events 5, 6 and 7 with two, no and one track, first with the
   // output always ready, then with trk_out_ready toggling every cycle. The
   // constant SRAMs keep their contents through the core reset between the
@@ -2097,6 +2405,7 @@
       "core_reset":    run_core_reset();
       "fab_reset":     run_fab_reset();
       "registers":     run_registers();
+      "counter_clear": run_counter_clear();
       "random":        run_random(seed);
       "random_1":      run_random(1);
       "random_2":      run_random(2);
--- a/tb/trf_tb_pkg.sv
+++ b/tb/trf_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] REG_MARKER_ERRORS_T = 16'h0E0;
   localparam logic [15:0] REG_EMPTY_TRACKS    = 16'h0E4;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4602;
   localparam int          COUNTERS = 10;
 
   function automatic string counter_name(int index);
