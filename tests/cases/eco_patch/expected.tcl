# eco_cones old sha256 47f8bf584e5550004035e5de0976319879092bebd55c5613d9df3ff220ba8e25 new sha256 24cd16c53f5253561fdf6f9771f584c26bcbfa5ba2495f8a5e078c1c97d2860a
set eco_cells {
  {patch_0_0 NOR2x1_ASAP7_75t_R {A {net n_ab} B {net n_cde} Y {cone 0}}}
  {patch_0_1 INVx2_ASAP7_75t_R {A {cone 0} Y {cone 1}}}
}
set eco_endpoints {
  {register u_ctl.hit D {cone 1}}
}
set eco_removed {
}
set eco_masters {
  {INVx2_ASAP7_75t_R 1}
  {NOR2x1_ASAP7_75t_R 1}
}
set eco_counts {cells 2 nets 2 endpoints 1 removed 0}
