# ----------------------------------------------------------------------
# detailed_route.tcl   Detailed route on the global routes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

open_stage global_route
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings detailed_route

detailed_route -output_drc $results_dir/routed.drc -top_routing_layer $route_top_layer -verbose 1

set stream [open $results_dir/routed.route w]
puts $stream [format "%-20s %d" router_violations [count_route_markers $results_dir/routed.drc]]
close $stream
report_stage routed
save_stage routed
