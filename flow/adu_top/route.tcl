# ----------------------------------------------------------------------
# route.tcl   Top level routing settings
# ----------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps back for pin
# access and the detailed router's detours. The partitions block M1 to
# M5, so the top crosses them on M6 and M7 alone. These two layers reach
# no cell pin and keep all their tracks. At 0.25 the M2 to M5 edges under
# the top's M5 strap columns overflowed by up to 20 tracks, since each
# strap's via stack blocks M4 there; at 0.10 global routing ends with a few
# single-track edges and detailed routing with no violations (R10).
set layer_adjustments  {M2-M5 0.10 M6-M7 0.0}
set pin_edge_reserve   {}
set route_top_layer    M7

set filler_masters     {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Detailed routing passes on the nets left at markers
set reroute_passes     2
