module dup_window
  import trf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         graded_valid,
  input  logic [95:0]  graded_word,
  input  logic [20:0]  graded_chi2,
  input  token_t       graded_token,
  input  logic [2:0]   dup_threshold,
  output logic         credit_return,

  output logic         send_valid,
  output logic [95:0]  send_word,
  input  logic         send_ready,

  output logic         duplicate_removed
);

endmodule
