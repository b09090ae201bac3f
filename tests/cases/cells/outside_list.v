// ----------------------------------------------------------------------
// outside_list.v   Netlist with refused and SLVT cells
// ----------------------------------------------------------------------

module leaf (input a, b, c, d, output y);
  wire n1;
  NAND4xp75_ASAP7_75t_R u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  INVxp33_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
endmodule

module outside_list (input clk, input [3:0] a, output y, output [1:0] z);
  wire [1:0] q;
  leaf u_leaf (.a(a[0]), .b(a[1]), .c(a[2]), .d(a[3]), .y(y));
  DFFHQNx1_ASAP7_75t_SL \q_reg[0] (.CLK(clk), .D(a[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.CLK(clk), .D(a[1]), .QN(q[1]));
  BUFx2_ASAP7_75t_L u_buf0 (.A(q[0]), .Y(z[0]));
  BUFx2_ASAP7_75t_L u_buf1 (.A(q[1]), .Y(z[1]));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeregfile_128x64 u_store (.clk(clk));
endmodule
