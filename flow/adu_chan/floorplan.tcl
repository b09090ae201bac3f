# ----------------------------------------------------------------------
# floorplan.tcl   Channel partition outline, macros, grid and pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------

# Each plain flop is counted at the size of the scan flop that replaces it
set db        [ord::get_db]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx[expr {min($drive, 4)}]_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / ($target_utilization - $tap_share)}]

# The outline is release 1.3's, fixed so that the top's die and the
# partition's pins stay put, and utilization takes any growth of the
# netlist. Both sides must be whole sites and rows.
lassign [site_size $site_name] site_width row_height
lassign $die_size die_width die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
foreach {side length step} [list width $core_width $site_width height $core_height $row_height] {
  set steps [expr {$length / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "partition core $side $length um is not a whole number of $step um steps"
  }
}
puts [format "partition core %.3f x %.3f um for %.0f um2 of cells and %.0f um2 of macros (sized from the netlist: %.0f um2)" \
  $core_width $core_height $cell_area $macro_area $core_area]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Table in the north-west corner, mirrored so that its pins face east
# towards the mapper and the middle of the north edge stays free.
set table [find_macros_like $table_master $table_pattern]
require_macros $table 1 "table macro"
set table_y [expr {$core_y1 - [macro_height [lindex $table 0]]}]
place_macro_at [lindex $table 0] $core_x0 $table_y MY

# Queue macros in columns standing on the south edge, pseudo-channel 0
# flush west and mirrored, pseudo-channel 1 flush east, so that both pin
# edges face inward towards their issue stages.
set queue0 [find_macros_like $queue_master $queue_pc0]
set queue1 [find_macros_like $queue_master $queue_pc1]
require_macros $queue0 2 "pseudo-channel 0 queue macros"
require_macros $queue1 2 "pseudo-channel 1 queue macros"
place_macro_column $queue0 west $core_y0 MY
place_macro_column $queue1 east $core_y0 R0

# No via may land on a queue macro pin: its M4 enclosure reaches the end
# of the macro's own M4 supply rails, 48 nm inside the pin edge. An M5
# blockage over the pin edge's last 60 nm sends each pin out on M4 to a
# landing beyond the edge, where the router moves through-wires aside.
set pin_via_keepout 0.06
foreach inst [concat $queue0 $queue1] {
  lassign [pin_edge_strip $inst $pin_via_keepout] x0 y0 x1 y1
  set shift [expr {$x0 < [[$inst getBBox] xMin] / double($dbu) ? $pin_via_keepout : -$pin_via_keepout}]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] \
    [expr {round(($x0 + $shift) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x1 + $shift) * $dbu)}] [expr {round($y1 * $dbu)}]
}

set column_top [expr {[[[lindex $queue0 end] getBBox] yMax] / double($dbu)}]
if {$column_top + 2 * $macro_halo_y > $table_y} {
  error "the queue column and the table do not fit on the west edge"
}

# ----------------------------------------------------------------------
# Taps and row cuts
# ----------------------------------------------------------------------

# Row pieces narrower than 14 um beside a macro would get no tap, so they
# are dropped instead.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

build_partition_grid [list $table_master $queue_master] $strap_width $strap_pitch

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# North edge, west to east: reset and configuration, the clock at the
# centre, then the element port, barrier, done and test pins, each group
# with a share of the edge by its pin count
set table_east [expr {$core_x0 + [macro_width [lindex $table 0]] + $macro_halo_x}]
place_ports_on_edge [ports_like {ctl_rst_n cfg_*}] north $table_east [expr {$core_xc - 0.5}] $pin_layer
place_pin -pin_name ctl_clk -layer $pin_layer -location [list $core_xc $die_height] -force_to_die_boundary

set element_pins [ports_like {in_*}]
set other_pins   [ports_like {bar_* done_* scan_en scan_mode scan_in* scan_out*}]
set east_from    [expr {$core_xc + 0.5}]
set east_to      [expr {$core_x1 - 0.5}]
set split [expr {$east_from + ($east_to - $east_from) * [llength $element_pins] \
                 / ([llength $element_pins] + [llength $other_pins])}]
place_ports_on_edge $element_pins north $east_from $split $pin_layer
place_ports_on_edge $other_pins north $split $east_to $pin_layer

# South edge: each pseudo-channel's link under its own half
set link0 [ports_like {cmd_valid[0] cmd_credit[0]}]
set link1 [ports_like {cmd_valid[1] cmd_credit[1]}]
for {set bit 0} {$bit < 72} {incr bit} {
  lappend link0 "cmd_data\[$bit\]"
  lappend link1 "cmd_data\[[expr {72 + $bit}]\]"
}
place_ports_on_edge $link0 south [expr {$core_x0 + $link_inset}] [expr {$core_xc - 0.5}] $pin_layer
place_ports_on_edge $link1 south [expr {$core_xc + 0.5}] [expr {$core_x1 - $link_inset}] $pin_layer

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
