# ----------------------------------------------------------------------
# adu_chan_trial_final.tcl   Spliced trial layout, extraction and timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

read_views
read_def $::env(TRIAL_SPLICED_DEF)
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings final

check_placement -verbose

# Database and netlist
report_stage final
save_stage final
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $results_dir/final.v

# Extracted timing, the same parasitics at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}
report_stage_timing final $clock_ports

# ----------------------------------------------------------------------
# Endpoints behind the used spares
# ----------------------------------------------------------------------

# Every register input on a net that a spare drives, with its setup slack
# at the slow corner and hold slack at the fast one
proc endpoint_slack {pin delay corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  if {$path eq ""} { return NaN }
  get_property $path slack
}

set stream [open $results_dir/final.spares w]
puts $stream [format "%-72s %8s %8s  %s" endpoint hold_ps setup_ps net]
foreach net [lsort [get_nets spare_*_y]] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match spare_* [get_full_name [$pin instance]]]} { continue }
    puts $stream [format "%-72s %8.2f %8.2f  %s" [get_full_name $pin] \
                    [endpoint_slack $pin min fast] [endpoint_slack $pin max slow] [get_full_name $net]]
  }
}
close $stream
