// ----------------------------------------------------------------------
// new.v   Small netlist after the change, hit also set by c, d and e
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
  wire t_ab;
  wire t_cde;
  wire n_hit;
  wire n_cde;

  // hit loads !(a & b) | (c & d & e), built without the old nets
  AND2x2_ASAP7_75t_R _10_ (
    .A(a),
    .B(b),
    .Y(t_ab)
  );
  NAND3xp33_ASAP7_75t_R _11_ (
    .A(c),
    .B(d),
    .C(e),
    .Y(t_cde)
  );
  NAND2xp5_ASAP7_75t_R _12_ (
    .A(t_ab),
    .B(t_cde),
    .Y(n_hit)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.hit$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(n_hit)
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
