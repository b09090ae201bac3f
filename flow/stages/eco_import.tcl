# ----------------------------------------------------------------------
# eco_import.tcl   Spliced DEF of a metal-only change as a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

# The spliced DEF takes the place of the timing ECO stage: a metal-only
# change adds no buffer, so the final stage follows it directly.
read_views
read_def $::env(ECO_ROUTED_DEF)
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings eco_import

# The scratch route is the last global and detailed route of the change
set stream [open $results_dir/eco_route.route]
set figures [read $stream]
close $stream
foreach {name file_name} {overflow_gcells global_route.route router_violations eco.route} {
  if {![regexp -line "^$name\\s+(\\d+)\\s*$" $figures - value]} {
    error "eco import: no $name in $results_dir/eco_route.route"
  }
  set stream [open $results_dir/$file_name w]
  puts $stream [format "%-20s %d" $name $value]
  close $stream
}

check_placement -verbose
report_stage eco
save_stage eco
