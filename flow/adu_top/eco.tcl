# ----------------------------------------------------------------------
# eco.tcl   Top level ECO changes on the routed database
# ----------------------------------------------------------------------

# No ECO is open for this level.
