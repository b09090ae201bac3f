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

# Markers left at pins crowded by their neighbours' wires are cleared by
# routing the marked nets again on their guides, with the rest in place.
for {set pass 1} {$pass <= $reroute_passes} {incr pass} {
  set marked [route_marker_nets $results_dir/routed.drc]
  if {![llength $marked]} { break }
  puts "reroute pass $pass: [llength $marked] nets at markers"
  foreach name $marked {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "marker names net $name, which is not in the design" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  file rename -force $results_dir/routed.drc $results_dir/routed_pass$pass.drc
  detailed_route -output_drc $results_dir/routed.drc -top_routing_layer $route_top_layer -verbose 1
}

set stream [open $results_dir/routed.route w]
puts $stream [format "%-20s %d" router_violations [count_route_markers $results_dir/routed.drc]]
close $stream
report_stage routed
save_stage routed
