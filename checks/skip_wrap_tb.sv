`timescale 1ns/1ps

// Stub store: a lane's skipped range must not flag the same tags 256 events later
module skip_wrap_tb;
  import trf_pkg::*;

  localparam real CORE_PERIOD_NS = 1.188;
  localparam int  RESET_CYCLES   = 8;
  localparam int  EVENT_GAP      = 4;
  localparam int  FIRST_SKIPPED  = 5;
  localparam int  LAST_SKIPPED   = 7;
  localparam int  WRAP_EVENTS    = 256;

  logic clk = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  logic         rst_n = 1'b0;
  logic         stub_a_valid = 1'b0;
  logic [39:0]  stub_a_data = '0;
  logic         stub_b_valid = 1'b0;
  logic [39:0]  stub_b_data = '0;
  logic [7:0]   query_tag = '0;
  logic         query_closed;
  logic         query_incomplete;
  logic         store_hold;
  logic [203:0] fetch_data;
  logic [5:0]   fetch_hit;
  logic [5:0]   fetch_lost;
  logic         stubs_dropped_a;
  logic         stubs_dropped_b;
  logic         marker_error_a;
  logic         marker_error_b;

  // The fetch and release ports stay idle. Marker words are taken whatever
  // the slots hold, and with no stub word the layer buffers stay empty.
  stub_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .stub_a_valid    (stub_a_valid),
    .stub_a_data     (stub_a_data),
    .stub_b_valid    (stub_b_valid),
    .stub_b_data     (stub_b_data),
    .query_tag       (query_tag),
    .query_closed    (query_closed),
    .query_incomplete(query_incomplete),
    .store_hold      (store_hold),
    .fetch_valid     (1'b0),
    .fetch_tag       (8'd0),
    .fetch_pointers  (42'd0),
    .fetch_data      (fetch_data),
    .fetch_hit       (fetch_hit),
    .fetch_lost      (fetch_lost),
    .release_valid   (1'b0),
    .release_tag     (8'd0),
    .stubs_dropped_a (stubs_dropped_a),
    .stubs_dropped_b (stubs_dropped_b),
    .marker_error_a  (marker_error_a),
    .marker_error_b  (marker_error_b)
  );

  // cycle and error counts
  int cycles;
  int errors_a;
  int errors_b;
  int holds;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      errors_a += int'(marker_error_a);
      errors_b += int'(marker_error_b);
      holds += int'(store_hold);
    end
  end

  function automatic logic [39:0] marker(input logic [7:0] tag);
    return {STUB_CODE_MARKER, tag, 30'd0};
  endfunction

  // one marker cycle on either lane, then a gap
  int markers_a;
  int markers_b;

  task automatic send_markers(input logic on_a, input logic [7:0] tag_a, input logic on_b, input logic [7:0] tag_b);
    @(negedge clk);
    stub_a_valid = on_a;
    stub_a_data = marker(tag_a);
    stub_b_valid = on_b;
    stub_b_data = marker(tag_b);
    markers_a += int'(on_a);
    markers_b += int'(on_b);
    @(negedge clk);
    stub_a_valid = 1'b0;
    stub_b_valid = 1'b0;
    repeat (EVENT_GAP) @(negedge clk);
  endtask

  // query in the low phase, away from the clock edge
  task automatic query(input logic [7:0] tag, output logic closed, output logic incomplete);
    query_tag = tag;
    #(CORE_PERIOD_NS / 4.0);
    closed = query_closed;
    incomplete = query_incomplete;
  endtask

  int skip_misses;
  int wrap_misses;

  task automatic check(input string when, input int event_number, input logic expect_incomplete, inout int misses);
    logic closed;
    logic incomplete;

    query(8'(event_number), closed, incomplete);
    if (incomplete !== expect_incomplete) misses++;
    $display("%s: event %0d (tag %3d): query_closed %b query_incomplete %b, expected %b  %s",
             when, event_number, 8'(event_number), closed, incomplete, expect_incomplete,
             incomplete === expect_incomplete ? "ok" : "MISS");
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // synchronize both lanes, then four normal events
    for (int event_number = 0; event_number < FIRST_SKIPPED; event_number++) begin
      send_markers(1'b1, 8'(event_number), 1'b1, 8'(event_number));
    end

    // Lane B loses the markers of 5 and 6, so its marker of 7 closes 5 to 7.
    send_markers(1'b1, 8'(FIRST_SKIPPED), 1'b1, 8'(LAST_SKIPPED));

    check("after the skip", FIRST_SKIPPED - 1, 1'b0, skip_misses);
    for (int event_number = FIRST_SKIPPED; event_number <= LAST_SKIPPED; event_number++) begin
      check("after the skip", event_number, 1'b1, skip_misses);
    end
    check("after the skip", LAST_SKIPPED + 1, 1'b0, skip_misses);
    if (errors_b != 1) skip_misses++;

    if (skip_misses == 0) begin
      $display("SKIP-WRAP SKIPPED PASS: tags %0d to %0d incomplete after lane B's skip, marker errors A %0d B %0d",
               FIRST_SKIPPED, LAST_SKIPPED, errors_a, errors_b);
    end else begin
      $error("SKIP-WRAP SKIPPED FAIL: %0d misses after lane B's skip, marker errors A %0d B %0d",
             skip_misses, errors_a, errors_b);
    end

    // lane A catches up alone
    for (int event_number = FIRST_SKIPPED + 1; event_number <= LAST_SKIPPED; event_number++) begin
      send_markers(1'b1, 8'(event_number), 1'b0, 8'd0);
    end

    // normal events on both lanes up to the wrap
    for (int event_number = LAST_SKIPPED + 1; event_number < FIRST_SKIPPED + WRAP_EVENTS; event_number++) begin
      send_markers(1'b1, 8'(event_number), 1'b1, 8'(event_number));
    end

    // the same tags once more, each in flight and then closed by both lanes
    for (int event_number = FIRST_SKIPPED + WRAP_EVENTS; event_number <= LAST_SKIPPED + WRAP_EVENTS; event_number++) begin
      check("in flight after wrap", event_number, 1'b0, wrap_misses);
      send_markers(1'b1, 8'(event_number), 1'b1, 8'(event_number));
      check("closed after wrap", event_number, 1'b0, wrap_misses);
    end

    $display("%0d cycles after reset, %0d markers on lane A and %0d on lane B, marker errors A %0d B %0d, %0d hold cycles",
             cycles, markers_a, markers_b, errors_a, errors_b, holds);

    if (skip_misses == 0 && wrap_misses == 0) begin
      $display("SKIP-WRAP PASS: tags %0d to %0d incomplete only in the skipped events", FIRST_SKIPPED, LAST_SKIPPED);
      $finish;
    end else begin
      $fatal(1, "SKIP-WRAP FAIL: %0d misses after the skip, %0d of %0d queries after the wrap", skip_misses,
             wrap_misses, 2 * (LAST_SKIPPED - FIRST_SKIPPED + 1));
    end
  end

endmodule
