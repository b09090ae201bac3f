# ----------------------------------------------------------------------
# scan_stitch.tcl   Scan chains and enable tree by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl

open_stage spares
read_constraints $sdc_file
run_tool_settings scan_stitch

scan_stitch $scan_chains $scan_in_offset $scan_out_offset $max_chain_length $sync_first_stages \
  $results_dir/scan_chains.txt
build_enable_tree scan_en $scan_buffer $scan_fanout
global_connect

report_stage stitched
save_stage stitched
