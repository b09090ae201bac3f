# ----------------------------------------------------------------------
# scan_swap.tcl   Scan flop swap stage of either level
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl

open_stage floorplan
read_constraints $sdc_file
run_tool_settings scan_swap

scan_swap scan_en $scan_inverter
global_connect

report_stage scan_swap
save_stage scan_swap
