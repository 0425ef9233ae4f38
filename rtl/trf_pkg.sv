package trf_pkg;

  // fit lanes
  localparam int N_LANES_DEFAULT = 12;

  // stream and store sizes
  localparam int LAYERS          = 6;
  localparam int STUBS_PER_LAYER = 120;
  localparam int BUFFER_DEPTH    = 32;
  localparam int BUFFER_HOLD     = 31;
  localparam int WINDOW_DEPTH    = 8;
  localparam int OUTPUT_CREDITS  = 4;

  // dispatch to coordinates at the fit engine, in core cycles
  localparam int FETCH_LATENCY = 4;

  // end-of-event flush to trk_out_valid, in core cycles
  localparam int FLUSH_DELAY = 2;

  // quality bits of the output word
  localparam int Q_CHI2_CUT      = 0;
  localparam int Q_INCOMPLETE    = 1;
  localparam int Q_LAYER_MISSING = 2;
  localparam int Q_CLASS_OFF     = 3;
  localparam int Q_STUB_LOST     = 4;

  // stub lane word
  localparam logic [1:0] STUB_CODE_MARKER = 2'd3;

  // token passed from dispatch to the duplicate window
  typedef struct packed {
    logic        is_track;
    logic        last;
    logic [7:0]  tag;
    logic [4:0]  track_class;
    logic [5:0]  mask;
    logic [41:0] pointers;
    logic [4:0]  quality;
  } token_t;

  // fit engine result
  typedef struct packed {
    token_t      token;
    logic [63:0] params;
    logic [19:0] chi2_phi;
    logic [19:0] chi2_z;
  } fit_result_t;

  // configuration held in the core domain
  typedef struct packed {
    logic [2:0]   dup_threshold;
    logic [19:0]  chi2_cut_phi;
    logic [19:0]  chi2_cut_z;
    logic [2:0]   bin_shift_phi;
    logic [2:0]   bin_shift_z;
    logic [31:0]  class_enable;
    logic [101:0] origin_phi;
    logic [101:0] origin_z;
  } config_t;

  // one-cycle counter increments
  typedef struct packed {
    logic tracks_in;
    logic tracks_out;
    logic duplicates;
    logic stubs_dropped_a;
    logic stubs_dropped_b;
    logic pointer_misses;
    logic marker_errors_a;
    logic marker_errors_b;
    logic marker_errors_track;
    logic empty_tracks;
  } counts_t;

endpackage
