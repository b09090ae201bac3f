# ----------------------------------------------------------------------
# final.tcl   Row fill, final database and extracted timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

# The level's last routed stage: the timing ECO, or a functional change on
# spare cells after it
open_stage [expr {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne "" ? $::env(FINAL_FROM) : "eco"}]
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings final

filler_placement $filler_masters
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the
# router's patches.
report_stage final
save_stage final
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $results_dir/final.v

# Timing on extracted wires, the same parasitics at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}
report_stage_timing final $clock_ports
