// Clock gate of a larger drive, as the tree builder sizes them
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE),
    .GCLK(GCLK)
  );

endmodule
