// ----------------------------------------------------------------------
// new.v   Small netlist after the ECO, one register changed
// ----------------------------------------------------------------------

module eco_tiny(clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire m1;
  wire m2;
  wire n1;
  wire n2;
  wire q0;
  wire qf;
  wire qh;
  wire box_out;

  // count[0] as OR of inverted inputs, the same function as before
  INVx1_ASAP7_75t_R _10_ (
    .A(a),
    .Y(m1)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(b),
    .Y(m2)
  );
  OR2x2_ASAP7_75t_R _12_ (
    .A(m1),
    .B(m2),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctl.count[0]$_DFFE_PP_  (
    .QN(q0),
    .CLK(clk),
    .D(n1)
  );

  // flag now loads c & !count[0], through the inverter that drives y
  INVx1_ASAP7_75t_R _13_ (
    .A(c),
    .Y(y)
  );
  NOR2xp67_ASAP7_75t_R _14_ (
    .A(y),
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
  TIELOx1_ASAP7_75t_R _15_ (
    .L(z)
  );
  eco_box u_box (
    .din(qh),
    .dsel({ q0, 1'b0 }),
    .dout(box_out)
  );
endmodule
