# ----------------------------------------------------------------------
# floorplan.tcl   Floorplan stage of either level
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/grid.tcl
source $flow_dir/$level/setup.tcl

read_views
read_verilog $netlist
link_design $design
read_constraints $sdc_file
run_tool_settings floorplan

source $flow_dir/$level/floorplan.tcl

# Every supply shape must reach the grid's pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_stage floorplan
save_stage floorplan
