// ----------------------------------------------------------------------
// new.v   Small netlist after the change, flag loads port b
// ----------------------------------------------------------------------

module eco_cut(clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire q0;

  NOR2xp67_ASAP7_75t_R _1_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.count[0]$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(q0),
    .Y(y)
  );

  // flag now loads !(b & q0)
  NAND2xp5_ASAP7_75t_R _4_ (
    .A(b),
    .B(q0),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.flag$_DFF_P_  (
    .QN(z),
    .CLK(clk),
    .D(n2)
  );
endmodule
