# ----------------------------------------------------------------------
# route.tcl   Channel partition routing settings
# ----------------------------------------------------------------------

# Share of each layer's tracks that global routing keeps back for pin
# access and the detailed router's detours
set layer_adjustments  {M2-M5 0.25}
set route_top_layer    M5

# Row fill after routing, in each threshold flavour so that every gap
# takes the implant of its neighbours. Decaps are left out, because their
# metal can break spacing to wires that are already routed.
set filler_masters     {}
foreach vt {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
