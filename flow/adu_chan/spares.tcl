# ----------------------------------------------------------------------
# spares.tcl   Partition spare groups on a grid over the core
# ----------------------------------------------------------------------

# A 4 x 5 grid of full groups over the 92.6 x 115.8 um core gives a pitch
# of 23.1 x 23.2 um, under the 28 um that the specification allows. Grid
# points on a macro go out past its nearest edge.
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set core    [ord::get_db_core]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns 4
set rows    5
set boxes   [blocked_boxes $macro_halo_x $macro_halo_y]

set spare_plan {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
    lassign [clear_of_boxes $x $y $boxes 1.5] x y
    lappend spare_plan [list [format spare_core_%02d [llength $spare_plan]] full $x $y ctl_clk]
  }
}
