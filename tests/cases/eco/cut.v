// ----------------------------------------------------------------------
// cut.v   Small netlist before the ECO, as routed with scan
// ----------------------------------------------------------------------

module eco_tiny(clk, a, b, c, y, z, scan_en, scan_in, scan_out);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  input scan_en;
  input scan_in;
  output scan_out;
  wire clknet_0_clk;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire n1;
  wire n2;
  wire q0;
  wire qf;
  wire qh;
  wire box_out;

  // clock tree and port buffers
  BUFx4_ASAP7_75t_R clkbuf_0_clk (
    .A(clk),
    .Y(clknet_0_clk)
  );
  BUFx2_ASAP7_75t_R input1 (
    .A(c),
    .Y(net1)
  );
  BUFx2_ASAP7_75t_R input2 (
    .A(scan_en),
    .Y(net3)
  );

  NAND2xp5_ASAP7_75t_R _1_ (
    .A(a),
    .B(b),
    .Y(n1)
  );
  SDFHx1_ASAP7_75t_R \u_ctl.count[0]$_DFF_P_  (
    .CLK(clknet_0_clk),
    .D(n1),
    .QN(q0),
    .SE(net3),
    .SI(scan_in)
  );
  AND2x2_ASAP7_75t_R _2_ (
    .A(net1),
    .B(q0),
    .Y(n2)
  );

  // hold buffer on the chain
  HB1xp67_ASAP7_75t_R hold1 (
    .A(q0),
    .Y(net4)
  );
  SDFHx1_ASAP7_75t_R \u_ctl.flag$_DFF_P_  (
    .CLK(clknet_0_clk),
    .D(n2),
    .QN(qf),
    .SE(net3),
    .SI(net4)
  );
  SDFHx1_ASAP7_75t_R \u_ctl.hold$_DFF_P_  (
    .CLK(clknet_0_clk),
    .D(box_out),
    .QN(qh),
    .SE(net3),
    .SI(qf)
  );

  // y through an output buffer, so that net2 and y both hold !c
  INVx1_ASAP7_75t_R _3_ (
    .A(net1),
    .Y(net2)
  );
  BUFx2_ASAP7_75t_R output1 (
    .A(net2),
    .Y(y)
  );
  BUFx2_ASAP7_75t_R output2 (
    .A(qh),
    .Y(scan_out)
  );
  TIELOx1_ASAP7_75t_R _4_ (
    .L(z)
  );
  TAPCELL_ASAP7_75t_R TAP_0 ();
  eco_box u_box (
    .din(qh),
    .dsel({ q0, 1'b0 }),
    .dout(box_out)
  );
endmodule
