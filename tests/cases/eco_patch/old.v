// ----------------------------------------------------------------------
// old.v   Small netlist before a change that a patch can carry
// ----------------------------------------------------------------------

module eco_patch(clk, a, b, c, d, e, q, s);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input e;
  output q;
  output s;
  wire n_ab;
  wire n_cde;

  NAND2xp5_ASAP7_75t_R _1_ (
    .A(a),
    .B(b),
    .Y(n_ab)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.hit$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(n_ab)
  );
  AND3x1_ASAP7_75t_R _2_ (
    .A(c),
    .B(d),
    .C(e),
    .Y(n_cde)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.all$_DFF_P_  (
    .QN(s),
    .CLK(clk),
    .D(n_cde)
  );
endmodule
