// Output word register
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

  logic load;
  logic output_clk;

  assign send_ready = ~trk_out_valid | trk_out_ready;
  assign load = send_valid & send_ready;

  // The data is cleared in reset as well, so the port is never unknown.
  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      trk_out_data <= '0;
    end else begin
      trk_out_data <= send_word;
    end
  end

  // a word with an empty mask ends an event and is not counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_out_valid <= 1'b0;
      track_sent <= 1'b0;
    end else begin
      trk_out_valid <= load | (trk_out_valid & ~trk_out_ready);
      track_sent <= trk_out_valid & trk_out_ready & (trk_out_data[23:18] != 6'd0);
    end
  end

endmodule
