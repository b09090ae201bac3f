// ----------------------------------------------------------------------
// old.v   Small netlist before the ECO
// ----------------------------------------------------------------------

module eco_tiny(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire n1;
  wire n2;
  wire q0;
  wire qf;
  wire qh;
  wire box_out;

  NAND2xp5_ASAP7_75t_R _1_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.count[0]$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(n1)
  );
  AND2x2_ASAP7_75t_R _2_ (
    .A(c),
    .B(q0),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.flag$_DFF_P_  (
    .QN(qf),
    .CLK(clk),
    .D(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.hold$_DFF_P_  (
    .QN(qh),
    .CLK(clk),
    .D(box_out)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(c),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_R _4_ (
    .L(z)
  );
  eco_box u_box (
    .din(qh),
    .dsel({ q0, 1'b0 }),
    .dout(box_out)
  );
endmodule
