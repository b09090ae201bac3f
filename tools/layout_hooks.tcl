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

# Noise cures
# laypnr's repairs buffer nets that run over hardened blocks and that
# neighbours may disturb, which no limit of this project asks for. On the
# top's first global route that took 24,345 buffers and crowded the band,
# so the cures are turned off at both levels.
if {$stage ni {floorplan scan_swap global_place scan_stitch place timing_model}} {
  set_signoff_parts -noise_cures 0
}

# Estimates
# With the kit's layer values alone, global-route estimates put 72.8 fF on
# the top's clock root net against 41.5 fF extracted, and hold repair then
# saw the top's registers clocked about 100 ps late at the fast corner and
# padded its link outputs with delay cells that later missed setup. With
# the extraction rules in force the estimate read 28.7 fF against 28.8 fF
# extracted on the same layout.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
