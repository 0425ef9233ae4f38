module stub_store
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // stub lanes
  input  logic         stub_a_valid,
  input  logic [39:0]  stub_a_data,
  input  logic         stub_b_valid,
  input  logic [39:0]  stub_b_data,

  // event query from dispatch
  input  logic [7:0]   query_tag,
  output logic         query_closed,
  output logic         query_incomplete,
  output logic         store_hold,

  // fetch reads
  input  logic         fetch_valid,
  input  logic [7:0]   fetch_tag,
  input  logic [41:0]  fetch_pointers,
  output logic [203:0] fetch_data,
  output logic [5:0]   fetch_hit,
  output logic [5:0]   fetch_lost,

  // slot release after an event's last reads
  input  logic         release_valid,
  input  logic [7:0]   release_tag,

  // counter increments
  output logic         stubs_dropped_a,
  output logic         stubs_dropped_b,
  output logic         marker_error_a,
  output logic         marker_error_b
);

endmodule
