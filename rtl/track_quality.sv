module track_quality
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         result_valid,
  input  fit_result_t  result,
  input  config_t      cfg,

  output logic         graded_valid,
  output logic [95:0]  graded_word,
  output logic [20:0]  graded_chi2,
  output token_t       graded_token
);

endmodule
