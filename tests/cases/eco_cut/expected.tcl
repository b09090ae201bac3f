# eco_cones old sha256 06ee3d66a24d3393b50c5ff5562a29c28954befa08755f694f18ce01c599a07c new sha256 db598a7d0d72662751b4c0911a9a65da1ccbd88c410a174bba174da5defd78ec
set eco_cells {
  {_4_ NAND2xp5_ASAP7_75t_R {A {net net2} B {net net4} Y {cone 0}}}
}
set eco_endpoints {
  {register u_ctl.flag D {cone 0}}
}
set eco_removed {
}
set eco_masters {
  {NAND2xp5_ASAP7_75t_R 1}
}
set eco_counts {cells 1 nets 1 endpoints 1 removed 0}
