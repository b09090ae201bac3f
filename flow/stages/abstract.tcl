# ----------------------------------------------------------------------
# abstract.tcl   Partition LEF abstract from its routed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/$level/setup.tcl

open_stage final

# Every layer that the partition uses is blocked over its whole area, so
# the top can cross it only above its top routing layer.
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
