# ----------------------------------------------------------------------
# place.tcl   Top placement settings
# ----------------------------------------------------------------------

# The strip south of the partitions is kept for the link port buffers:
# a soft blockage keeps the global placer's cells out of it.
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
set core   [ord::get_db_core]
set strip_y0 [expr {[$core yMin] / double($dbu)}]
set strip_x0 [expr {[$core xMin] / double($dbu)}]
set strip_x1 [expr {[$core xMax] / double($dbu)}]
create_blockage -region [list $strip_x0 $strip_y0 $strip_x1 [expr {$strip_y0 + $south_strip}]] -soft

