# eco_spares cones sha256 cbcc58012ba1f326e28f2eb4f94547bc95e177b430f237b4d68dba450392773e def sha256 c1f2040303b0274ecf9296c37355a942731d91c763625c6cc9c8cd3a49b0a386
set eco_spare_cells {
  {_14_ NOR2x1_ASAP7_75t_R spare_regif_00_nor2_0 NOR2x1_ASAP7_75t_R {A {net net2} B {register u_ctl.count[0] QN} Y {cone 0}}}
  {_15_ NOR2x1_ASAP7_75t_R spare_regif_00_nor3_0 NOR3x1_ASAP7_75t_R {A {cone 0} B {port in_b} Y {cone 1}}}
  {_16_ NAND2x1_ASAP7_75t_R spare_regif_00_nand2_0 NAND2x1_ASAP7_75t_R {A {cone 1} B {net spare_regif_00_tie_hi} Y {cone 2}}}
  {_17_ INVx2_ASAP7_75t_R spare_regif_00_inv_0 INVx2_ASAP7_75t_R {A {cone 2} Y {cone 3}}}
  {_18_ NOR2x1_ASAP7_75t_R spare_regif_00_oai22_0 OAI22x1_ASAP7_75t_R {A1 {cone 4} A2 {register u_ctl.count[0] QN} Y {cone 5}}}
  {u_ctl.keep$_DFF_P_ DFFHQNx1_ASAP7_75t_R spare_regif_00_flop_0 SDFHx1_ASAP7_75t_R {D {cone 3} QN {cone 4}}}
}
set eco_spare_lifted {
  {spare_regif_00_nor2_0 A spare_regif_00_tie}
  {spare_regif_00_nor2_0 B spare_regif_00_tie}
  {spare_regif_00_nor3_0 A spare_regif_00_tie}
  {spare_regif_00_nor3_0 B spare_regif_00_tie}
  {spare_regif_00_nand2_0 A spare_regif_00_tie_hi}
  {spare_regif_00_inv_0 A spare_regif_00_tie}
  {spare_regif_00_oai22_0 A1 spare_regif_00_tie_hi}
  {spare_regif_00_oai22_0 A2 spare_regif_00_tie_hi}
  {spare_regif_00_flop_0 D spare_regif_00_tie}
}
set eco_spare_driven {
  {spare_regif_00_flop_0 QN spare_regif_00_flop_0_scan}
}
set eco_spare_endpoint_ties {
}
set eco_spare_counts {cells 6 lifted 9 driven 1}
