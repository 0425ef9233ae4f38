module track_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         send_valid,
  input  logic [95:0]  send_word,
  output logic         send_ready,

  output logic         trk_out_valid,
  output logic [95:0]  trk_out_data,
  input  logic         trk_out_ready,

  output logic         track_sent
);

endmodule
