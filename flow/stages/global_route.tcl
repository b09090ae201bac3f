# ----------------------------------------------------------------------
# global_route.tcl   Global route and repair on its wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/macros.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

open_stage clock_tree
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings global_route

foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
foreach {master layer width share} $pin_edge_reserve {
  foreach inst [find_macros_like $master *] {
    set_global_routing_region_adjustment [pin_edge_strip $inst $width] -layer $layer -adjustment $share
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $results_dir/global_route.congestion
global_route -verbose -congestion_report_file $results_dir/global_route.congestion

# Electrical limits, then setup and hold, each followed by legal places
# and the routes of the nets that moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
buffer_bare_inputs $port_buffer $clock_ports
detailed_placement
# The router leaves the file alone when it finds no overflow, which would
# keep the first route's markers, so the old file goes first.
file delete $results_dir/global_route.congestion
global_route -end_incremental -verbose -congestion_report_file $results_dir/global_route.congestion

# Gcells over capacity after the last route, for the flow-results check.
# The router writes the report only when some gcell is over, so an earlier
# build's report is removed at the start of the stage.
set stream [open $results_dir/global_route.route w]
puts $stream [format "%-20s %d" overflow_gcells [count_route_markers $results_dir/global_route.congestion]]
close $stream

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route $clock_ports
report_stage global_route
save_stage global_route
