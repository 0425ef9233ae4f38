module fit_engine
  import trf_pkg::*;
#(
  parameter int N_LANES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // coordinates and token from the stub fetch
  input  logic         coord_valid,
  input  logic [191:0] coord,
  input  token_t       coord_token,

  // constant words
  input  logic         const_valid,
  input  logic [255:0] const_words,

  // fitted track
  output logic         result_valid,
  output fit_result_t  result
);

endmodule
