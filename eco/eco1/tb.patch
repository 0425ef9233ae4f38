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
@@ -242,7 +242,10 @@
   // AHB-Lite master: single NONSEQ transfers, each started right after a
   // clk_fab edge and ended at the edge that samples hreadyout high
 
-  logic bus_address_taken = 1'b0;
+  logic    bus_address_taken = 1'b0;
+  int      address_core_cycle = 0;
+  realtime address_time = 0.0;
+  realtime address_core_edge = 0.0;
 
   task automatic bus_transfer(input logic write, input logic [15:0] address,
                               input logic [31:0] write_data, input logic [2:0] size,
@@ -274,6 +277,9 @@
       end
     end while (!ahb_hready);
     bus_address_taken = 1'b1;
+    address_core_cycle = core_cycle;
+    address_time = $realtime;
+    address_core_edge = core_edge_time;
     ahb_hsel   <= 1'b0;
     ahb_htrans <= HTRANS_IDLE;
     ahb_hwdata <= write ? write_data : 32'h0;
@@ -769,7 +775,7 @@
     if (!rst_core_n) begin
       if ($realtime > core_reset_time) core_reset_edges++;
     end else if (core_reset_edges > 0) begin
-      if (core_reset_edges < RESET_EDGES_CHECKED)
+      if (core_reset_edges < RESET_EDGES_CHECKED && !scan_mode)
         fail($sformatf("rst_core_n released after %0d clk_core edges, too early to check the outputs in reset",
                        core_reset_edges));
       core_resets_checked++;
@@ -2012,6 +2018,639 @@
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
+  int      trial_address_cycle = 0;
+  realtime trial_address_offset = 0.0;
+
+  // One access to counter INDEX against the stream built last, shifted by
+  // SHIFT core cycles; VALUE is what the counter holds after the stream
+  task automatic clear_trial(input int index, input int shift, input bit clear,
+                             output logic [31:0] seen, output logic [31:0] value,
+                             output int access_cycles, output int stream_lead,
+                             input int bus_start = CLEAR_BUS_START);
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
+        wait_fab(bus_start);
+        start_fab = fab_cycle;
+        bus_transfer(clear, counter_address(index), 32'hFFFF_FFFF, HSIZE_WORD, seen, result);
+        access_cycles = fab_cycle - start_fab;
+        trial_address_cycle = address_core_cycle;
+        trial_address_offset = address_time - address_core_edge;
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
+  // ---------------------------------------------------------------------------
+  // Where a counter access acts. At the nominal periods seven core periods
+  // last two fabric periods, so the fabric edges alternate between two places
+  // in the core cycle, and a bus start one fabric cycle later moves the
+  // address phase from one to the other.
+
+  localparam int ACCESS_CYCLE_EARLY = 6;
+  localparam int ACCESS_CYCLE_LATE = 7;
+  localparam int READ_CLEAR_GAP_EARLY = 21;
+  localparam int READ_CLEAR_GAP_LATE = 24;
+  localparam int STALE_MARKERS = 200;
+
+  function automatic string edge_place(realtime offset);
+    return offset > core_period_ns / 2.0 ? "late" : "early";
+  endfunction
+
+  // Read trials on TRACKS_IN find the first core edge after the address
+  // phase whose accepted track the read misses. A clear must keep the track
+  // of that edge and not the one of the edge before.
+  task automatic measure_access_cycle(input int bus_delay, output string place,
+                                      output int access_edge, output int edge_shift);
+    logic [31:0] seen [CLEAR_SHIFTS];
+    int          taken [CLEAR_SHIFTS];
+    logic [31:0] value;
+    logic [31:0] ignored;
+    realtime     offset;
+    int          cycles;
+    int          lead;
+    int          line;
+    int          expected;
+    string       reads;
+
+    // the event moves with the bus start
+    line = clear_event_line[0] + $rtoi(bus_delay * FAB_PERIOD_NS / core_period_ns);
+    reads = "";
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(0, line);
+      accept_core_cycle[1] = -1;
+      clear_trial(0, shift, 1'b0, seen[shift], value, cycles, lead, CLEAR_BUS_START + bus_delay);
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
+    note($sformatf("TRACKS_IN reads with the address phase %0.3f ns into a core cycle: tracks taken at core edges%s after it, the read misses them from shift %0d",
+                   offset, reads, edge_shift));
+    if (edge_shift <= 0) begin
+      fail($sformatf("TRACKS_IN: no shift puts the track in the cycle of a read with the address phase %s in a core cycle",
+                     place));
+      return;
+    end
+    for (int shift = 0; shift < CLEAR_SHIFTS; shift++) begin
+      if (seen[shift] !== 32'(shift < edge_shift))
+        fail($sformatf("TRACKS_IN: the read at shift %0d sees %0d tracks, expected %0d", shift, seen[shift],
+                       shift < edge_shift));
+      if (shift > 0 && taken[shift] != taken[shift - 1] + 1)
+        fail($sformatf("TRACKS_IN: shift %0d took the track at core edge %0d after the address phase, shift %0d at %0d",
+                       shift, taken[shift], shift - 1, taken[shift - 1]));
+    end
+    access_edge = taken[edge_shift];
+
+    for (int shift = edge_shift - 1; shift <= edge_shift; shift++) begin
+      restart_scenario();
+      compare_mode = COMPARE_FRAMING;
+      build_counter_event(0, line);
+      clear_trial(0, shift, 1'b1, ignored, value, cycles, lead, CLEAR_BUS_START + bus_delay);
+      if (value !== 32'(shift == edge_shift))
+        fail($sformatf("TRACKS_IN: clearing write with the track taken at core edge %0d after its address phase leaves %0d, expected %0d",
+                       taken[shift], value, shift == edge_shift));
+    end
+
+    expected = place == "late" ? ACCESS_CYCLE_LATE : ACCESS_CYCLE_EARLY;
+    $display("FIGURE access_cycle_%s_edge %0d", place, access_edge);
+    if (access_edge != expected)
+      fail($sformatf("a counter access with its address phase %s in a core cycle acts in core cycle %0d after it, expected %0d",
+                     place, access_edge, expected));
+  endtask
+
+  // A stale marker in every core cycle makes MARKER_ERRORS_A count every
+  // cycle, so the events that neither the read nor the clear right after it
+  // sees are the core cycles from the read's to the clear's
+  task automatic measure_read_clear_gap(input int bus_delay);
+    logic [31:0] seen;
+    logic [31:0] ignored;
+    logic [31:0] remaining;
+    bus_result_e read_result;
+    bus_result_e clear_result;
+    realtime     offset;
+    string       place;
+    int          gap;
+    int          expected;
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
+        bus_transfer(1'b0, counter_address(SATURATED_COUNTER), 32'h0, HSIZE_WORD, seen, read_result);
+        offset = address_time - address_core_edge;
+        bus_transfer(1'b1, counter_address(SATURATED_COUNTER), 32'hFFFF_FFFF, HSIZE_WORD, ignored, clear_result);
+      end
+    join
+    wait_traffic_done();
+    bus_read(counter_address(SATURATED_COUNTER), remaining);
+
+    if (read_result != BUS_OKAY || clear_result != BUS_OKAY)
+      fail($sformatf("MARKER_ERRORS_A: read ended %s and the clear after it %s", bus_result_name(read_result),
+                     bus_result_name(clear_result)));
+
+    // the first marker synchronizes lane A
+    gap = STALE_MARKERS - 1 - int'(seen) - int'(remaining);
+    place = edge_place(offset);
+    note($sformatf("MARKER_ERRORS_A with a stale marker every cycle: the read %0.3f ns into a core cycle sees %0d, the clear right after it leaves %0d of the rest",
+                   offset, seen, remaining));
+    if (seen == 32'd0 || remaining <= 32'd1) begin
+      fail("MARKER_ERRORS_A: the read and the clear do not both fall inside the stale markers");
+      return;
+    end
+    expected = place == "late" ? READ_CLEAR_GAP_LATE : READ_CLEAR_GAP_EARLY;
+    $display("FIGURE read_clear_gap_%s_edge %0d", place, gap);
+    if (gap != expected)
+      fail($sformatf("a clear right after a read with its address phase %s in a core cycle acts %0d core cycles after the read, expected %0d",
+                     place, gap, expected));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // A core reset beats a clear. The clearing write acts in the first cycle of
+  // a core reset alone, in which TRACKS_IN has the event of the track taken at
+  // the first clk_core edge after the pin falls. In functional mode the
+  // synchronized reset lasts at least two cycles and zeroes the counter again
+  // in the second, whichever of the reset and the clear won the first. With
+  // scan_mode set the third synchronizer flop loads the pin, so a pulse over
+  // one edge gives a one-cycle reset, and only there does the order show.
+
+  localparam int RELEASE_EDGES = 3;
+
+  // Core register reads from the current fabric edge on until one is OKAY
+  task automatic read_after_reset(input logic [15:0] address, output logic [31:0] data, output int errors,
+                                  output int first_cycle, output realtime first_time);
+    bus_result_e result;
+    errors = 0;
+    forever begin
+      bus_transfer(1'b0, address, 32'h0, HSIZE_WORD, data, result);
+      if (errors == 0) begin
+        first_cycle = address_core_cycle;
+        first_time = address_time;
+      end
+      if (result == BUS_OKAY) return;
+      if (result != BUS_ERROR) begin
+        fail($sformatf("read of 0x%03h after a core reset ended %s", address, bus_result_name(result)));
+        return;
+      end
+      if (++errors > 16) begin
+        fail($sformatf("reads of 0x%03h still end with ERROR 16 reads after a core reset", address));
+        return;
+      end
+    end
+  endtask
+
+  // The pin rises a quarter period before the first of the RELEASE_EDGES
+  // clk_core edges that release the reset, so that the last of them comes
+  // just before the fabric edge that samples the first read. EDGES counts the
+  // clk_core edges from the pin's rise to that fabric edge.
+  task automatic release_and_read(output logic [31:0] data, output int errors, output int edges);
+    realtime address_edge;
+    realtime last_edge;
+    realtime release_time;
+    realtime first_time;
+    int      pin_cycle;
+    int      first_cycle;
+
+    @(posedge clk_fab);
+    address_edge = $realtime + FAB_PERIOD_NS;
+    last_edge = core_edge_time + $floor((address_edge - core_edge_time) / core_period_ns) * core_period_ns;
+    release_time = last_edge - (RELEASE_EDGES - 0.75) * core_period_ns;
+    fork
+      begin
+        #(release_time - $realtime);
+        rst_core_n = 1'b1;
+        pin_cycle = core_cycle;
+      end
+      read_after_reset(counter_address(0), data, errors, first_cycle, first_time);
+    join
+    edges = first_cycle - pin_cycle;
+  endtask
+
+  task automatic reset_clear_trial(input int shift, input int access_edge, input bit one_cycle);
+    bus_result_e clear_result;
+    logic [31:0] ignored;
+    logic [31:0] value;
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
+        bus_transfer(1'b1, counter_address(0), 32'hFFFF_FFFF, HSIZE_WORD, ignored, clear_result);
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
+      note($sformatf("clearing write in the cycle of a %s ended %s", mode, bus_result_name(clear_result)));
+      wait_core(4);
+      @(negedge clk_fab);
+      scan_mode = 1'b0;
+      @(posedge clk_fab);
+      read_after_reset(counter_address(0), value, errors, first_cycle, first_time);
+    end else begin
+      if (clear_result != BUS_ERROR)
+        fail($sformatf("clearing write cut off by a core reset ended %s, expected ERROR", bus_result_name(clear_result)));
+      wait_core(CORE_RESET_CYCLES);
+      release_and_read(value, errors, edges);
+      note($sformatf("TRACKS_IN read sampled %0d clk_core edges after the pin rose: %0d ERROR responses, then OKAY",
+                     edges, errors));
+      if (edges != RELEASE_EDGES)
+        fail($sformatf("the first read after the core reset was sampled %0d clk_core edges after the pin rose, not in the first core cycle after the release (%0d)",
+                       edges, RELEASE_EDGES));
+    end
+
+    note($sformatf("TRACKS_IN after a clearing write in the first cycle of a %s, with its event, reads %0d", mode, value));
+    if (value !== 32'd0)
+      fail($sformatf("TRACKS_IN: clearing write in the first cycle of a %s, with its event, leaves %0d, expected 0",
+                     mode, value));
+    bus_read(REG_STATUS, status);
+    if (status[1:0] != 2'b00)
+      fail($sformatf("STATUS 0x%08h after the %s, expected 0", status, mode));
+    wait_traffic_done();
+  endtask
+
+  task automatic run_counter_clear();
+    int          hit_shift [COUNTERS];
+    int          hit_lead [COUNTERS];
+    logic [31:0] seen;
+    logic [31:0] value;
+    int          access_cycles;
+    int          lead;
+    string       place;
+    string       other_place;
+    int          access_edge;
+    int          other_edge;
+    int          edge_shift;
+    int          other_shift;
+
+    bus_check(REG_ID, ID_VALUE, "ID");
+    load_case("dup_chain");
+    configure(1'b1);
+
+    for (int index = 0; index < COUNTERS; index++)
+      clear_counter_trials(index, hit_shift[index], hit_lead[index]);
+
+    // saturated counter, cleared in its event's cycle
+    if (hit_shift[SATURATED_COUNTER] >= 0) begin
+      restart_scenario();
+      saturate_marker_errors();
+      build_counter_event(SATURATED_COUNTER, clear_event_line[SATURATED_COUNTER]);
+      clear_trial(SATURATED_COUNTER, hit_shift[SATURATED_COUNTER], 1'b1, seen, value, access_cycles, lead);
+      if (lead != hit_lead[SATURATED_COUNTER])
+        fail($sformatf("MARKER_ERRORS_A at 0xFFFF: stream started %0d core cycles after the reference edge, %0d in the calibration",
+                       lead, hit_lead[SATURATED_COUNTER]));
+      note($sformatf("MARKER_ERRORS_A at 0xFFFF cleared in the cycle of a stale marker (shift %0d) reads %0d",
+                     hit_shift[SATURATED_COUNTER], value));
+      if (value !== 32'd1)
+        fail($sformatf("MARKER_ERRORS_A: clearing write at 0xFFFF in the core cycle of its event leaves %0d, expected 1",
+                       value));
+    end
+
+    // access cycle and read-to-clear gap at both places of the fabric edge
+    measure_access_cycle(0, place, access_edge, edge_shift);
+    measure_access_cycle(1, other_place, other_edge, other_shift);
+    if (place == other_place)
+      fail($sformatf("a bus start one fabric cycle later leaves the address phase %s in a core cycle", place));
+    for (int delay = 0; delay < 2; delay++) measure_read_clear_gap(delay);
+
+    // a core reset beats a clear
+    if (access_edge >= 0) begin
+      reset_clear_trial(edge_shift, access_edge, 1'b0);
+      reset_clear_trial(edge_shift, access_edge, 1'b1);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // framing: events 5, 6 and 7 with two, no and one track, first with the
   // output always ready, then with trk_out_ready toggling every cycle. The
   // constant SRAMs keep their contents through the core reset between the
@@ -2097,6 +2736,7 @@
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
