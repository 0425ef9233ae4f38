module stub_fetch
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // dispatched token
  input  logic         dispatch_valid,
  input  token_t       dispatch_token,

  // stub store reads
  output logic         fetch_valid,
  output logic [7:0]   fetch_tag,
  output logic [41:0]  fetch_pointers,
  input  logic [203:0] fetch_data,
  input  logic [5:0]   fetch_hit,
  input  logic [5:0]   fetch_lost,
  output logic         release_valid,
  output logic [7:0]   release_tag,

  // layer origins
  input  logic [101:0] origin_phi,
  input  logic [101:0] origin_z,

  // sector-local coordinates, FETCH_LATENCY cycles after dispatch
  output logic         coord_valid,
  output logic [191:0] coord,
  output token_t       coord_token,

  // counter increments
  output logic         pointer_miss,
  output logic         empty_track
);

endmodule
