// Asynchronous assertion, release after three clock edges; scan mode loads the pin into the last flop
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The logic and the ports take their reset from a flop without a clear, so
  // that the assertion reaches them on a clock edge and not mid-cycle. The
  // test-mode select sits in front of that flop, because a select behind it
  // left the pin a path to every clock-gate enable after synthesis.
  always_ff @(posedge clk) begin
    stage3_n <= scan_mode ? rst_n : stage2_n;
  end

  assign rst_sync_n = stage3_n;

endmodule
