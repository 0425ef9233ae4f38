// A netlist with one LVT flop, which the faster grade allows, and one LVT
// clock gate, which no grade allows
module vt_lvt_clock_gate (input clk, input a, input e, output q);
  wire gated;
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(e), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(gated), .D(a), .QN(q));
  INVx2_ASAP7_75t_R u_inv (.A(a), .Y());
endmodule
