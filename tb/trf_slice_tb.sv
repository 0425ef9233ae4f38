`timescale 1ns/1ps

// Self-checking testbench of trf_slice, scenarios chosen by +test=NAME[,NAME]
module trf_slice_tb;
  import trf_tb_pkg::*;

  localparam int  MAX_STUB_LINES   = 32768;
  localparam int  MAX_TRACK_WORDS  = 4096;
  localparam int  MAX_OUTPUT_WORDS = 4096;
  localparam int  MAX_WRITES       = 2048;
  localparam int  MAX_EVENTS       = 256;
  localparam real FAB_PERIOD_NS    = 4.158;
  localparam real FAB_PHASE_NS     = 1.373;
  localparam int  BUS_TIMEOUT      = 256;
  localparam int  DRAIN_CYCLES     = 3000;
  localparam int  QUIET_CYCLES     = 200;
  localparam int  REPORT_LIMIT     = 5;
  localparam int  FAILURE_LIMIT    = 30;
  localparam int  FLUSH_DELAY      = 2;
  localparam int  LATENCY_LIMIT    = 32;
  localparam int  LATENCY_BUDGET   = 28;
  localparam real INTERVAL_LIMIT   = 9.0;
  localparam int  PAIR_RELEASE_CYCLES = 40;
  localparam int  CORE_RESET_CYCLES = 20;
  localparam real CORE_RESET_PHASE = 0.3;
  localparam int  CONTRACT_LIMIT = 3;
  localparam int  CONTRACT_LATE_EXTRA = 20;
  localparam int  BUFFER_DEPTH = 32;
  // A constant write started 3 stub lines before event E+2's first stub
  // reaches the constant store inside the reads of the track before E's end
  // word. The value was found by trial, since the crossing's latency in core
  // cycles is not specified.
  localparam int  BUS_LEAD = -3;
  localparam int  BUS_DELAY_LIMIT = 2;
  localparam int  TWO_EVENTS_MINIMUM = 2;
  localparam int  EVICTIONS_CHECKED = 32;
  localparam int  DISPATCH_INTERVAL = 9;

  // clocks
  real     core_period_ns = 1.188;
  logic    clk_core = 1'b0;
  logic    clk_fab  = 1'b0;
  realtime core_edge_time = -1.0;
  realtime fab_edge_time  = -1.0;

  // The edge time is set before the clock rises, so that every process the
  // edge wakes already sees it
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (!clk_core) core_edge_time = $realtime;
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FAB_PHASE_NS);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      if (!clk_fab) fab_edge_time = $realtime;
      clk_fab = ~clk_fab;
    end
  end

  // block ports
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n  = 1'b1;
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
  logic [2:0]  ahb_hsize  = HSIZE_WORD;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // The time is kept with the pin, so that a check on the same edge can't
  // see one without the other
  realtime core_reset_time = 0.0;
  realtime fab_reset_time = 0.0;

  task automatic assert_core_reset();
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
  endtask

  task automatic assert_fab_reset();
    fab_reset_time = $realtime;
    rst_fab_n = 1'b0;
  endtask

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
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failures and end of run

  int failures = 0;
  int mismatches = 0;
  bit checks_on = 1'b0;

  bit run_over = 1'b0;

  function automatic void fail(string text);
    if (run_over) return;
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks", failures);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Scenario files

  string       test_name = "workload";
  int          seed = 1;
  string       case_dir;
  logic [31:0] case_counts [0:5];
  logic [47:0] config_writes [MAX_WRITES];
  logic [47:0] register_writes [MAX_WRITES];
  logic [47:0] reload_writes [MAX_WRITES];
  logic [83:0] stub_lines [MAX_STUB_LINES];
  logic [95:0] track_lines [MAX_TRACK_WORDS];
  logic [95:0] expected_words [MAX_OUTPUT_WORDS];
  logic [95:0] expected2_words [MAX_OUTPUT_WORDS];
  logic [31:0] model_counters [0:COUNTERS-1];
  int          stub_count = 0;
  int          track_count = 0;
  int          expected_count = 0;
  int          config_count = 0;
  int          reload_count = 0;
  int          register_count = 0;

  function automatic int checked_count(int index, int limit, string file);
    if (case_counts[index] === 32'hFFFF_FFFF) begin
      fail($sformatf("%scounts.hex could not be read", case_dir));
      return 0;
    end
    if (case_counts[index] > limit) begin
      fail($sformatf("%s%s has %0d lines, more than the testbench holds (%0d)",
                     case_dir, file, case_counts[index], limit));
      return 0;
    end
    return int'(case_counts[index]);
  endfunction

  task automatic load_case(string name);
    int failures_before;
    failures_before = failures;
    case_dir = {"tests/cases/", name, "/"};
    foreach (case_counts[index]) case_counts[index] = 32'hFFFF_FFFF;
    foreach (model_counters[index]) model_counters[index] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "counts.hex"}, case_counts);
    stub_count     = checked_count(0, MAX_STUB_LINES, "stub.hex");
    track_count    = checked_count(1, MAX_TRACK_WORDS, "tracks.hex");
    expected_count = checked_count(2, MAX_OUTPUT_WORDS, "expected.hex");
    config_count   = checked_count(3, MAX_WRITES, "config.hex");
    reload_count   = checked_count(4, MAX_WRITES, "reload.hex");
    register_count = checked_count(5, MAX_WRITES, "config_regs.hex");
    if (failures != failures_before) finish_run();

    if (stub_count > 0)     $readmemh({case_dir, "stub.hex"}, stub_lines);
    if (track_count > 0)    $readmemh({case_dir, "tracks.hex"}, track_lines);
    if (expected_count > 0) $readmemh({case_dir, "expected.hex"}, expected_words);
    if (config_count > 0)   $readmemh({case_dir, "config.hex"}, config_writes);
    if (register_count > 0) $readmemh({case_dir, "config_regs.hex"}, register_writes);
    if (reload_count > 0) $readmemh({case_dir, "reload.hex"}, reload_writes);
    if (reload_count > 0 && name == "reload") $readmemh({case_dir, "expected2.hex"}, expected2_words);
    $readmemh({case_dir, "counters.hex"}, model_counters);
    if (model_counters[COUNTERS-1] === 32'hFFFF_FFFF)
      fail($sformatf("%scounters.hex could not be read", case_dir));
    note($sformatf("scenario %s: %0d stub lines, %0d track words, %0d output words, %0d bus writes",
                   name, stub_count, track_count, expected_count, config_count));
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master: single NONSEQ transfers, each started right after a
  // clk_fab edge and ended at the edge that samples hreadyout high

  logic bus_address_taken = 1'b0;

  task automatic bus_transfer(input logic write, input logic [15:0] address,
                              input logic [31:0] write_data, input logic [2:0] size,
                              output logic [31:0] read_data, output bus_result_e result);
    int  waits;
    logic error_first;

    read_data = '0;
    bus_address_taken = 1'b0;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;

    // address phase
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        bus_idle();
        result = BUS_ABORTED;
        return;
      end
      if (++waits > BUS_TIMEOUT) begin
        bus_idle();
        result = BUS_HUNG;
        return;
      end
    end while (!ahb_hready);
    bus_address_taken = 1'b1;
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= write ? write_data : 32'h0;

    // data phase
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        bus_idle();
        result = BUS_ABORTED;
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("hreadyout or hresp unknown in the data phase of 0x%03h", address));
      if (ahb_hreadyout) break;
      error_first = ahb_hresp;
      if (++waits > BUS_TIMEOUT) begin
        bus_idle();
        result = BUS_HUNG;
        return;
      end
    end

    bus_address_taken = 1'b0;
    if (ahb_hresp) begin
      if (!error_first)
        fail($sformatf("ERROR response to 0x%03h without its first cycle (hreadyout low, hresp high)",
                       address));
      result = BUS_ERROR;
    end else begin
      result = BUS_OKAY;
      if (!write) begin
        read_data = ahb_hrdata;
        if ($isunknown(read_data))
          fail($sformatf("read data of 0x%03h unknown: %h", address, read_data));
      end
    end
  endtask

  task automatic bus_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= HSIZE_WORD;
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_result_e result;
    @(posedge clk_fab);
    bus_transfer(1'b1, address, data, HSIZE_WORD, ignored, result);
    if (result != BUS_OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h: %s, expected OKAY", data, address,
                     bus_result_name(result)));
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    bus_result_e result;
    @(posedge clk_fab);
    bus_transfer(1'b0, address, 32'h0, HSIZE_WORD, data, result);
    if (result != BUS_OKAY)
      fail($sformatf("read of 0x%03h: %s, expected OKAY", address, bus_result_name(result)));
  endtask

  task automatic bus_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  task automatic apply_config();
    for (int index = 0; index < config_count; index++)
      bus_write(config_writes[index][47:32], config_writes[index][31:0]);
  endtask

  task automatic apply_register_config();
    for (int index = 0; index < register_count; index++)
      bus_write(register_writes[index][47:32], register_writes[index][31:0]);
  endtask

  // Register values that config_regs.hex leaves, for read-back
  task automatic check_register_config();
    for (int index = 0; index < register_count; index++) begin
      logic [15:0] address;
      logic [31:0] data;
      address = register_writes[index][47:32];
      data = register_writes[index][31:0] & register_mask(address);
      bus_check(address, data, "configuration register");
    end
  endtask

  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      REG_DUP_THRESHOLD:                   return 32'h7;
      REG_CHI2_CUT_PHI, REG_CHI2_CUT_Z:    return 32'hF_FFFF;
      REG_BIN_SHIFT:                       return 32'h77;
      REG_CLASS_ENABLE:                    return 32'hFFFF_FFFF;
      REG_CONST_ADDR:                      return 32'h3FF;
      REG_CONST_WDATA_LO:                  return 32'hFFFF_FFFF;
      default:
        if (address >= REG_ORIGIN_BASE && address < REG_ORIGIN_BASE + 16'd48) return 32'h1_FFFF;
        else return 32'h0;
    endcase
  endfunction

  task automatic check_counters(input bit skip_duplicates);
    for (int index = 0; index < COUNTERS; index++) begin
      if (skip_duplicates && index == 2) continue;
      bus_check(counter_address(index), model_counters[index], counter_name(index));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream drivers and output control, in one process so that they share the
  // cycle count without races

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_WINDOW} ready_mode_e;

  logic        traffic_on = 1'b0;
  logic        traffic_hold = 1'b0;
  int          traffic_cycle = 0;
  int          track_next = 0;
  int          tracks_accepted = 0;
  ready_mode_e ready_mode = READY_ALWAYS;
  logic [31:0] ready_state = 32'h1;
  int          ready_low_left = 0;
  int          ready_release_word = -1;
  logic [7:0]  flush_tag = '0;
  bit          flush_watch = 1'b0;
  bit          flush_seen = 1'b0;
  bit          flush_hold_started = 1'b0;
  int          refused_run = 0;
  bit          input_held_off = 1'b0;
  int          measure_start_cycle = -1;
  int          measure_start_count = 0;
  int          last_accept_cycle = 0;
  int          latency_word = -1;
  realtime     latency_accept_time = 0;
  int          contract_offset_min = 0;
  int          contract_offset_max = 0;
  int          contract_words = 0;
  int          reset_trigger_cycle = -1;
  bit          reset_trigger_seen = 1'b0;
  int          ready_window [2] = '{-1, -1};

  // Core cycle count, the same for every process at an edge, and the core
  // cycle at which stub line 0 is sampled less one
  int          core_cycle = 0;
  int          line_base = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // cycle of event E+2's first stub, for the last word of each event E
  int          contract_first_stub [MAX_TRACK_WORDS];
  int          before_end_offset [MAX_TRACK_WORDS];
  int          accept_core_cycle [MAX_TRACK_WORDS];

  // expected counters of the hand-made streams in the registers run
  int          counter_expected [COUNTERS];
  logic [31:0] pattern_list [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

  always @(posedge clk_core) begin : traffic
    logic [83:0] line;
    logic [63:0] word;

    if (trk_in_valid && trk_in_ready) begin
      word = track_lines[track_next][63:0];
      track_accepted(track_next, word, traffic_cycle - 1);
      track_next = track_next + 1;
    end
    refused_run = (trk_in_valid && !trk_in_ready && rst_core_n) ? refused_run + 1 : 0;
    if (refused_run >= 3) input_held_off = 1'b1;

    if (traffic_on) begin
      if (traffic_cycle == reset_trigger_cycle) reset_trigger_seen = 1'b1;

      // stub lanes
      line_base = core_cycle - traffic_cycle;
      if (!traffic_hold && traffic_cycle < stub_count) begin
        line = stub_lines[traffic_cycle];
        stub_a_valid <= line[81];
        stub_a_data  <= line[79:40];
        stub_b_valid <= line[80];
        stub_b_data  <= line[39:0];
      end else begin
        stub_a_valid <= 1'b0;
        stub_b_valid <= 1'b0;
      end

      // track input: a word stays offered until taken
      if (track_next < track_count && int'(track_lines[track_next][95:64]) <= traffic_cycle) begin
        trk_in_valid <= 1'b1;
        trk_in_data  <= track_lines[track_next][63:0];
      end else begin
        trk_in_valid <= 1'b0;
      end

      if (!traffic_hold) traffic_cycle = traffic_cycle + 1;
    end else begin
      stub_a_valid <= 1'b0;
      stub_b_valid <= 1'b0;
      trk_in_valid <= 1'b0;
    end

    // output backpressure
    if (flush_seen && !flush_hold_started) begin
      flush_hold_started = 1'b1;
      ready_low_left = 1000000;
      note($sformatf("flush of event %0d seen, output held off", flush_tag));
    end
    if (ready_low_left > 0) begin
      ready_low_left = ready_low_left - 1;
      trk_out_ready <= 1'b0;
    end else if (ready_mode == READY_TOGGLE) begin
      trk_out_ready <= !trk_out_ready;
    end else if (ready_mode == READY_WINDOW) begin
      trk_out_ready <= !(traffic_on && traffic_cycle >= ready_window[0] && traffic_cycle < ready_window[1]);
    end else if (ready_mode == READY_RANDOM) begin
      ready_state = xorshift(ready_state);
      if (ready_state[15:8] == 8'h00) begin
        ready_low_left = 20 + int'(ready_state[20:16]);
        trk_out_ready <= 1'b0;
      end else begin
        trk_out_ready <= ready_state[7:0] >= 8'd80;
      end
    end else begin
      trk_out_ready <= 1'b1;
    end
  end

  function automatic void track_accepted(int index, logic [63:0] word, int cycle);
    if (track_mask(word) != '0) begin
      tracks_accepted++;
      if (input_held_off && measure_start_cycle < 0) begin
        measure_start_cycle = cycle;
        measure_start_count = tracks_accepted;
      end
      last_accept_cycle = cycle;
    end
    if (index == latency_word) latency_accept_time = $realtime;
    if (index == ready_release_word && flush_hold_started) begin
      ready_low_left = PAIR_RELEASE_CYCLES;
      note($sformatf("second word of the duplicate pair taken, output released in %0d cycles",
                     PAIR_RELEASE_CYCLES));
    end
    if (track_last(word) && contract_first_stub[index] >= 0)
      contract_taken(word, cycle - contract_first_stub[index]);
    if (index + 1 < track_count && track_last(track_lines[index + 1][63:0]) &&
        contract_first_stub[index + 1] >= 0)
      before_end_offset[index + 1] = cycle - contract_first_stub[index + 1];
    accept_core_cycle[index] = core_cycle;
  endfunction

  function automatic void contract_taken(logic [63:0] word, int offset);
    note($sformatf("end word of event %0d taken %0d cycles after event %0d's first stub",
                   track_tag(word), offset, 8'(track_tag(word) + 8'd2)));
    if (contract_words == 0 || offset < contract_offset_min) contract_offset_min = offset;
    if (contract_words == 0 || offset > contract_offset_max) contract_offset_max = offset;
    contract_words++;
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor

  typedef enum int {COMPARE_EXACT, COMPARE_RELOAD, COMPARE_FRAMING} compare_mode_e;

  compare_mode_e compare_mode = COMPARE_EXACT;
  int            expected_index = 0;
  bit            skip_early_events = 1'b0;
  logic [7:0]    resume_tag;
  int            skipped_words = 0;
  int            received_count = 0;
  realtime       first_valid_time = 0;
  bit            first_valid_seen = 1'b0;
  logic          held_valid = 1'b0;
  logic [95:0]   held_word;
  logic          core_reset_before = 1'b1;
  realtime       flush_word_time = -1000.0;
  bit            stub_lost_seen = 1'b0;
  int            framing_tracks = 0;
  int            output_stalls = 0;
  logic [31:0]   reload_classes = '0;
  bit            reload_new_seen [32];
  bit            reload_last_new [32];
  int            reload_old_words = 0;
  int            reload_new_words = 0;
  int            reload_off_words = 0;

  always @(posedge clk_core) begin : output_monitor
    // stability while the receiver holds off
    if (held_valid && rst_core_n && core_reset_before) begin
      if (!trk_out_valid)
        fail("trk_out_valid fell while trk_out_ready was low");
      else if (trk_out_data !== held_word)
        fail($sformatf("trk_out_data changed while trk_out_ready was low: %h to %h",
                       held_word, trk_out_data));
    end
    held_valid = trk_out_valid && !trk_out_ready;
    held_word  = trk_out_data;
    if (checks_on && rst_core_n && held_valid) output_stalls++;
    core_reset_before = rst_core_n;

    if (trk_out_valid && !first_valid_seen && latency_accept_time > 0) begin
      first_valid_seen = 1'b1;
      first_valid_time = $realtime;
    end

    if (checks_on && trk_out_valid && trk_out_ready) begin
      received_count++;
      output_taken(trk_out_data);
      if (flush_watch && out_tag(trk_out_data) == flush_tag) begin
        if ($realtime - flush_word_time < 4.5 * core_period_ns) flush_seen <= 1'b1;
        flush_word_time = $realtime;
      end
      case (compare_mode)
        COMPARE_EXACT:   check_exact(trk_out_data);
        COMPARE_RELOAD:  check_reload(trk_out_data);
        default:         check_framing(trk_out_data);
      endcase
    end
  end

  // Core cycle of each event's first word, its end word and its first track
  // words, by tag
  int out_first_cycle [256];
  int out_end_cycle [256];
  int out_track_cycles [256][EVICTIONS_CHECKED];
  int out_tracks [256];
  int flagged_lost = 0;
  int flagged_missing = 0;

  function automatic void clear_output_times();
    foreach (out_first_cycle[tag]) begin
      out_first_cycle[tag] = -1;
      out_end_cycle[tag] = -1;
      out_tracks[tag] = 0;
    end
    flagged_lost = 0;
    flagged_missing = 0;
  endfunction

  function automatic void output_taken(logic [95:0] word);
    int tag;
    tag = out_tag(word);
    if (out_first_cycle[tag] < 0) out_first_cycle[tag] = core_cycle;
    if (out_mask(word) == '0) begin
      out_end_cycle[tag] = core_cycle;
    end else begin
      if (out_tracks[tag] < EVICTIONS_CHECKED) out_track_cycles[tag][out_tracks[tag]] = core_cycle;
      out_tracks[tag]++;
      if (out_quality(word) & (5'b1 << Q_STUB_LOST)) flagged_lost++;
      if (out_quality(word) & (5'b1 << Q_LAYER_MISSING)) flagged_missing++;
    end
  endfunction

  function automatic void report_mismatch(logic [95:0] actual, string reason);
    mismatches++;
    fail($sformatf("output word %0d %s\n    actual   %h  %s\n    expected %h  %s (expected.hex line %0d)\n%s",
                   received_count, reason, actual, describe_output(actual),
                   expected_words[expected_index], describe_output(expected_words[expected_index]),
                   expected_index + 1, field_differences(actual, expected_words[expected_index])));
  endfunction

  function automatic bit unexpected_word(logic [95:0] actual);
    if (expected_index < expected_count) return 1'b0;
    mismatches++;
    fail($sformatf("output word %0d beyond the %0d words of expected.hex: %h  %s",
                   received_count, expected_count, actual, describe_output(actual)));
    return 1'b1;
  endfunction

  function automatic void check_exact(logic [95:0] actual);
    logic [7:0] behind;
    // after a core reset, events before the resynchronization are not compared
    behind = resume_tag - out_tag(actual);
    if (skip_early_events && behind != 8'd0 && behind < 8'd128) begin
      skipped_words++;
      return;
    end
    if (unexpected_word(actual)) return;
    if (actual !== expected_words[expected_index]) report_mismatch(actual, "differs");
    expected_index++;
  endfunction

  // Either constant set is right, and a disabled class gives any fit result
  function automatic void check_reload(logic [95:0] actual);
    logic [95:0] old_word;
    logic [95:0] new_word;
    logic [95:0] fields;
    logic [4:0]  quality;
    int          track_class;

    if (unexpected_word(actual)) return;
    old_word = expected_words[expected_index];
    new_word = expected2_words[expected_index];
    track_class = out_class(actual);
    quality = out_quality(actual);

    if (out_mask(actual) != '0 && quality[Q_CLASS_OFF] && !old_word[8 + Q_CLASS_OFF]) begin
      fields = 96'h0000_0000_0000_0000_00FF_E0FF;
      if (!reload_classes[track_class])
        report_mismatch(actual, "carries CLASS_OFF for a class that the reload leaves enabled");
      else if (((actual ^ old_word) & fields) != '0 ||
               ((quality ^ old_word[12:8]) & ~(5'b1 << Q_CLASS_OFF) & ~(5'b1 << Q_CHI2_CUT)) != '0)
        report_mismatch(actual, "with CLASS_OFF differs outside the fit result");
      reload_off_words++;
    end else if (!reload_classes[track_class] || out_mask(actual) == '0) begin
      if (actual !== old_word || old_word !== new_word)
        report_mismatch(actual, "of a class that the reload leaves alone differs");
    end else if (actual === old_word) begin
      reload_last_new[track_class] = 1'b0;
      if (old_word !== new_word) begin
        reload_old_words++;
        if (reload_new_seen[track_class])
          report_mismatch(actual, "uses the old constants after a track of its class used the new ones");
      end
    end else if (actual === new_word) begin
      reload_new_words++;
      reload_new_seen[track_class] = 1'b1;
      reload_last_new[track_class] = 1'b1;
    end else begin
      mismatches++;
      fail($sformatf("output word %0d matches neither constant set\n    actual   %h  %s\n    old      %h  %s\n    new      %h  %s (line %0d)\n%s",
                     received_count, actual, describe_output(actual), old_word,
                     describe_output(old_word), new_word, describe_output(new_word),
                     expected_index + 1, field_differences(actual, new_word)));
    end
    expected_index++;
  endfunction

  // Past the contract only the event framing is compared: every track word
  // carries the tag of the next end word, and the end words match exactly
  function automatic void check_framing(logic [95:0] actual);
    if (expected_index >= expected_count) begin
      void'(unexpected_word(actual));
      return;
    end
    while (expected_index < expected_count && out_mask(expected_words[expected_index]) != '0)
      expected_index++;
    if (out_mask(actual) != '0) begin
      framing_tracks++;
      if (out_quality(actual) & (5'b1 << Q_STUB_LOST)) stub_lost_seen = 1'b1;
      if (out_tag(actual) != out_tag(expected_words[expected_index]))
        report_mismatch(actual, "belongs to another event than the next end word");
    end else begin
      if (actual !== expected_words[expected_index]) report_mismatch(actual, "end word differs");
      expected_index++;
    end
  endfunction

  always @(posedge clk_core)
    if (mismatches >= REPORT_LIMIT || failures >= FAILURE_LIMIT) begin
      $display("stopping after %0d failed checks", failures);
      finish_run();
    end

  // ---------------------------------------------------------------------------
  // Protocol checks

  // Outputs in reset, in every run from the power-on reset on. trk_in_ready
  // falls on the first edge of its clock after the pin falls, with the logic,
  // so a word taken on that edge is lost and none is taken after it. From the
  // second edge on trk_out_valid is low and the slave is idle (hreadyout
  // high, OKAY). An edge at the very time of the assertion is not after it.
  //
  // The outputs sampled at an edge were set by the edge before, so the count
  // moves on after the check, and the last edge with the pin low is still
  // checked at the first edge after the release.
  localparam int RESET_EDGES_CHECKED = 2;

  int core_reset_edges = 0;
  int fab_reset_edges = 0;
  bit core_reset_failed = 1'b0;
  bit fab_reset_failed = 1'b0;
  int core_resets_checked = 0;
  int fab_resets_checked = 0;

  always @(posedge clk_core) begin
    if (!core_reset_failed && core_reset_edges >= 1 && trk_in_ready !== 1'b0) begin
      core_reset_failed = 1'b1;
      fail($sformatf("trk_in_ready %b after clk_core edge %0d of the core reset; it is low from the first",
                     trk_in_ready, core_reset_edges));
    end
    if (!core_reset_failed && core_reset_edges >= 2 && trk_out_valid !== 1'b0) begin
      core_reset_failed = 1'b1;
      fail($sformatf("trk_out_valid %b after clk_core edge %0d of the core reset; it is low from the second",
                     trk_out_valid, core_reset_edges));
    end

    if (!rst_core_n) begin
      if ($realtime > core_reset_time) core_reset_edges++;
    end else if (core_reset_edges > 0) begin
      if (core_reset_edges < RESET_EDGES_CHECKED)
        fail($sformatf("rst_core_n released after %0d clk_core edges, too early to check the outputs in reset",
                       core_reset_edges));
      core_resets_checked++;
      core_reset_edges = 0;
      core_reset_failed = 1'b0;
    end

    if (checks_on && rst_core_n) begin
      if ($isunknown({trk_in_ready, trk_out_valid}))
        fail($sformatf("unknown control output: trk_in_ready %b trk_out_valid %b",
                       trk_in_ready, trk_out_valid));
      if (trk_out_valid && $isunknown(trk_out_data))
        fail($sformatf("unknown bits in a valid output word: %h", trk_out_data));
    end
  end

  always @(posedge clk_fab) begin
    if (!fab_reset_failed && fab_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fab_reset_failed = 1'b1;
      fail($sformatf("hreadyout %b hresp %b after clk_fab edge %0d of the fabric reset; the slave is idle (1, OKAY) from the second",
                     ahb_hreadyout, ahb_hresp, fab_reset_edges));
    end

    if (!rst_fab_n) begin
      if ($realtime > fab_reset_time) fab_reset_edges++;
    end else if (fab_reset_edges > 0) begin
      if (fab_reset_edges < RESET_EDGES_CHECKED)
        fail($sformatf("rst_fab_n released after %0d clk_fab edges, too early to check the outputs in reset",
                       fab_reset_edges));
      fab_resets_checked++;
      fab_reset_edges = 0;
      fab_reset_failed = 1'b0;
    end
  end

  always @(posedge clk_fab)
    if (checks_on && rst_fab_n && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("unknown bus response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));

  // Outputs change only at a rising edge of their clock, in reset too. What
  // happens before a clock's first edge is the start-up value.
  logic        seen_in_ready;
  logic        seen_out_valid;
  logic [95:0] seen_out_data;
  logic        seen_hreadyout;
  logic [31:0] seen_hrdata;
  logic        seen_hresp;

  function automatic string changed_ports(bit [2:0] changed, string first, string second, string third);
    string text;
    text = "";
    if (changed[2]) text = {text, " ", first};
    if (changed[1]) text = {text, " ", second};
    if (changed[0]) text = {text, " ", third};
    return text.substr(1, text.len() - 1);
  endfunction

  always @(trk_in_ready or trk_out_valid or trk_out_data) begin
    if (core_edge_time >= 0.0 && $realtime != core_edge_time)
      fail($sformatf("%s changed %0.3f ns after the last clk_core edge, not on an edge",
                     changed_ports({trk_in_ready !== seen_in_ready, trk_out_valid !== seen_out_valid,
                                    trk_out_data !== seen_out_data},
                                   "trk_in_ready", "trk_out_valid", "trk_out_data"),
                     $realtime - core_edge_time));
    seen_in_ready  = trk_in_ready;
    seen_out_valid = trk_out_valid;
    seen_out_data  = trk_out_data;
  end

  always @(ahb_hreadyout or ahb_hrdata or ahb_hresp) begin
    if (fab_edge_time >= 0.0 && $realtime != fab_edge_time)
      fail($sformatf("%s changed %0.3f ns after the last clk_fab edge, not on an edge",
                     changed_ports({ahb_hreadyout !== seen_hreadyout, ahb_hrdata !== seen_hrdata,
                                    ahb_hresp !== seen_hresp},
                                   "ahb_hreadyout", "ahb_hrdata", "ahb_hresp"),
                     $realtime - fab_edge_time));
    seen_hreadyout = ahb_hreadyout;
    seen_hrdata    = ahb_hrdata;
    seen_hresp     = ahb_hresp;
  end

  // Event framing of the output words, in every run. The track words of an
  // event come before its end word, the end words count up by one, and an
  // empty mask marks an end word with no fit result. A core reset loses the
  // events in flight, so the count starts again after it.
  bit         frame_known = 1'b0;
  logic [7:0] frame_tag;
  int         frame_words = 0;

  always @(posedge clk_core) begin : framing_monitor
    if (!rst_core_n)
      frame_known = 1'b0;
    else if (checks_on && trk_out_valid && trk_out_ready)
      check_frame(trk_out_data);
  end

  function automatic void check_frame(logic [95:0] word);
    frame_words++;
    if ($isunknown(out_tag(word))) begin
      fail($sformatf("framing: output word %h has no valid tag", word));
      return;
    end
    if (out_mask(word) != '0) begin
      if (frame_known && out_tag(word) != frame_tag)
        fail($sformatf("framing: track word of event %0d while event %0d is open: %s",
                       out_tag(word), frame_tag, describe_output(word)));
      frame_tag = out_tag(word);
      frame_known = 1'b1;
    end else begin
      if (word[95:24] != '0 || out_class(word) != '0 || out_quality(word) & ~(5'b1 << Q_INCOMPLETE))
        fail($sformatf("framing: word %h has an empty mask and a fit result, a track with an empty mask",
                       word));
      if (frame_known && out_tag(word) != frame_tag)
        fail($sformatf("framing: end word of event %0d while event %0d is open", out_tag(word), frame_tag));
      frame_tag = out_tag(word) + 8'd1;
      frame_known = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog

  realtime watchdog_limit = 0;

  always @(posedge clk_core)
    if (watchdog_limit > 0 && $realtime > watchdog_limit) begin
      fail($sformatf("watchdog: run still busy; %0d of %0d track words taken, %0d of %0d output words seen, stub line %0d of %0d",
                     track_next, track_count, received_count, expected_count,
                     traffic_cycle, stub_count));
      finish_run();
    end

  function automatic void arm_watchdog(int core_cycles);
    watchdog_limit = $realtime + core_cycles * core_period_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences shared by the runs

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic power_on_reset();
    #0.5;
    assert_core_reset();
    assert_fab_reset();
    wait_core(20);
    #(core_period_ns / 4.0);
    rst_fab_n = 1'b1;
    wait_core(3);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    wait_core(4);
    wait_fab(4);
    checks_on = 1'b1;
  endtask

  // Bus writes run at about 8 fabric cycles each, far below this bound
  task automatic configure(bit full);
    arm_watchdog(int'(64.0 * (config_count + 8) * FAB_PERIOD_NS / core_period_ns));
    if (full) apply_config();
    else apply_register_config();
  endtask

  task automatic start_traffic();
    traffic_cycle = 0;
    track_next = 0;
    expected_index = 0;
    received_count = 0;
    arm_watchdog(stub_count + 20 * track_count + DRAIN_CYCLES + 40000);
    @(posedge clk_core);
    traffic_on = 1'b1;
  endtask

  // Wait for every output word, then for a quiet spell without extras
  task automatic wait_traffic_done();
    wait (traffic_cycle >= stub_count && track_next >= track_count && expected_index >= expected_count);
    wait_core(QUIET_CYCLES);
    if (expected_index != expected_count)
      fail($sformatf("%0d output words checked, expected.hex has %0d", expected_index, expected_count));
    traffic_on = 1'b0;
  endtask

  // Index of the first expected word of the event with a given tag
  function automatic int first_word_of_event(logic [7:0] tag, int from);
    for (int index = from; index < expected_count; index++)
      if (out_tag(expected_words[index]) == tag) return index;
    return expected_count;
  endfunction

  // ---------------------------------------------------------------------------
  // workload: latency of a lone track, then full events back to back

  task automatic run_workload();
    real interval;
    int  latency;
    int  window_latency;

    load_case("workload_sustained");
    configure(1'b1);

    // the word after the synchronizing end word is the lone track
    latency_word = 1;
    if (track_count < 2 || track_mask(track_lines[1][63:0]) == '0 || !track_last(track_lines[1][63:0]))
      fail("workload: track word 1 is not a lone track with last");

    start_traffic();
    wait_traffic_done();

    if (!first_valid_seen || latency_accept_time == 0) begin
      fail("workload: the lone track was not seen at the output");
    end else begin
      latency = int'((first_valid_time - latency_accept_time) / core_period_ns + 0.5) - 1;
      window_latency = latency - FLUSH_DELAY;
      note($sformatf("lone track: output register loaded %0d edges after the accepting edge", latency));
      $display("FIGURE window_latency %0d", window_latency);
      if (window_latency > LATENCY_LIMIT)
        fail($sformatf("window latency %0d cycles, limit %0d", window_latency, LATENCY_LIMIT));
      // The RTL must meet the step budget itself, because the 4 cycles up to
      // the limit are kept for placement
      else if (window_latency > LATENCY_BUDGET)
        fail($sformatf("window latency %0d cycles, over the %0d cycles of the latency budget table",
                       window_latency, LATENCY_BUDGET));
    end

    // Only while the queue holds the input off does the accepted-track
    // interval measure the block rather than the earliest cycles of the words
    if (measure_start_cycle < 0) begin
      fail("workload: the track input was never held off for 3 cycles, so the interval would follow the stimulus; no figure");
    end else if (tracks_accepted - measure_start_count < 100) begin
      fail($sformatf("workload: only %0d tracks in the sustained part", tracks_accepted - measure_start_count));
    end else begin
      interval = real'(last_accept_cycle - measure_start_cycle) / real'(tracks_accepted - measure_start_count);
      note($sformatf("sustained part: tracks %0d to %0d, cycles %0d to %0d",
                     measure_start_count, tracks_accepted, measure_start_cycle, last_accept_cycle));
      $display("FIGURE track_interval %0.2f", interval);
      if (interval > INTERVAL_LIMIT)
        fail($sformatf("track interval %0.3f cycles, limit %0.1f", interval, INTERVAL_LIMIT));
    end

    check_counters(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs that compare every output word: duplicates, markers, pointers,
  // contract, random

  task automatic run_exact(string name, bit load_constants = 1'b1);
    load_case(name);
    configure(load_constants);
    start_traffic();
    wait_traffic_done();
    check_counters(1'b0);
  endtask

  // The output is held off from the flush of the event before the pair's
  // until the pair waits in the buffer ahead of the window, so that the pair
  // reaches the compare back to back when it is released
  task automatic run_duplicates();
    int pair_word;
    int previous_word;
    load_case("duplicates_backpressure");
    pair_word = find_duplicate_pair();
    previous_word = pair_word < 0 ? -1 : last_word_before_event(pair_word);
    if (previous_word < 0) begin
      fail("duplicates: no duplicate pair after another event in tracks.hex");
    end else begin
      flush_tag = track_tag(track_lines[previous_word][63:0]);
      flush_watch = 1'b1;
      ready_release_word = pair_word + 1;
      note($sformatf("duplicate pair at track words %0d and %0d, output held off at the flush of event %0d",
                     pair_word, pair_word + 1, flush_tag));
    end
    configure(1'b1);
    start_traffic();
    wait_traffic_done();
    if (!flush_hold_started) fail("duplicates: the flush before the duplicate pair was not seen");
    check_counters(1'b0);
  endtask

  function automatic int shared_stubs(logic [63:0] first, logic [63:0] second);
    int count;
    count = 0;
    for (int layer = 0; layer < 6; layer++)
      if (track_mask(first)[layer] && track_mask(second)[layer] &&
          track_pointer(first, layer) == track_pointer(second, layer))
        count++;
    return count;
  endfunction

  function automatic int find_duplicate_pair();
    for (int index = 1; index + 1 < track_count; index++)
      if (track_tag(track_lines[index][63:0]) == track_tag(track_lines[index + 1][63:0]) &&
          shared_stubs(track_lines[index][63:0], track_lines[index + 1][63:0]) >= 4)
        return index;
    return -1;
  endfunction

  function automatic int last_word_before_event(int index);
    logic [7:0] tag;
    tag = track_tag(track_lines[index][63:0]);
    for (int earlier = index - 1; earlier >= 0; earlier--)
      if (track_tag(track_lines[earlier][63:0]) != tag) return earlier;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // reload: constants of a class rewritten under traffic

  task automatic run_reload();
    logic [31:0] enable_before;
    logic [31:0] enable_during;

    load_case("reload");
    if (reload_count == 0) fail("reload: reload.hex is empty");
    enable_before = '0;
    for (int index = 0; index < config_count; index++)
      if (config_writes[index][47:32] == REG_CLASS_ENABLE) enable_before = config_writes[index][31:0];
    enable_during = enable_before;
    for (int index = 0; index < reload_count; index++)
      if (reload_writes[index][47:32] == REG_CLASS_ENABLE) begin
        enable_during = reload_writes[index][31:0];
        break;
      end
    reload_classes = enable_before & ~enable_during;
    foreach (reload_new_seen[index]) begin
      reload_new_seen[index] = 1'b0;
      reload_last_new[index] = 1'b0;
    end
    compare_mode = COMPARE_RELOAD;

    configure(1'b1);
    start_traffic();
    wait (traffic_cycle >= stub_count / 5);
    note($sformatf("reload of classes %h starts at traffic cycle %0d", reload_classes, traffic_cycle));
    for (int index = 0; index < reload_count; index++)
      bus_write(reload_writes[index][47:32], reload_writes[index][31:0]);
    note($sformatf("reload done at traffic cycle %0d", traffic_cycle));
    wait_traffic_done();

    note($sformatf("reload: %0d tracks with the old constants, %0d with CLASS_OFF, %0d with the new",
                   reload_old_words, reload_off_words, reload_new_words));
    if (reload_old_words == 0 || reload_new_words == 0)
      fail("reload: the run did not see both constant sets, so the reload was not exercised");
    for (int index = 0; index < 32; index++)
      if (reload_classes[index] && !reload_last_new[index])
        fail($sformatf("reload: the last track of class %0d does not use the new constants", index));
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // contract and contract_late: the end word of event E taken at the latest
  // cycle that the contract allows after event E+2's first stub, and 20
  // cycles past it. Each acceptance is measured, since a queue read cycle
  // could delay it.

  task automatic mark_contract_words();
    int first_stub [MAX_EVENTS];
    int events;
    int event_index;
    logic in_event;

    // first stub cycle of each event on either lane
    events = 0;
    in_event = 1'b0;
    for (int cycle = 0; cycle < stub_count && events < MAX_EVENTS; cycle++) begin
      logic [83:0] line;
      line = stub_lines[cycle];
      if (!in_event && ((line[81] && !stub_is_marker(line[79:40])) ||
                        (line[80] && !stub_is_marker(line[39:0])))) begin
        first_stub[events] = cycle;
        in_event = 1'b1;
      end
      if (in_event && line[81] && stub_is_marker(line[79:40])) begin
        in_event = 1'b0;
        events++;
      end
    end

    // event 0 is the synchronizing one and has no stubs
    event_index = 0;
    foreach (contract_first_stub[index]) contract_first_stub[index] = -1;
    for (int index = 1; index < track_count; index++)
      if (track_last(track_lines[index][63:0])) begin
        if (event_index + 2 < events)
          contract_first_stub[index] = first_stub[event_index + 2];
        event_index++;
      end
  endtask

  task automatic run_contract(bit late);
    logic [31:0] dropped_a;
    logic [31:0] dropped_b;
    int          offset;

    load_case(late ? "contract_late" : "contract");
    mark_contract_words();
    if (late) compare_mode = COMPARE_FRAMING;
    configure(1'b1);
    start_traffic();
    wait_traffic_done();

    offset = late ? CONTRACT_LIMIT + CONTRACT_LATE_EXTRA : CONTRACT_LIMIT;
    note($sformatf("%0d end words taken %0d to %0d cycles after event E+2's first stub, contract limit %0d",
                   contract_words, contract_offset_min, contract_offset_max, CONTRACT_LIMIT));
    if (contract_words == 0)
      fail("contract: no end word with an event E+2 after it was taken");
    else if (contract_offset_min != offset || contract_offset_max != offset)
      fail($sformatf("end words taken %0d to %0d cycles after event E+2's first stub, the scenario needs exactly %0d",
                     contract_offset_min, contract_offset_max, offset));

    if (!late) begin
      check_counters(1'b0);
    end else begin
      bus_read(REG_STUBS_DROPPED_A, dropped_a);
      bus_read(REG_STUBS_DROPPED_B, dropped_b);
      note($sformatf("past the contract: STUBS_DROPPED_A %0d, STUBS_DROPPED_B %0d, STUB_LOST seen %0d",
                     dropped_a, dropped_b, stub_lost_seen));
      if (!stub_lost_seen && dropped_a == 0 && dropped_b == 0)
        fail("contract_late: no stub was dropped and no track carries STUB_LOST");
    end
  endtask

  // ---------------------------------------------------------------------------
  // contract_bus: as contract, but the track before each end word is taken one
  // cycle after E+2's first stub, so that the end word waits out the dispatch
  // interval, and a bus access of reload.hex (none for a zero line) is started
  // then. A constant access holds the end token's dispatch, a register write
  // does not. The output is compared exactly, so no stub may be dropped.

  bit bus_accesses_done = 1'b0;

  task automatic drive_bus_accesses(int ends [$]);
    foreach (ends[k]) begin
      if (k >= reload_count || reload_writes[k] == '0) continue;
      wait (traffic_cycle >= contract_first_stub[ends[k]] + BUS_LEAD);
      note($sformatf("bus write of 0x%08h to 0x%03h at the end word of event %0d, traffic cycle %0d",
                     reload_writes[k][31:0], reload_writes[k][47:32],
                     track_tag(track_lines[ends[k]][63:0]), traffic_cycle));
      bus_write(reload_writes[k][47:32], reload_writes[k][31:0]);
    end
    bus_accesses_done = 1'b1;
  endtask

  // Every live window entry leaves when a later track enters, so with no
  // duplicates an event's first outputs follow its dispatches
  task automatic check_dispatch_interval();
    for (int tag = 0; tag < 256; tag++) begin
      if (out_tracks[tag] < EVICTIONS_CHECKED) continue;
      for (int index = 1; index < EVICTIONS_CHECKED; index++)
        if (out_track_cycles[tag][index] - out_track_cycles[tag][index - 1] != DISPATCH_INTERVAL) begin
          fail($sformatf("event %0d: track words %0d and %0d sent %0d cycles apart (core cycles %0d, %0d), dispatch interval %0d",
                         tag, index - 1, index, out_track_cycles[tag][index] - out_track_cycles[tag][index - 1],
                         out_track_cycles[tag][index - 1], out_track_cycles[tag][index], DISPATCH_INTERVAL));
          break;
        end
    end
  endtask

  function automatic string access_name(logic [47:0] write);
    if (write == '0) return "no access";
    if (write[47:32] == REG_CONST_WDATA_HI) return "constant write";
    return "register write";
  endfunction

  task automatic run_contract_bus();
    int          ends [$];
    int          latency [$];
    int          delay;
    int          delay_max;
    int          constant_accesses;
    logic [9:0]  constant_address;
    logic [31:0] constant_low;

    load_case("contract_bus");
    mark_contract_words();
    for (int index = 0; index < track_count; index++)
      if (track_last(track_lines[index][63:0]) && contract_first_stub[index] >= 0) ends.push_back(index);
    if (ends.size() != reload_count)
      fail($sformatf("contract_bus: %0d end words with an event E+2, reload.hex has %0d lines",
                     ends.size(), reload_count));

    configure(1'b1);
    bus_accesses_done = 1'b0;
    start_traffic();
    fork
      drive_bus_accesses(ends);
    join_none
    wait_traffic_done();
    wait (bus_accesses_done);

    // acceptance points
    note($sformatf("%0d end words taken %0d to %0d cycles after event E+2's first stub", contract_words,
                   contract_offset_min, contract_offset_max));
    if (contract_offset_min != CONTRACT_LIMIT || contract_offset_max != CONTRACT_LIMIT)
      fail($sformatf("contract_bus: end words taken %0d to %0d cycles after event E+2's first stub, the scenario needs exactly %0d",
                     contract_offset_min, contract_offset_max, CONTRACT_LIMIT));
    foreach (ends[k])
      if (before_end_offset[ends[k]] != CONTRACT_LIMIT - 2)
        fail($sformatf("contract_bus: the track before the end word of event %0d taken %0d cycles after event E+2's first stub, the scenario needs %0d",
                       track_tag(track_lines[ends[k]][63:0]), before_end_offset[ends[k]], CONTRACT_LIMIT - 2));

    // End word from acceptance to output. At full load the dispatches have no
    // slack, so a delay moves every later one too, and each access is judged
    // by the step from the event before.
    foreach (ends[k])
      latency.push_back(out_end_cycle[track_tag(track_lines[ends[k]][63:0])] - accept_core_cycle[ends[k]]);
    if (reload_count == 0 || reload_writes[0] != '0)
      fail("contract_bus: the first end word needs no bus access, as the reference");

    delay_max = 0;
    constant_accesses = 0;
    for (int k = 1; k < ends.size(); k++) begin
      delay = latency[k] - latency[k - 1];
      note($sformatf("event %0d: end word out %0d cycles after acceptance, %0d later than in event %0d, %0d later than in the first event (%s)",
                     track_tag(track_lines[ends[k]][63:0]), latency[k], delay,
                     track_tag(track_lines[ends[k - 1]][63:0]), latency[k] - latency[0],
                     access_name(reload_writes[k])));
      if (latency[k] - latency[0] > delay_max) delay_max = latency[k] - latency[0];
      if (reload_writes[k][47:32] != REG_CONST_WDATA_HI) begin
        if (delay != 0)
          fail($sformatf("contract_bus: the end token of event %0d moved by %0d cycles without a constant access; only constant SRAM accesses hold dispatch",
                         track_tag(track_lines[ends[k]][63:0]), delay));
      end else begin
        constant_accesses++;
        if (delay < 1)
          fail($sformatf("contract_bus: the constant write at the end word of event %0d did not delay its dispatch, so the case is not reached",
                         track_tag(track_lines[ends[k]][63:0])));
        else if (delay > BUS_DELAY_LIMIT)
          fail($sformatf("contract_bus: a constant write delayed the end token of event %0d by %0d cycles, at most %0d",
                         track_tag(track_lines[ends[k]][63:0]), delay, BUS_DELAY_LIMIT));
      end
    end
    note($sformatf("the end tokens were dispatched up to %0d cycles later than in the first event", delay_max));

    check_dispatch_interval();
    check_counters(1'b0);

    // the constant words written under traffic
    constant_address = '0;
    constant_low = '0;
    for (int index = 0; index < config_count; index++) begin
      if (config_writes[index][47:32] == REG_CONST_ADDR) constant_address = config_writes[index][9:0];
      if (config_writes[index][47:32] == REG_CONST_WDATA_LO) constant_low = config_writes[index][31:0];
    end
    for (int index = 0; index < reload_count; index++)
      if (reload_writes[index][47:32] == REG_CONST_WDATA_HI) begin
        check_constant(constant_address, {reload_writes[index][31:0], constant_low});
        constant_address++;
      end
    if (constant_accesses == 0) fail("contract_bus: no constant access under traffic");
  endtask

  // ---------------------------------------------------------------------------
  // two_events_buffered: on each lane a control event and an event E end with
  // a burst on one layer, and the next event's stubs on that layer follow the
  // marker at once. Each has one track, which is dispatched once its stubs are
  // written and then leaves an idle window at a fixed latency. Reads during
  // E's burst leave stubs of E buffered, so E's track leaves later than the
  // control's by the number of cycles that the buffer took to drain, and the
  // stubs of E+1 that arrived meanwhile were buffered behind them.

  task automatic run_two_events();
    run_exact("two_events_buffered");

    for (int lane = 0; lane < 2; lane++) begin
      int         found;
      int         marker_cycle [2];
      logic [7:0] marker_tag [2];
      logic [1:0] layer_code;
      int         lag [2];
      int         backlog;
      int         following;

      found = 0;
      for (int cycle = 1; cycle + 1 < stub_count && found < 2; cycle++) begin
        logic [39:0] previous_word;
        logic [39:0] word;
        logic [39:0] next_word;
        word          = lane == 0 ? stub_lines[cycle][79:40] : stub_lines[cycle][39:0];
        previous_word = lane == 0 ? stub_lines[cycle - 1][79:40] : stub_lines[cycle - 1][39:0];
        next_word     = lane == 0 ? stub_lines[cycle + 1][79:40] : stub_lines[cycle + 1][39:0];
        if (stub_lines[cycle][81 - lane] && stub_is_marker(word) &&
            stub_lines[cycle - 1][81 - lane] && !stub_is_marker(previous_word) &&
            stub_lines[cycle + 1][81 - lane] && !stub_is_marker(next_word) &&
            stub_code(previous_word) == stub_code(next_word)) begin
          marker_cycle[found] = cycle;
          marker_tag[found] = stub_marker_tag(word);
          layer_code = stub_code(previous_word);
          found++;
        end
      end
      if (found != 2) begin
        fail($sformatf("two_events_buffered: lane %s has %0d markers between stubs of one layer, the scenario needs 2",
                       lane == 0 ? "A" : "B", found));
        continue;
      end

      // the track must wait in the queue before the marker, or the lag is its own
      for (int index = 0; index < 2; index++) begin
        int word_index;
        word_index = -1;
        for (int word = 0; word < track_count; word++)
          if (track_tag(track_lines[word][63:0]) == marker_tag[index]) word_index = word;
        if (word_index < 0 || accept_core_cycle[word_index] > line_base + marker_cycle[index])
          fail($sformatf("two_events_buffered: the track of event %0d was not taken before its marker",
                         marker_tag[index]));
        lag[index] = out_first_cycle[marker_tag[index]] - (line_base + marker_cycle[index] + 1);
      end
      backlog = lag[1] - lag[0];
      following = 0;
      for (int cycle = marker_cycle[1] + 1; cycle <= marker_cycle[1] + backlog && cycle < stub_count; cycle++) begin
        logic [39:0] word;
        word = lane == 0 ? stub_lines[cycle][79:40] : stub_lines[cycle][39:0];
        if (stub_lines[cycle][81 - lane] && !stub_is_marker(word) && stub_code(word) == layer_code) following++;
      end
      note($sformatf("lane %s layer %0d: first word of event %0d out %0d cycles after its marker, that of control event %0d %0d cycles after; stubs of %0d buffered %0d cycles past the marker, with %0d stubs of event %0d behind them",
                     lane == 0 ? "A" : "B", 3 * lane + layer_code + 1, marker_tag[1], lag[1], marker_tag[0], lag[0],
                     marker_tag[1], backlog, following, 8'(marker_tag[1] + 8'd1)));
      if (backlog < TWO_EVENTS_MINIMUM || following == 0)
        fail($sformatf("two_events_buffered: lane %s buffer held no stub of event %0d when event %0d's stubs arrived",
                       lane == 0 ? "A" : "B", marker_tag[1], 8'(marker_tag[1] + 8'd1)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // sparse_backpressure: trk_out_ready low over the cycles in ready.hex, so
  // that dispatch and the slot releases stop while small events arrive. The
  // stubs that the full buffers drop follow from the stub order alone, so the
  // output and the counters are compared exactly.

  task automatic run_sparse_backpressure();
    logic [31:0] dropped_a;
    logic [31:0] dropped_b;

    load_case("sparse_backpressure");
    $readmemh({case_dir, "ready.hex"}, ready_window);
    if (ready_window[0] < 0 || ready_window[1] <= ready_window[0])
      fail("sparse_backpressure: ready.hex gives no hold of the output");
    ready_mode = READY_WINDOW;
    configure(1'b1);
    start_traffic();
    wait_traffic_done();

    bus_read(REG_STUBS_DROPPED_A, dropped_a);
    bus_read(REG_STUBS_DROPPED_B, dropped_b);
    note($sformatf("output held off from traffic cycle %0d to %0d, a valid word waited %0d cycles; STUBS_DROPPED_A %0d, STUBS_DROPPED_B %0d, %0d tracks with STUB_LOST, %0d with LAYER_MISSING",
                   ready_window[0], ready_window[1], output_stalls, dropped_a, dropped_b, flagged_lost, flagged_missing));
    if (output_stalls == 0) fail("sparse_backpressure: no output word was held back");
    check_counters(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: the core reset alone, in the middle of an event

  task automatic run_core_reset();
    int          cut_event;
    logic [7:0]  cut_tag;
    int          first_word;
    int          errors;
    logic [31:0] data;
    logic [31:0] status;
    bus_result_e result;
    bus_result_e flight_result;
    int          tries;

    load_case("core_reset");
    choose_reset_point(cut_event, cut_tag);
    configure(1'b1);
    start_traffic();

    wait (reset_trigger_seen);
    if (track_next >= track_count || track_tag(track_lines[track_next][63:0]) != cut_tag)
      fail($sformatf("core_reset: the track stream is not at the start of event %0d at the reset", cut_tag));

    // A read of a core register is in flight, and a track word is offered
    // with trk_in_ready high, as the reset is asserted between two edges
    bus_address_taken = 1'b0;
    fork
      begin
        @(posedge clk_fab);
        bus_transfer(1'b0, REG_DUP_THRESHOLD, 32'h0, HSIZE_WORD, data, flight_result);
      end
      begin
        wait (bus_address_taken);
        tries = 0;
        do begin
          @(posedge clk_core);
          #(CORE_RESET_PHASE * core_period_ns);
          tries++;
        end while (!(trk_in_valid && trk_in_ready) && tries < 16);
        if (!(trk_in_valid && trk_in_ready))
          fail("core_reset: no track word offered with trk_in_ready high at the reset point");
        assert_core_reset();
        note($sformatf("rst_core_n asserted in event %0d at traffic cycle %0d, %0.1f of a period after a clk_core edge, with a track word offered",
                       cut_tag, traffic_cycle, CORE_RESET_PHASE));
      end
    join
    if (flight_result != BUS_ERROR)
      fail($sformatf("core_reset: read in flight at the reset ended %s, expected ERROR",
                     bus_result_name(flight_result)));

    // the core is in reset
    bus_read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("core_reset: STATUS 0x%08h does not show the core in reset", status));
    @(posedge clk_fab);
    bus_transfer(1'b0, REG_CHI2_CUT_PHI, 32'h0, HSIZE_WORD, data, result);
    if (result != BUS_ERROR)
      fail($sformatf("core_reset: read of a core register during the reset ended %s, expected ERROR",
                     bus_result_name(result)));
    wait_core(CORE_RESET_CYCLES);
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    traffic_hold = 1'b1;
    rst_core_n = 1'b1;

    // Core register reads from the first fabric cycle on: ERROR while the
    // release crosses and the handshake settles, then OKAY from then on
    errors = 0;
    @(posedge clk_fab);
    forever begin
      bus_transfer(1'b0, REG_DUP_THRESHOLD, 32'h0, HSIZE_WORD, data, result);
      if (result == BUS_OKAY) break;
      if (result != BUS_ERROR) begin
        fail($sformatf("core_reset: read after the release ended %s", bus_result_name(result)));
        break;
      end
      if (++errors > 16) begin
        fail("core_reset: core register reads still end with ERROR 16 reads after the release");
        break;
      end
    end
    note($sformatf("after the release: %0d ERROR responses, then OKAY", errors));
    if (result == BUS_OKAY && data !== 32'd3)
      fail($sformatf("core_reset: DUP_THRESHOLD reads %0d after the core reset, reset value 3", data));
    bus_read(REG_STATUS, status);
    if (status[1:0] != 2'b00) fail($sformatf("core_reset: STATUS 0x%08h after the release, expected 0", status));
    bus_check(REG_CLASS_ENABLE, 32'h0, "CLASS_ENABLE after the core reset");

    // The traffic waits until the configuration is back, so that events
    // after the reset see it
    // Each stream is discarded through its first end-of-event marker after
    // the release, so the first event compared is the one after the latest of
    // those markers. A marker that fell inside the reset moves it on.
    resume_tag = cut_tag + 8'd1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int cycle = traffic_cycle; cycle < stub_count; cycle++) begin
        logic [39:0] word;
        word = lane == 0 ? stub_lines[cycle][79:40] : stub_lines[cycle][39:0];
        if (stub_lines[cycle][81 - lane] && stub_is_marker(word)) begin
          if (8'(stub_marker_tag(word) + 8'd1 - resume_tag) < 8'd128)
            resume_tag = stub_marker_tag(word) + 8'd1;
          break;
        end
      end
    end
    apply_register_config();
    check_register_config();
    first_word = first_word_of_event(resume_tag, 0);
    note($sformatf("events from tag %0d on are compared, from expected.hex line %0d", resume_tag, first_word + 1));
    expected_index = first_word;
    skip_early_events = 1'b1;
    traffic_hold = 1'b0;
    wait_traffic_done();
    note($sformatf("%0d output words of events before tag %0d were not compared", skipped_words, resume_tag));
    print_counters();

    pulse_core_reset(1'b0);
    run_slot_events();
  endtask

  // Core reset between runs of traffic, held until core registers answer
  // again. The reset that separates the scenarios of one run is asserted on a
  // clock edge, so that it tests nothing of its own; core_reset asserts it
  // between edges.
  task automatic pulse_core_reset(bit on_edge);
    logic [31:0] data;
    bus_result_e result;

    @(posedge clk_core);
    if (!on_edge) #(core_period_ns / 4.0);
    assert_core_reset();
    wait_core(CORE_RESET_CYCLES);
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    for (int attempt = 0; attempt < 16; attempt++) begin
      @(posedge clk_fab);
      bus_transfer(1'b0, REG_DUP_THRESHOLD, 32'h0, HSIZE_WORD, data, result);
      if (result != BUS_ERROR) break;
    end
    if (result != BUS_OKAY)
      fail($sformatf("core register read after a core reset ended %s", bus_result_name(result)));
  endtask

  // Hand-made streams for the two drops that need a slot held by another
  // event. Expected, from the stub store rules:
  // * Lane A synchronizes at tag 10 and closes 11, so the slots serve 12 and
  //   13. Lane B synchronizes at tag 9, two events behind, and the slot of its
  //   event 10 serves the later event 12, so its three stubs of 10 (one per
  //   layer) are dropped. Event 12 is then sent.
  // * The end word of event 13 is held back while 33 stubs of event 15 reach
  //   every layer. Slot 1 still serves 13, so 32 stubs wait in each layer
  //   buffer and the 33rd is dropped. After the release the 32 are written,
  //   and a track of 15 pointing at index 32 on every layer is dropped empty.
  task automatic run_slot_events();
    logic [39:0] stub;

    stub_count = 0;
    track_count = 0;
    skip_early_events = 1'b0;

    add_stub_line(1'b1, {2'd3, 8'd10, 30'h0}, 1'b0, '0);
    add_stub_line(1'b1, {2'd3, 8'd11, 30'h0}, 1'b0, '0);
    repeat (10) add_stub_line(1'b0, '0, 1'b0, '0);
    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd9, 30'h0});
    for (int code = 0; code < 3; code++)
      add_stub_line(1'b0, '0, 1'b1, {2'(code), 4'h0, 17'(100 + code), 17'h1000});
    repeat (10) add_stub_line(1'b0, '0, 1'b0, '0);
    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd10, 30'h0});
    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd11, 30'h0});
    add_stub_line(1'b1, {2'd3, 8'd12, 30'h0}, 1'b1, {2'd3, 8'd12, 30'h0});
    add_track(0, {2'b00, 1'b1, 8'd11, 5'd0, 6'd0, 42'd0});
    add_track(stub_count + 4, {2'b00, 1'b1, 8'd12, 5'd0, 6'd0, 42'd0});

    repeat (10) add_stub_line(1'b0, '0, 1'b0, '0);
    add_stub_line(1'b1, {2'd3, 8'd13, 30'h0}, 1'b1, {2'd3, 8'd13, 30'h0});
    add_stub_line(1'b1, {2'd3, 8'd14, 30'h0}, 1'b1, {2'd3, 8'd14, 30'h0});
    for (int index = 0; index < BUFFER_DEPTH + 1; index++)
      for (int code = 0; code < 3; code++) begin
        stub = {2'(code), 4'h0, 17'(index), 17'(code)};
        add_stub_line(1'b1, stub, 1'b1, stub);
      end
    add_stub_line(1'b1, {2'd3, 8'd15, 30'h0}, 1'b1, {2'd3, 8'd15, 30'h0});
    add_track(stub_count + 8, {2'b00, 1'b1, 8'd13, 5'd0, 6'd0, 42'd0});
    add_track(stub_count + 8, {2'b00, 1'b1, 8'd14, 5'd0, 6'd0, 42'd0});
    add_track(stub_count + 8, {2'b00, 1'b1, 8'd15, 5'd0, 6'h3F, {6{7'(BUFFER_DEPTH)}}});
    repeat (50) add_stub_line(1'b0, '0, 1'b0, '0);

    expected_count = 0;
    for (int tag = 12; tag <= 15; tag++)
      expected_words[expected_count++] = {64'h0, 4'h0, 4'h0, 6'h0, 5'h0, 5'h0, 8'(tag)};
    counter_expected = '{1, 0, 0, 3, 6, 1, 0, 0, 0, 1};
    note("streams out of step after a core reset, then a layer buffer overrun on every layer");
    start_traffic();
    wait_traffic_done();
    for (int index = 0; index < COUNTERS; index++)
      bus_check(counter_address(index), 32'(counter_expected[index]), counter_name(index));
  endtask

  // Counters after a reset differ from the model's, so they are only printed
  task automatic print_counters();
    logic [31:0] value;
    string text;
    text = "counters:";
    for (int index = 0; index < COUNTERS; index++) begin
      bus_read(counter_address(index), value);
      text = {text, $sformatf(" %s %0d", counter_name(index), value)};
    end
    note(text);
  endtask

  // Reset point: a few cycles into the stubs of an event with enough stubs
  // left on both lanes, after the tracks of the event before
  task automatic choose_reset_point(output int cut_event, output logic [7:0] cut_tag);
    int   first_a [MAX_EVENTS];
    int   first_b [MAX_EVENTS];
    int   marker_a [MAX_EVENTS];
    int   marker_b [MAX_EVENTS];
    int   events_a;
    int   events_b;
    int   start;

    events_a = 0;
    events_b = 0;
    foreach (first_a[index]) begin
      first_a[index] = -1;
      first_b[index] = -1;
    end
    for (int cycle = 0; cycle < stub_count; cycle++) begin
      logic [83:0] line;
      line = stub_lines[cycle];
      if (line[81] && events_a < MAX_EVENTS) begin
        if (stub_is_marker(line[79:40])) marker_a[events_a++] = cycle;
        else if (first_a[events_a] < 0) first_a[events_a] = cycle;
      end
      if (line[80] && events_b < MAX_EVENTS) begin
        if (stub_is_marker(line[39:0])) marker_b[events_b++] = cycle;
        else if (first_b[events_b] < 0) first_b[events_b] = cycle;
      end
    end

    cut_event = -1;
    for (int index = 3; index + 2 < events_a && index + 2 < events_b; index++) begin
      start = (first_a[index] > first_b[index] ? first_a[index] : first_b[index]) + 4;
      if (first_a[index] >= 0 && first_b[index] >= 0 &&
          marker_a[index] - start > 2 * CORE_RESET_CYCLES + 20 &&
          marker_b[index] - start > 2 * CORE_RESET_CYCLES + 20) begin
        cut_event = index;
        reset_trigger_cycle = start;
        break;
      end
    end
    if (cut_event < 0) begin
      fail("core_reset: no event leaves room for a reset in the middle of its stubs");
      finish_run();
    end
    cut_tag = stub_marker_tag(stub_lines[marker_a[cut_event]][79:40]);
    note($sformatf("core reset planned in event %0d (tag %0d) at traffic cycle %0d",
                   cut_event, cut_tag, reset_trigger_cycle));
  endtask

  // ---------------------------------------------------------------------------
  // fab_reset: the fabric reset alone, in the data phase of a write that
  // stores a constant word and moves CONST_ADDR on by one

  localparam logic [9:0] SPARE_CONST_ADDRESS = 10'h3FF;

  task automatic run_fab_reset();
    logic [31:0] data;
    logic [31:0] const_address;
    logic [31:0] low_word;
    logic [31:0] high_word;
    bus_result_e result;

    load_case("fab_reset");
    configure(1'b1);
    start_traffic();
    wait (traffic_cycle >= stub_count / 2);

    bus_write(REG_CONST_ADDR, {22'h0, SPARE_CONST_ADDRESS});
    bus_write(REG_CONST_WDATA_LO, 32'h1357_9BDF);
    bus_address_taken = 1'b0;
    fork
      begin
        @(posedge clk_fab);
        bus_transfer(1'b1, REG_CONST_WDATA_HI, 32'h2468_ACE0, HSIZE_WORD, data, result);
      end
      begin
        wait (bus_address_taken);
        #(FAB_PERIOD_NS / 4.0);
        if (ahb_hreadyout !== 1'b0)
          fail($sformatf("fab_reset: hreadyout %b as rst_fab_n falls, expected the write in its wait states",
                         ahb_hreadyout));
        assert_fab_reset();
        note($sformatf("rst_fab_n asserted in a wait state of a CONST_WDATA_HI write, traffic cycle %0d",
                       traffic_cycle));
      end
    join
    if (result != BUS_ABORTED && result != BUS_OKAY)
      fail($sformatf("fab_reset: write in flight ended %s", bus_result_name(result)));
    wait_fab(3);
    #(FAB_PERIOD_NS / 2.0);
    rst_fab_n = 1'b1;

    // The two-stage synchronizer holds the slave for two more edges, so the
    // first address phase is sampled at the third edge after the release
    wait_fab(2);
    bus_transfer(1'b0, REG_DUP_THRESHOLD, 32'h0, HSIZE_WORD, data, result);
    if (result != BUS_OKAY)
      fail($sformatf("fab_reset: first access after the release ended %s, expected OKAY",
                     bus_result_name(result)));

    // configuration unchanged, the interrupted write done once or not at all
    check_register_config();
    bus_read(REG_CONST_ADDR, const_address);
    if (const_address == {22'h0, SPARE_CONST_ADDRESS}) begin
      note("the interrupted write was not completed in the core");
    end else if (const_address == 32'h0) begin
      note("the interrupted write was completed in the core once");
      bus_write(REG_CONST_ADDR, {22'h0, SPARE_CONST_ADDRESS});
      bus_read(REG_CONST_RDATA_LO, low_word);
      bus_read(REG_CONST_RDATA_HI, high_word);
      if ({high_word, low_word} != 64'h2468_ACE0_1357_9BDF)
        fail($sformatf("fab_reset: the interrupted write stored %h%h", high_word, low_word));
    end else begin
      fail($sformatf("fab_reset: CONST_ADDR reads 0x%03h after the interrupted write from 0x%03h",
                     const_address, SPARE_CONST_ADDRESS));
    end

    wait_traffic_done();
    check_counters(1'b0);
    scan_mode_fab_reset();
  endtask

  // With scan_mode set the last synchronizer flop loads rst_fab_n, so the
  // reset reaches the slave on the same edges as in functional mode. A core
  // read caught in its wait states is cut off by the first clk_fab edge, and
  // the slave must be idle (hreadyout high, OKAY) from the second.
  task automatic scan_mode_fab_reset();
    logic [31:0] data;
    bus_result_e result;

    @(negedge clk_fab);
    scan_mode = 1'b1;
    bus_address_taken = 1'b0;
    fork
      begin
        @(posedge clk_fab);
        bus_transfer(1'b0, REG_DUP_THRESHOLD, 32'h0, HSIZE_WORD, data, result);
      end
      begin
        wait (bus_address_taken);
        #(FAB_PERIOD_NS / 4.0);
        if (ahb_hreadyout !== 1'b0)
          fail($sformatf("scan mode: hreadyout %b as rst_fab_n falls, expected the core read in its wait states",
                         ahb_hreadyout));
        assert_fab_reset();
        note("rst_fab_n asserted with scan_mode high, in a wait state of a core register read");
        wait_fab(2);
        #(FAB_PERIOD_NS / 8.0);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("scan mode: hreadyout %b hresp %b after the second clk_fab edge of the fabric reset, expected an idle slave (1, 0)",
                         ahb_hreadyout, ahb_hresp));
      end
    join
    if (result != BUS_ABORTED)
      fail($sformatf("scan mode: the core read ended %s before the fabric reset reached it",
                     bus_result_name(result)));

    // The first two synchronizer flops were cleared with the pin, so the last
    // one keeps the reset asserted when scan mode is left before the release
    wait_fab(2);
    scan_mode = 1'b0;
    #(FAB_PERIOD_NS / 2.0);
    rst_fab_n = 1'b1;
    wait_fab(2);
    bus_transfer(1'b0, REG_DUP_THRESHOLD, 32'h0, HSIZE_WORD, data, result);
    if (result != BUS_OKAY)
      fail($sformatf("scan mode: first access after the fabric reset ended %s, expected OKAY",
                     bus_result_name(result)));
    check_register_config();
  endtask

  // ---------------------------------------------------------------------------
  // registers: reset values, access types, constant read-back, transfer
  // types and sizes, counters

  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    int          kind;
    string       name;
  } register_row_t;

  localparam int KIND_RW  = 0;
  localparam int KIND_R   = 1;
  localparam int KIND_CLR = 2;

  register_row_t register_rows [$];

  function automatic void add_row(logic [15:0] address, logic [31:0] reset_value, int kind, string name);
    register_row_t row;
    row.address = address;
    row.reset_value = reset_value;
    row.mask = kind == KIND_RW ? register_mask(address) : 32'h0;
    row.kind = kind;
    row.name = name;
    register_rows.push_back(row);
  endfunction

  function automatic void build_register_rows();
    add_row(REG_ID, ID_VALUE, KIND_R, "ID");
    add_row(REG_STATUS, 32'h0, KIND_R, "STATUS");
    add_row(REG_DUP_THRESHOLD, 32'd3, KIND_RW, "DUP_THRESHOLD");
    add_row(REG_CHI2_CUT_PHI, 32'hF_FFFF, KIND_RW, "CHI2_CUT_PHI");
    add_row(REG_CHI2_CUT_Z, 32'hF_FFFF, KIND_RW, "CHI2_CUT_Z");
    add_row(REG_BIN_SHIFT, 32'h0, KIND_RW, "BIN_SHIFT");
    add_row(REG_CLASS_ENABLE, 32'h0, KIND_RW, "CLASS_ENABLE");
    for (int layer = 0; layer < 6; layer++) begin
      add_row(origin_phi_address(layer), 32'h0, KIND_RW, $sformatf("ORIGIN_PHI_%0d", layer + 1));
      add_row(origin_z_address(layer), 32'h0, KIND_RW, $sformatf("ORIGIN_Z_%0d", layer + 1));
    end
    add_row(REG_CONST_ADDR, 32'h0, KIND_RW, "CONST_ADDR");
    add_row(REG_CONST_WDATA_LO, 32'h0, KIND_RW, "CONST_WDATA_LO");
    add_row(REG_CONST_RDATA_HI, 32'h0, KIND_R, "CONST_RDATA_HI");
    for (int index = 0; index < COUNTERS; index++)
      add_row(counter_address(index), 32'h0, KIND_CLR, counter_name(index));
  endfunction

  task automatic bus_expect(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, input bus_result_e expected, input string what);
    logic [31:0] read_data;
    bus_result_e result;
    @(posedge clk_fab);
    bus_transfer(write, address, data, size, read_data, result);
    if (result != expected)
      fail($sformatf("%s: %s, expected %s", what, bus_result_name(result), bus_result_name(expected)));
  endtask

  // An IDLE or BUSY transfer must leave hreadyout high and hresp low
  task automatic bus_idle_transfer(input logic [1:0] kind);
    @(posedge clk_fab);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= kind;
    ahb_haddr  <= REG_DUP_THRESHOLD;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= HSIZE_WORD;
    @(posedge clk_fab);
    bus_idle();
    ahb_hwdata <= 32'h7;
    repeat (2) begin
      @(posedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%s transfer: hreadyout %b hresp %b, expected a zero-wait OKAY",
                       kind == HTRANS_IDLE ? "IDLE" : "BUSY", ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [15:0] unmapped [5];

    load_case("registers");
    arm_watchdog(200000);
    build_register_rows();

    // reset values
    foreach (register_rows[index])
      bus_check(register_rows[index].address, register_rows[index].reset_value,
                {register_rows[index].name, " after reset"});
    bus_check(REG_CONST_WDATA_HI, 32'h0, "CONST_WDATA_HI after reset");

    // read-write fields, and writes to read-only registers ignored
    foreach (register_rows[index]) begin
      if (register_rows[index].kind == KIND_CLR) continue;
      foreach (pattern_list[step]) begin
        pattern = pattern_list[step];
        bus_write(register_rows[index].address, pattern);
        bus_check(register_rows[index].address,
                  register_rows[index].kind == KIND_RW ? pattern & register_rows[index].mask
                                                       : register_rows[index].reset_value,
                  {register_rows[index].name, " after a write"});
      end
      if (register_rows[index].kind == KIND_RW)
        bus_write(register_rows[index].address, register_rows[index].reset_value);
    end

    // byte address bits are ignored
    bus_write(REG_DUP_THRESHOLD | 16'h3, 32'h6);
    bus_check(REG_DUP_THRESHOLD | 16'h2, 32'h6, "DUP_THRESHOLD through byte address 0x012");

    // unmapped addresses
    unmapped = '{16'h008, 16'h024, 16'h094, 16'h0E8, 16'hFFFC};
    foreach (unmapped[index]) begin
      bus_write(unmapped[index], 32'hFFFF_FFFF);
      bus_check(unmapped[index], 32'h0, "unmapped address");
    end

    // transfer sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD) continue;
      bus_expect(1'b1, REG_DUP_THRESHOLD, 32'h1, 3'(size), BUS_ERROR,
                 $sformatf("write with hsize %0d", size));
      bus_expect(1'b0, REG_ID, 32'h0, 3'(size), BUS_ERROR, $sformatf("read of ID with hsize %0d", size));
    end
    bus_check(REG_DUP_THRESHOLD, 32'h6, "DUP_THRESHOLD after writes of other sizes");

    // IDLE and BUSY transfers
    bus_idle_transfer(HTRANS_IDLE);
    bus_idle_transfer(HTRANS_BUSY);
    bus_check(REG_DUP_THRESHOLD, 32'h6, "DUP_THRESHOLD after IDLE and BUSY transfers");

    // the scenario's configuration and its constant word
    apply_config();
    check_register_config();
    bus_check(REG_CONST_ADDR, 32'h2A6, "CONST_ADDR after a constant write");
    check_constant(10'h2A5, 64'h0123_4567_89AB_CDEF);
    for (int sram = 0; sram < 4; sram++)
      write_and_check_constant({2'(sram), 8'(8'h11 + 8'(37 * sram))},
                               {16'(16'h1000 * sram + 16'h0F0F), 16'hBEEF, 32'(32'hC0DE_0000 + sram)});
    bus_check(REG_CONST_RDATA_HI, 32'h3F0F_BEEF, "CONST_RDATA_HI keeps the last word read");

    // counters count, then clear on a write
    run_counter_events();
    for (int index = 0; index < COUNTERS; index++) begin
      bus_check(counter_address(index), 32'(counter_expected[index]), counter_name(index));
      bus_write(counter_address(index), 32'h1234);
      bus_check(counter_address(index), 32'h0, {counter_name(index), " after a clearing write"});
    end
  endtask

  task automatic check_constant(input logic [9:0] address, input logic [63:0] expected);
    logic [31:0] low_word;
    logic [31:0] high_word;
    bus_write(REG_CONST_ADDR, {22'h0, address});
    bus_read(REG_CONST_RDATA_LO, low_word);
    bus_read(REG_CONST_RDATA_HI, high_word);
    if ({high_word, low_word} !== expected)
      fail($sformatf("constant word 0x%03h reads %h_%h, expected %h", address, high_word, low_word, expected));
    bus_check(REG_CONST_ADDR, {22'h0, address}, "CONST_ADDR after a constant read");
  endtask

  task automatic write_and_check_constant(input logic [9:0] address, input logic [63:0] value);
    bus_write(REG_CONST_ADDR, {22'h0, address});
    bus_write(REG_CONST_WDATA_LO, value[31:0]);
    bus_write(REG_CONST_WDATA_HI, value[63:32]);
    bus_check(REG_CONST_ADDR, {22'h0, address + 10'd1}, "CONST_ADDR after a constant write");
    check_constant(address, value);
  endtask

  // Hand-made streams with one of each framing fault. Expected, from the
  // framing rules: lane A skips from tag 1 to 5, lane B sees a stale tag 0,
  // the track input a stale end word; the one track of event 1 finds no
  // stubs, so it is dropped empty and only the end word of event 1 is sent,
  // flagged INCOMPLETE.
  task automatic run_counter_events();
    stub_count = 0;
    track_count = 0;
    add_stub_line(1'b1, {2'd3, 8'd0, 30'h0}, 1'b1, {2'd3, 8'd0, 30'h0});
    add_track(0, {2'b00, 1'b1, 8'd0, 5'd0, 6'd0, 42'd0});
    repeat (10) add_stub_line(1'b0, '0, 1'b0, '0);
    add_stub_line(1'b1, {2'd3, 8'd5, 30'h0}, 1'b1, {2'd3, 8'd1, 30'h0});
    add_stub_line(1'b0, '0, 1'b1, {2'd3, 8'd0, 30'h0});
    repeat (20) add_stub_line(1'b0, '0, 1'b0, '0);
    add_track(30, {2'b00, 1'b1, 8'd1, 5'd0, 6'h3F, 42'h0});
    add_track(31, {2'b00, 1'b1, 8'd0, 5'd0, 6'd0, 42'd0});
    repeat (50) add_stub_line(1'b0, '0, 1'b0, '0);

    expected_count = 1;
    expected_words[0] = {56'h0, 4'h0, 4'h0, 6'h0, 5'h0, 5'b00010, 8'd1};
    counter_expected = '{1, 0, 0, 0, 0, 1, 1, 1, 1, 1};
    start_traffic();
    wait_traffic_done();
  endtask

  function automatic void add_stub_line(logic a_valid, logic [39:0] a_data, logic b_valid, logic [39:0] b_data);
    stub_lines[stub_count++] = {2'b00, a_valid, b_valid, a_data, b_data};
  endfunction

  function automatic void add_track(int earliest, logic [63:0] word);
    track_lines[track_count++] = {32'(earliest), word};
  endfunction

  // ---------------------------------------------------------------------------
  // framing: events 5, 6 and 7 with two, no and one track, first with the
  // output always ready, then with trk_out_ready toggling every cycle. The
  // constant SRAMs keep their contents through the core reset between the
  // two, so the second pass writes the registers alone.

  task automatic run_framing();
    run_exact("framing");
    restart_scenario();
    ready_mode = READY_TOGGLE;
    run_exact("framing", 1'b0);
    note($sformatf("toggling trk_out_ready held a valid word for %0d cycles", output_stalls));
    if (output_stalls == 0) fail("framing: trk_out_ready never held a valid word back");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection. +test takes one scenario or a comma-separated list, run
  // one after the other with a core reset between them.

  string scenario_names [$];

  function automatic void split_names(string list);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (index > first) scenario_names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
  endfunction

  // Core reset, and the bench state that the scenario before leaves behind
  task automatic restart_scenario();
    traffic_on = 1'b0;
    pulse_core_reset(1'b1);
    traffic_hold = 1'b0;
    traffic_cycle = 0;
    track_next = 0;
    expected_index = 0;
    received_count = 0;
    skipped_words = 0;
    compare_mode = COMPARE_EXACT;
    skip_early_events = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_low_left = 0;
    output_stalls = 0;
    stub_lost_seen = 1'b0;
    flush_watch = 1'b0;
    flush_seen = 1'b0;
    flush_hold_started = 1'b0;
    ready_release_word = -1;
    latency_word = -1;
    reset_trigger_cycle = -1;
    reset_trigger_seen = 1'b0;
    foreach (contract_first_stub[index]) contract_first_stub[index] = -1;
    foreach (before_end_offset[index]) before_end_offset[index] = -1;
    contract_words = 0;
    ready_window = '{-1, -1};
    clear_output_times();
  endtask

  task automatic run_random(int random_seed);
    ready_mode = READY_RANDOM;
    ready_state = 32'h9E37_79B9 ^ 32'(random_seed * 7919);
    run_exact($sformatf("random_%0d", random_seed));
  endtask

  task automatic run_scenario(string name);
    case (name)
      "workload":      run_workload();
      "duplicates":    run_duplicates();
      "dup_chain":     run_exact("dup_chain");
      "class_off":     run_exact("class_off");
      "markers":       run_exact("markers");
      "lost_last":     run_exact("lost_last");
      "framing":       run_framing();
      "pointers":      run_exact("pointers");
      "reload":        run_reload();
      "contract":      run_contract(1'b0);
      "contract_late": run_contract(1'b1);
      "contract_bus":  run_contract_bus();
      "two_events_buffered": run_two_events();
      "sparse_backpressure": run_sparse_backpressure();
      "core_reset":    run_core_reset();
      "fab_reset":     run_fab_reset();
      "registers":     run_registers();
      "random":        run_random(seed);
      "random_1":      run_random(1);
      "random_2":      run_random(2);
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int failures_before;
    int frames_before;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    foreach (contract_first_stub[index]) contract_first_stub[index] = -1;
    foreach (before_end_offset[index]) before_end_offset[index] = -1;
    clear_output_times();
    note($sformatf("run %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns",
                   test_name, seed, core_period_ns, FAB_PERIOD_NS));
    split_names(test_name);
    if (scenario_names.size() == 0) fail($sformatf("+test=%s names no scenario", test_name));

    power_on_reset();

    foreach (scenario_names[index]) begin
      if (index > 0) restart_scenario();
      failures_before = failures;
      frames_before = frame_words;
      run_scenario(scenario_names[index]);
      note($sformatf("scenario %s done: %0d failed checks, %0d output words through the framing monitor",
                     scenario_names[index], failures - failures_before, frame_words - frames_before));
    end

    note($sformatf("outputs checked through %0d core and %0d fabric resets", core_resets_checked, fab_resets_checked));
    finish_run();
  end

endmodule
