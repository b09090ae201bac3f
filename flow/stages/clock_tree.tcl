# ----------------------------------------------------------------------
# clock_tree.tcl   Clock tree, then setup and hold repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/vt.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl

open_stage placed
read_constraints $sdc_file
run_tool_settings clock_tree

# Tree
set detached [detach_macro_gates $clock_macros [lindex $clock_ports 0]]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew_limit
if {[llength $detached]} {
  drive_macro_gates $detached [lindex $clock_ports 0] $flop_pattern \
    $macro_gate_cell $macro_halo_x
}

# Port budgets now count from the mean arrival that the tree gives, so the
# constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings clock_tree

# Repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# SLVT on the paths that the tree left near failing, then hold on the
# faster cells
swap_to_slvt clock_tree $vt_margin $vt_ceiling
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs $port_buffer $clock_ports
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing clock_tree $clock_ports
report_stage clock_tree
save_stage clock_tree
