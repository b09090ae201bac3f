# ----------------------------------------------------------------------
# spares.tcl   Spare cell groups after the first global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/$level/setup.tcl

open_stage global_place
read_constraints $sdc_file
run_tool_settings spares
source $flow_dir/$level/spares.tcl

set cells 0
foreach group $spare_plan {
  lassign $group name kind x y clock_port
  incr cells [add_spare_group $name $kind $x $y $clock_port scan_en]
}
puts "spares: [llength $spare_plan] groups, $cells cells with their ties"

# Legal sites for every cell, then the spares stay where they are
detailed_placement
puts "spares: [fix_spares] cells fixed"
check_placement -verbose
global_connect

write_spare_report $spare_plan $results_dir/spares.txt
report_stage spares
save_stage spares
