# ----------------------------------------------------------------------
# layout_hooks.tcl   laypnr settings kept out of the flow
# ----------------------------------------------------------------------

# Sourced by every stage after the constraints are read, with $stage and
# $level set.

# Repair cost
# The top's rows are mostly empty around the partitions, so cell area is
# cheap there, and setup repair may spend more of it for each picosecond.
if {$level eq "adu_top" && $stage in {global_place place}} {
  set_opt_config -area_per_period 20
}
