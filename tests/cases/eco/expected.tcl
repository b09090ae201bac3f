# eco_cones old sha256 10ce9a3f8ff8f33c4f0a9ed8f6e68f177f671cf55891bfa2fbdae5aadd081070 new sha256 667eebfa247ef0edcc315fdad92b9fa996c8b42d9782682497db9c29062ce86c
set eco_cells {
  {_13_ INVx1_ASAP7_75t_R {A {port c} Y {cone 0}}}
  {_14_ NOR2xp67_ASAP7_75t_R {A {cone 0} B {register u_ctl.count[0] QN} Y {cone 1}}}
}
set eco_endpoints {
  {register u_ctl.flag D {cone 1}}
}
set eco_removed {
}
set eco_masters {
  {INVx1_ASAP7_75t_R 1}
  {NOR2xp67_ASAP7_75t_R 1}
}
set eco_counts {cells 2 nets 2 endpoints 1 removed 0}
