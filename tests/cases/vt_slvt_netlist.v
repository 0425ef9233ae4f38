// A netlist with one SLVT cell, which the Vt check must refuse
module vt_slvt_netlist (input a, input b, output y, output z);
  wire n;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n));
  INVx2_ASAP7_75t_SL u_inv (.A(n), .Y(y));
  BUFx2_ASAP7_75t_L u_buf (.A(n), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
