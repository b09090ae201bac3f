# ----------------------------------------------------------------------
# abstract.tcl   LEF abstract of a level from its routed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl

open_stage final

# Every layer that the level uses is blocked over its whole area, so a
# parent can cross it only above its top routing layer.
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
