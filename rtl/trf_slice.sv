module trf_slice
  import trf_pkg::*;
#(
  parameter int N_LANES = N_LANES_DEFAULT
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // stub lane A, layers 1 to 3
  input  logic        stub_a_valid,
  input  logic [39:0] stub_a_data,

  // stub lane B, layers 4 to 6
  input  logic        stub_b_valid,
  input  logic [39:0] stub_b_data,

  // track input
  input  logic        trk_in_valid,
  input  logic [63:0] trk_in_data,
  output logic        trk_in_ready,

  // track output
  output logic        trk_out_valid,
  output logic [95:0] trk_out_data,
  input  logic        trk_out_ready,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int INTERVAL = fit_schedule_pkg::interval(N_LANES);

  // resets
  logic core_rst_n;
  logic fab_rst_n;
  logic core_in_reset;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_sync_n(fab_rst_n)
  );

  sync_cell u_core_reset_to_fab (
    .clk     (clk_fab),
    .rst_n   (fab_rst_n),
    .data_in (~core_rst_n),
    .data_out(core_in_reset)
  );

  // bus slave and register crossing
  logic        fab_request;
  logic        fab_write;
  logic [15:0] fab_address;
  logic [31:0] fab_write_data;
  logic        fab_response;
  logic [31:0] fab_read_data;
  logic        fab_idle;
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_response;
  logic [31:0] core_read_data;

  ahb_slave u_ahb_slave (
    .clk               (clk_fab),
    .rst_n             (fab_rst_n),
    .test_enable       (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .core_in_reset     (core_in_reset),
    .request           (fab_request),
    .request_write     (fab_write),
    .request_address   (fab_address),
    .request_write_data(fab_write_data),
    .response          (fab_response),
    .response_read_data(fab_read_data),
    .crossing_idle     (fab_idle)
  );

  cdc_handshake u_crossing (
    .test_enable    (scan_en),
    .fab_clk        (clk_fab),
    .fab_rst_n      (fab_rst_n),
    .fab_request    (fab_request),
    .fab_write      (fab_write),
    .fab_address    (fab_address),
    .fab_write_data (fab_write_data),
    .fab_response   (fab_response),
    .fab_read_data  (fab_read_data),
    .fab_idle       (fab_idle),
    .core_clk       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_request   (core_request),
    .core_write     (core_write),
    .core_address   (core_address),
    .core_write_data(core_write_data),
    .core_response  (core_response),
    .core_read_data (core_read_data)
  );

  // registers and counters
  config_t     cfg;
  counts_t     counts;
  logic        const_request;
  logic        const_write;
  logic [9:0]  const_address;
  logic [63:0] const_write_data;
  logic        const_done;
  logic [63:0] const_read_data;

  cfg_regs u_cfg_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .request           (core_request),
    .request_write     (core_write),
    .request_address   (core_address),
    .request_write_data(core_write_data),
    .response          (core_response),
    .response_read_data(core_read_data),
    .const_request     (const_request),
    .const_write       (const_write),
    .const_address     (const_address),
    .const_write_data  (const_write_data),
    .const_done        (const_done),
    .const_read_data   (const_read_data),
    .cfg               (cfg),
    .counts            (counts)
  );

  // stub store
  logic [7:0]   query_tag;
  logic         query_closed;
  logic         query_incomplete;
  logic         store_hold;
  logic         fetch_valid;
  logic [7:0]   fetch_tag;
  logic [41:0]  fetch_pointers;
  logic [203:0] fetch_data;
  logic [5:0]   fetch_hit;
  logic [5:0]   fetch_lost;
  logic         release_valid;
  logic [7:0]   release_tag;

  stub_store u_stub_store (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .stub_a_valid    (stub_a_valid),
    .stub_a_data     (stub_a_data),
    .stub_b_valid    (stub_b_valid),
    .stub_b_data     (stub_b_data),
    .query_tag       (query_tag),
    .query_closed    (query_closed),
    .query_incomplete(query_incomplete),
    .store_hold      (store_hold),
    .fetch_valid     (fetch_valid),
    .fetch_tag       (fetch_tag),
    .fetch_pointers  (fetch_pointers),
    .fetch_data      (fetch_data),
    .fetch_hit       (fetch_hit),
    .fetch_lost      (fetch_lost),
    .release_valid   (release_valid),
    .release_tag     (release_tag),
    .stubs_dropped_a (counts.stubs_dropped_a),
    .stubs_dropped_b (counts.stubs_dropped_b),
    .marker_error_a  (counts.marker_errors_a),
    .marker_error_b  (counts.marker_errors_b)
  );

  // track queue and dispatch
  logic   const_hold;
  logic   credit_return;
  logic   dispatch_valid;
  token_t dispatch_token;

  track_queue #(
    .INTERVAL(INTERVAL)
  ) u_track_queue (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .trk_in_valid      (trk_in_valid),
    .trk_in_data       (trk_in_data),
    .trk_in_ready      (trk_in_ready),
    .query_tag         (query_tag),
    .query_closed      (query_closed),
    .query_incomplete  (query_incomplete),
    .store_hold        (store_hold),
    .const_hold        (const_hold),
    .credit_return     (credit_return),
    .class_enable      (cfg.class_enable),
    .dispatch_valid    (dispatch_valid),
    .dispatch_token    (dispatch_token),
    .tracks_in         (counts.tracks_in),
    .marker_error_track(counts.marker_errors_track)
  );

  // stub fetch and coordinate conversion
  logic         coord_valid;
  logic [191:0] coord;
  token_t       coord_token;

  stub_fetch u_stub_fetch (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .dispatch_valid(dispatch_valid),
    .dispatch_token(dispatch_token),
    .fetch_valid   (fetch_valid),
    .fetch_tag     (fetch_tag),
    .fetch_pointers(fetch_pointers),
    .fetch_data    (fetch_data),
    .fetch_hit     (fetch_hit),
    .fetch_lost    (fetch_lost),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .origin_phi    (cfg.origin_phi),
    .origin_z      (cfg.origin_z),
    .coord_valid   (coord_valid),
    .coord         (coord),
    .coord_token   (coord_token),
    .pointer_miss  (counts.pointer_misses),
    .empty_track   (counts.empty_tracks)
  );

  // constants and fit
  logic         const_valid;
  logic [255:0] const_words;
  logic         result_valid;
  fit_result_t  result;

  const_store #(
    .N_LANES(N_LANES)
  ) u_const_store (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .dispatch_valid(dispatch_valid),
    .dispatch_class(dispatch_token.track_class),
    .const_hold    (const_hold),
    .bus_request   (const_request),
    .bus_write     (const_write),
    .bus_address   (const_address),
    .bus_write_data(const_write_data),
    .bus_done      (const_done),
    .bus_read_data (const_read_data),
    .const_valid   (const_valid),
    .const_words   (const_words)
  );

  fit_engine #(
    .N_LANES(N_LANES)
  ) u_fit_engine (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .coord_valid (coord_valid),
    .coord       (coord),
    .coord_token (coord_token),
    .const_valid (const_valid),
    .const_words (const_words),
    .result_valid(result_valid),
    .result      (result)
  );

  // quality, duplicate removal and output
  logic         graded_valid;
  logic [95:0]  graded_word;
  logic [20:0]  graded_chi2;
  token_t       graded_token;
  logic         send_valid;
  logic [95:0]  send_word;
  logic         send_ready;

  track_quality u_track_quality (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .result_valid(result_valid),
    .result      (result),
    .cfg         (cfg),
    .graded_valid(graded_valid),
    .graded_word (graded_word),
    .graded_chi2 (graded_chi2),
    .graded_token(graded_token)
  );

  dup_window u_dup_window (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .graded_valid     (graded_valid),
    .graded_word      (graded_word),
    .graded_chi2      (graded_chi2),
    .graded_token     (graded_token),
    .dup_threshold    (cfg.dup_threshold),
    .credit_return    (credit_return),
    .send_valid       (send_valid),
    .send_word        (send_word),
    .send_ready       (send_ready),
    .duplicate_removed(counts.duplicates)
  );

  track_output u_track_output (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .send_valid   (send_valid),
    .send_word    (send_word),
    .send_ready   (send_ready),
    .trk_out_valid(trk_out_valid),
    .trk_out_data (trk_out_data),
    .trk_out_ready(trk_out_ready),
    .track_sent   (counts.tracks_out)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
