# eco_cones old sha256 10ce9a3f8ff8f33c4f0a9ed8f6e68f177f671cf55891bfa2fbdae5aadd081070 new sha256 f3d054c3cd16da45e666dae9d2cf9c048bbf668fb99113057d70e27a6c59c802
set eco_cells {
  {_13_ INVx1_ASAP7_75t_R {A {port c} Y {cone 0}}}
  {_14_ NOR2xp67_ASAP7_75t_R {A {cone 0} B {register u_ctl.count[0] QN} Y {cone 1}}}
  {u_ctl.keep$_DFF_P_ DFFHQNx1_ASAP7_75t_R {CLK {port clk} D {block u_box dout} QN {cone 2}}}
}
set eco_endpoints {
  {block u_box din {cone 2}}
  {register u_ctl.flag D {cone 1}}
}
set eco_removed {
  {u_ctl.hold u_ctl.hold$_DFF_P_}
}
set eco_masters {
  {DFFHQNx1_ASAP7_75t_R 1}
  {INVx1_ASAP7_75t_R 1}
  {NOR2xp67_ASAP7_75t_R 1}
}
set eco_counts {cells 3 nets 3 endpoints 2 removed 1}
