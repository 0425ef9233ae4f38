`timescale 1ns/1ps

// Four-state run of trf_slice with traffic: no output may be unknown once reset is over
module xcheck_tb;
  import trf_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 1.188;
  localparam real FAB_PERIOD_NS  = 4.158;
  localparam real FAB_PHASE_NS   = 1.373;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  BUS_TIMEOUT    = 256;
  localparam int  DRAIN_CYCLES   = 4000;
  localparam int  REPORT_LIMIT   = 10;
  localparam int  STOP_LIMIT     = 100;
  localparam int  MAX_STUB_LINES  = 32768;
  localparam int  MAX_TRACK_WORDS = 4096;
  localparam int  MAX_WRITES      = 2048;

  // clocks
  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // block ports
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n  = 1'b0;
  logic        stub_a_valid = 1'b0;
  logic [39:0] stub_a_data  = '0;
  logic        stub_b_valid = 1'b0;
  logic [39:0] stub_b_data  = '0;
  logic        trk_in_valid = 1'b0;
  logic [63:0] trk_in_data  = '0;
  logic        trk_in_ready;
  logic        trk_out_valid;
  logic [95:0] trk_out_data;
  logic        trk_out_ready = 1'b1;
  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  trf_slice dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .stub_a_valid (stub_a_valid),
    .stub_a_data  (stub_a_data),
    .stub_b_valid (stub_b_valid),
    .stub_b_data  (stub_b_data),
    .trk_in_valid (trk_in_valid),
    .trk_in_data  (trk_in_data),
    .trk_in_ready (trk_in_ready),
    .trk_out_valid(trk_out_valid),
    .trk_out_data (trk_out_data),
    .trk_out_ready(trk_out_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (HSIZE_WORD),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // unknown outputs
  int unknown_core = 0;
  int unknown_fab  = 0;
  int failures     = 0;
  int core_settled = 0;
  int fab_settled  = 0;

  always @(posedge clk_core) begin : core_monitor
    core_settled = rst_core_n ? core_settled + 1 : 0;
    if (core_settled > SETTLE_CYCLES && $isunknown({trk_in_ready, trk_out_valid, trk_out_data})) begin
      unknown_core++;
      if (unknown_core <= REPORT_LIMIT)
        $error("unknown core output: trk_in_ready %b trk_out_valid %b trk_out_data %h",
               trk_in_ready, trk_out_valid, trk_out_data);
    end
  end

  always @(posedge clk_fab) begin : fab_monitor
    fab_settled = rst_fab_n ? fab_settled + 1 : 0;
    if (fab_settled > SETTLE_CYCLES && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      unknown_fab++;
      if (unknown_fab <= REPORT_LIMIT)
        $error("unknown bus output: hreadyout %b hresp %b hrdata %h",
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  always @(posedge clk_core) begin
    if (unknown_core + unknown_fab >= STOP_LIMIT)
      $fatal(1, "XCHECK FAIL: %0d core and %0d fabric edges with unknown outputs", unknown_core, unknown_fab);
  end

  function automatic void fail(string text);
    failures++;
    $error("%s", text);
  endfunction

  // scenario files
  string       case_name = "random_1";
  string       case_dir;
  logic [31:0] case_counts [0:5];
  logic [47:0] config_writes [MAX_WRITES];
  logic [83:0] stub_lines [MAX_STUB_LINES];
  logic [95:0] track_lines [MAX_TRACK_WORDS];
  logic [95:0] expected_words [MAX_TRACK_WORDS];
  int          stub_count;
  int          track_count;
  int          expected_count;
  int          config_count;

  task automatic load_case();
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name, "/"};
    foreach (case_counts[index]) case_counts[index] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "counts.hex"}, case_counts);
    if (case_counts[3] === 32'hFFFF_FFFF || case_counts[0] > MAX_STUB_LINES ||
        case_counts[1] > MAX_TRACK_WORDS || case_counts[2] > MAX_TRACK_WORDS || case_counts[3] > MAX_WRITES)
      $fatal(1, "%scounts.hex is missing or out of range", case_dir);
    stub_count     = int'(case_counts[0]);
    track_count    = int'(case_counts[1]);
    expected_count = int'(case_counts[2]);
    config_count   = int'(case_counts[3]);
    if (stub_count == 0 || track_count == 0 || expected_count == 0)
      $fatal(1, "%s carries no traffic", case_dir);
    $readmemh({case_dir, "stub.hex"}, stub_lines);
    $readmemh({case_dir, "tracks.hex"}, track_lines);
    $readmemh({case_dir, "expected.hex"}, expected_words);
    if (config_count > 0) $readmemh({case_dir, "config.hex"}, config_writes);
    $display("scenario %s: %0d stub lines, %0d track words, %0d output words, %0d bus writes",
             case_name, stub_count, track_count, expected_count, config_count);
  endtask

  // AHB-Lite master, single transfers
  task automatic bus_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    int waits;

    @(posedge clk_fab);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (++waits > BUS_TIMEOUT) $fatal(1, "address phase of 0x%03h never ended", address);
    end while (ahb_hready !== 1'b1);

    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= write ? write_data : 32'h0;
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (++waits > BUS_TIMEOUT) $fatal(1, "data phase of 0x%03h never ended", address);
    end while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response from 0x%03h", address));
    read_data = ahb_hrdata;
  endtask

  // stimulus and output, in one process
  bit          traffic_on = 1'b0;
  int          traffic_cycle = 0;
  int          track_next = 0;
  int          received = 0;
  logic [31:0] ready_state = 32'h1234_5678;

  always @(posedge clk_core) begin : traffic
    logic [83:0] line;

    if (trk_in_valid && trk_in_ready) track_next = track_next + 1;
    if (rst_core_n && trk_out_valid && trk_out_ready) begin
      if (received < expected_count && trk_out_data !== expected_words[received])
        fail($sformatf("output word %0d is %h, expected %h", received, trk_out_data, expected_words[received]));
      received = received + 1;
    end

    if (traffic_on && traffic_cycle < stub_count) begin
      line = stub_lines[traffic_cycle];
      stub_a_valid <= line[81];
      stub_a_data  <= line[79:40];
      stub_b_valid <= line[80];
      stub_b_data  <= line[39:0];
    end else begin
      stub_a_valid <= 1'b0;
      stub_b_valid <= 1'b0;
    end

    if (traffic_on && track_next < track_count && int'(track_lines[track_next][95:64]) <= traffic_cycle) begin
      trk_in_valid <= 1'b1;
      trk_in_data  <= track_lines[track_next][63:0];
    end else begin
      trk_in_valid <= 1'b0;
    end
    if (traffic_on) traffic_cycle = traffic_cycle + 1;

    // random backpressure, three cycles in four ready
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    trk_out_ready <= ready_state[1:0] != 2'b00;
  end

  initial begin
    logic [31:0] data;
    int          waited;

    load_case();

    // The last reset flop has no clear, so until the first edges load it the
    // logic runs from its power-up state. Assertions are judged from then on.
    $assertoff(0, dut);
    repeat (2) @(posedge clk_fab);
    repeat (2) @(posedge clk_core);
    $asserton(0, dut);

    // reset, fabric released first
    repeat (20) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_fab);

    bus_transfer(1'b0, REG_ID, 32'h0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    for (int index = 0; index < config_count; index++)
      bus_transfer(1'b1, config_writes[index][47:32], config_writes[index][31:0], data);

    // traffic until every word is out, then a quiet spell
    @(posedge clk_core);
    traffic_on = 1'b1;
    waited = 0;
    while (!(traffic_cycle >= stub_count && track_next >= track_count && received >= expected_count)) begin
      @(posedge clk_core);
      if (++waited > stub_count + 20 * track_count + DRAIN_CYCLES)
        $fatal(1, "traffic did not finish: %0d of %0d tracks in, %0d of %0d words out",
               track_next, track_count, received, expected_count);
    end
    repeat (200) @(posedge clk_core);
    if (received != expected_count)
      fail($sformatf("%0d output words, expected %0d", received, expected_count));

    // counters, so that read data is seen under load
    for (int index = 0; index < COUNTERS; index++)
      bus_transfer(1'b0, counter_address(index), 32'h0, data);

    if (core_settled <= SETTLE_CYCLES || fab_settled <= SETTLE_CYCLES)
      fail("the monitors never armed");
    if (unknown_core + unknown_fab + failures == 0) begin
      $display("XCHECK PASS: %0d tracks in, %0d words out, %0d core and %0d fabric edges checked",
               track_next, received, core_settled - SETTLE_CYCLES, fab_settled - SETTLE_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d core and %0d fabric edges with unknown outputs, %0d other failures",
             unknown_core, unknown_fab, failures);
    end
    $finish;
  end

endmodule
