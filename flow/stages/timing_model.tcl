# ----------------------------------------------------------------------
# timing_model.tcl   Liberty model of a level at one corner and mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl

# One corner a session, because a model written with several loaded takes
# the slow clock-to-output into the fast view.
set corner     $::env(MODEL_CORNER)
set mode       $::env(MODEL_MODE)
set model_name $::env(MODEL_NAME)

# Blocks inside the level are timed by their own view of this corner and
# mode. The level's setup lists only the views that its layout stages load,
# so make passes the one to use.
if {[info exists ::env(MODEL_BLOCK_LIBS)] && $::env(MODEL_BLOCK_LIBS) ne ""} {
  dict set block_libs $corner $::env(MODEL_BLOCK_LIBS)
}
if {[llength $block_lefs] && ![dict exists $block_libs $corner]} {
  error "no $corner Liberty view of the blocks in $design"
}
read_views [list $corner]
read_db $results_dir/final.odb

# Mode constraints
# The mode file holds scan_en and scan_mode by case analysis, so the model
# has no arcs on them. With abstract_view set, the shared file leaves out
# the input driving cell, which would otherwise be counted into every arc.
if {![string match "*_$mode.sdc" $sdc_file]} {
  error "constraints $sdc_file are not those of mode $mode"
}
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings timing_model

read_spef -corner $corner $results_dir/final.spef
write_timing_model -corner $corner -library_name $model_name $results_dir/$model_name.lib
