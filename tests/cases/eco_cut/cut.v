// ----------------------------------------------------------------------
// cut.v   Small netlist before the change, routed and repaired
// ----------------------------------------------------------------------

module eco_cut(clk, a, b, y, z, scan_en, scan_in);
  input clk;
  input a;
  input b;
  output y;
  output z;
  input scan_en;
  input scan_in;
  wire clknet_0_clk;
  wire net1;
  wire net2;
  wire net3;
  wire net4;
  wire net5;
  wire net6;
  wire n1;
  wire n2;
  wire q0;
  wire qf;

  // clock tree and port buffers
  BUFx4_ASAP7_75t_R clkbuf_0_clk (
    .A(clk),
    .Y(clknet_0_clk)
  );
  BUFx2_ASAP7_75t_R input1 (
    .A(a),
    .Y(net1)
  );
  BUFx2_ASAP7_75t_R input2 (
    .A(b),
    .Y(net2)
  );
  BUFx2_ASAP7_75t_R input3 (
    .A(scan_en),
    .Y(net3)
  );

  NOR2xp67_ASAP7_75t_R _1_ (
    .A(net1),
    .B(net2),
    .Y(n1)
  );
  SDFHx1_ASAP7_75t_R \u_ctl.count[0]$_DFF_P_  (
    .CLK(clknet_0_clk),
    .D(n1),
    .QN(q0),
    .SE(net3),
    .SI(scan_in)
  );

  // q0 split by a slew buffer, and a hold buffer on the chain that
  // sorts ahead of it by name
  BUFx2_ASAP7_75t_R load_slew1 (
    .A(q0),
    .Y(net4)
  );
  HB1xp67_ASAP7_75t_R hold1 (
    .A(q0),
    .Y(net5)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(net4),
    .Y(net6)
  );
  NAND2xp5_ASAP7_75t_R _3_ (
    .A(net1),
    .B(net4),
    .Y(n2)
  );
  SDFHx1_ASAP7_75t_R \u_ctl.flag$_DFF_P_  (
    .CLK(clknet_0_clk),
    .D(n2),
    .QN(qf),
    .SE(net3),
    .SI(net5)
  );

  BUFx2_ASAP7_75t_R output1 (
    .A(net6),
    .Y(y)
  );
  BUFx2_ASAP7_75t_R output2 (
    .A(qf),
    .Y(z)
  );
endmodule
