# ----------------------------------------------------------------------
# eco_route.tcl   Changed nets routed around held wiring
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/route.tcl

# The scratch DEF holds every unchanged net as special wiring, which the
# router leaves alone and routes around. Only the changed nets are left as
# regular nets, and they are kept to the layers of the change.
set scratch_def $::env(ECO_ROUTE_DEF)
set routed_def  $::env(ECO_ROUTE_OUT)
set layers      $::env(ECO_ROUTE_LAYERS)
lassign [split $layers -] bottom_layer top_layer

read_views
read_def $scratch_def
run_tool_settings eco_route

set regular 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { incr regular }
}
puts "eco route: $regular changed nets on $layers"
if {$regular == 0} { error "eco route: the scratch DEF holds no net to route" }

# Global route
foreach {range share} $layer_adjustments {
  set_global_routing_layer_adjustment $range $share
}
set_routing_layers -signal $layers -clock $layers
file delete $results_dir/eco_route.congestion
global_route -verbose -congestion_report_file $results_dir/eco_route.congestion

# Detailed route
detailed_route -output_drc $results_dir/eco_route.drc \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set stream [open $results_dir/eco_route.route w]
puts $stream [format "%-20s %d" changed_nets $regular]
puts $stream [format "%-20s %d" overflow_gcells [count_route_markers $results_dir/eco_route.congestion]]
puts $stream [format "%-20s %d" router_violations [count_route_markers $results_dir/eco_route.drc]]
close $stream

write_def $routed_def
