# eco_cones old sha256 - new sha256 -
set eco_cells {
  {_14_ NOR2x1_ASAP7_75t_R {A {net net2} B {register u_ctl.count[0] QN} Y {cone 0}}}
  {_15_ NOR2x1_ASAP7_75t_R {A {cone 0} B {port in_b} Y {cone 1}}}
  {_16_ NAND2x1_ASAP7_75t_R {A {cone 1} B {const 1} Y {cone 2}}}
  {_17_ INVx2_ASAP7_75t_R {A {cone 2} Y {cone 3}}}
  {u_ctl.keep$_DFF_P_ DFFHQNx1_ASAP7_75t_R {CLK {port fab_clk} D {cone 3} QN {cone 4}}}
  {_18_ NOR2x1_ASAP7_75t_R {A {cone 4} B {register u_ctl.count[0] QN} Y {cone 5}}}
}
set eco_endpoints {
  {register u_ctl.flag D {cone 5}}
}
set eco_removed {
}
set eco_counts {cells 6 nets 6 endpoints 1 removed 0}
