# ----------------------------------------------------------------------
# route.tcl   Channel partition routing settings
# ----------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps back for pin
# access and the detailed router's detours
set layer_adjustments  {M2-M5 0.25}
set route_top_layer    M5

# A queue macro's M4 pins stand three tracks apart along one edge, and a
# via on a pin itself breaks spacing to the macro's own M4 rails, so each
# pin needs an M5 landing just outside. The write-data nets that the two
# macros of a column share also run up that edge on M5. Global routing
# therefore leaves half of M5 over the pin side's halo to the pins.
set pin_edge_reserve   [list $queue_master M5 $macro_halo_x 0.5]

# Row fill after routing, in each threshold flavour so that every gap
# takes the implant of its neighbours. Decaps are left out, because their
# metal can break spacing to wires that are already routed.
set filler_masters     {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Detailed routing passes on the nets left at markers
set reroute_passes     2
