# ----------------------------------------------------------------------
# global_place.tcl   First global placement of either level
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl

open_stage scan_swap
read_constraints $sdc_file
run_tool_settings global_place
source $flow_dir/$level/place.tcl

global_placement -timing_driven -density $place_density {*}$place_options

report_stage global_place
save_stage global_place
