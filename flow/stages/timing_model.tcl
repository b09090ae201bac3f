# ----------------------------------------------------------------------
# timing_model.tcl   Liberty model of a level at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl

# One corner a session, because a model written with both loaded takes
# the slow clock-to-output into the fast view.
set corner $::env(MODEL_CORNER)

# Blocks inside the level are timed by their own view of this corner.
# The level's setup lists only the corners that its layout stages load,
# so make passes the others.
if {[info exists ::env(MODEL_BLOCK_LIBS)] && $::env(MODEL_BLOCK_LIBS) ne ""} {
  dict set block_libs $corner $::env(MODEL_BLOCK_LIBS)
}
if {[llength $block_lefs] && ![dict exists $block_libs $corner]} {
  error "no $corner Liberty view of the blocks in $design"
}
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
