# ----------------------------------------------------------------------
# place.tcl   Placement with design and setup repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/vt.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/$level/setup.tcl

open_stage stitched
read_constraints $sdc_file
run_tool_settings place
source $flow_dir/$level/place.tcl

# Incremental placement of the chains and the enable tree
global_placement -incremental -timing_driven -density $place_density {*}$place_options

# Spare flops whose neighbours moved to another clock take that clock, and
# the chains are stitched again by clock and place
if {$spare_clock_revote && [revote_spare_clocks 9]} {
  unstitch
  scan_stitch $scan_chains $scan_in_offset $scan_out_offset $max_chain_length $sync_first_stages \
    $results_dir/scan_chains.txt
}

# Ports and electrical limits
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup at the slow corner, derates and uncertainty from the constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Legal placement, then one more repair on the legal places, because
# legalization can move cells far enough at the top to break slews
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring

# SLVT on the paths that sizing left near failing
estimate_parasitics -placement
swap_to_slvt placed $vt_margin $vt_ceiling
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Figures
estimate_parasitics -placement
set stream [open $results_dir/placed.timing w]
puts $stream [format "%-16s %.1f" wns_ps [worst_slack -max]]
puts $stream [format "%-16s %.1f" tns_ps [total_negative_slack -max]]
close $stream
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $results_dir/placed.paths
report_design_area

report_stage placed
save_stage placed

# Netlist for equivalence and cell reports, without the physical-only taps
write_verilog -remove_cells [list $tap_master] $results_dir/placed.v
