# ----------------------------------------------------------------------
# timing_model.tcl   Partition Liberty model of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl

# One corner a session, because a model written with both loaded takes
# the slow clock-to-output into the fast view.
set corner $::env(MODEL_CORNER)
read_views [list $corner]
read_db $results_dir/final.odb

# The constraints leave out the input driving cell for a block view, which
# would otherwise be counted into every arc of the model.
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings timing_model

read_spef -corner $corner $results_dir/final.spef
write_timing_model -corner $corner -library_name ${design}_$corner $results_dir/${design}_$corner.lib
