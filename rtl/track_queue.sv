module track_queue
  import trf_pkg::*;
#(
  parameter int INTERVAL = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // track input port
  input  logic         trk_in_valid,
  input  logic [63:0]  trk_in_data,
  output logic         trk_in_ready,

  // event state from the stub store
  output logic [7:0]   query_tag,
  input  logic         query_closed,
  input  logic         query_incomplete,
  input  logic         store_hold,

  // holds and credits
  input  logic         const_hold,
  input  logic         credit_return,
  input  logic [31:0]  class_enable,

  // dispatch
  output logic         dispatch_valid,
  output token_t       dispatch_token,

  // counter increments
  output logic         tracks_in,
  output logic         marker_error_track
);

endmodule
