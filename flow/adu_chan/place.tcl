# ----------------------------------------------------------------------
# place.tcl   Channel partition placement settings
# ----------------------------------------------------------------------

# A soft blockage along each macro's pin edge keeps the global placer's
# cells out, so that the hold buffers of the macro inputs find room there.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set y0   [expr {[$box yMin] / double($dbu)}]
  set y1   [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $hold_strip}]
  } else {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x0 [expr {$x1 - $hold_strip}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# The queue slots' clock gates and their flops form dense clusters, and
# one of them overflowed M3 in global routing by a track at 800 ps. A site
# on each side of every clock gate spreads them.
set_placement_padding -masters [get_lib_cells */ICG*] -left 1 -right 1
