# ----------------------------------------------------------------------
# spares.tcl   Top spare groups in the band, channels and strip
# ----------------------------------------------------------------------

set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set core    [ord::get_db_core]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set partition_boxes {}
foreach inst [find_macros_like $partition_master $partition_pattern] {
  set box [$inst getBBox]
  lappend partition_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set block_y0 [lindex $partition_boxes 0 1]
set block_y1 [lindex $partition_boxes 0 3]

set spare_plan {}

# ----------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------

# 30 full groups along the middle of the band, 27.6 um apart. Each flop
# takes the clock of most of its nine nearest registers, which gives the
# groups over the AHB-Lite slave fab_clk flops.
set band_groups 30
set band_y [expr {($block_y1 + $core_y1) / 2.0}]
for {set index 0} {$index < $band_groups} {incr index} {
  set x [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $band_groups}]
  lappend spare_plan [list [format spare_band_%02d $index] full $x $band_y [nearby_clock $x $band_y 9]]
}

# ----------------------------------------------------------------------
# Register interface
# ----------------------------------------------------------------------

# The slave's 90 fab_clk registers spread along the band's west end, so the
# grid alone would give them one fab_clk flop or none. Three full groups
# with fab_clk flops stand on the slave's registers nearest to its median
# and 6 um either side of it, and one with a ctl_clk flop on the
# configuration block's register nearest to its median. A point between
# the slave's registers could fall among ctl_clk ones.
lassign [register_median u_ahb.*] ahb_x ahb_y
lassign [register_median u_cfg.*] cfg_x cfg_y
set regif_index 0
foreach offset {-6.0 0.0 6.0} {
  lassign [nearest_register u_ahb.* [expr {$ahb_x + $offset}] $ahb_y] x y
  lappend spare_plan [list [format spare_regif_%02d $regif_index] full $x $y fab_clk]
  incr regif_index
}
lassign [nearest_register u_cfg.* $cfg_x $cfg_y] x y
lappend spare_plan [list [format spare_regif_%02d $regif_index] full $x $y ctl_clk]

# ----------------------------------------------------------------------
# Channels, end columns and strip
# ----------------------------------------------------------------------

# Buffer groups about 46 um apart: three up each channel and end column
# (38.6 um apart over the 115.8 um blocks) and 18 along the strip (46 um)
set column_groups 3
set columns {}
lappend columns [expr {($core_x0 + [lindex $partition_boxes 0 0]) / 2.0}] end
for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
  lappend columns [expr {([lindex $partition_boxes [expr {$index - 1}] 2] + [lindex $partition_boxes $index 0]) / 2.0}] chan
}
lappend columns [expr {([lindex $partition_boxes end 2] + $core_x1) / 2.0}] end
set counts [dict create chan 0 end 0 strip 0]
foreach {x region} $columns {
  for {set index 0} {$index < $column_groups} {incr index} {
    set y [expr {$block_y0 + ($index + 0.5) * ($block_y1 - $block_y0) / $column_groups}]
    lappend spare_plan [list [format spare_${region}_%02d [dict get $counts $region]] buffer $x $y ""]
    dict incr counts $region
  }
}

set strip_groups 18
set strip_y [expr {($core_y0 + $block_y0) / 2.0}]
for {set index 0} {$index < $strip_groups} {incr index} {
  set x [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $strip_groups}]
  lappend spare_plan [list [format spare_strip_%02d $index] buffer $x $strip_y ""]
}
