# ----------------------------------------------------------------------
# eco.tcl   Top level timing ECO settings
# ----------------------------------------------------------------------

# Slack that the ECO stage holds every endpoint to, in ps, setup at the
# slow corner and hold at the fast one, on the extracted wires
set eco_setup_target     0.0
set eco_hold_target      0.0

# Hold is mended with delay cells in front of the endpoint. One such cell
# adds about this much delay at the slow corner, which the endpoint's setup
# slack must leave room for.
set eco_hold_cell        HB1xp67_ASAP7_75t_R
set eco_hold_cell_delay  30.0
set eco_hold_cells_max   4

# Endpoints that miss hold only in the flat timing of the whole block, as
# pairs of pin and flat slack in ps. Each gets one delay cell.
set eco_flat_targets     {}
