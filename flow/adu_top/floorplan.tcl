# ----------------------------------------------------------------------
# floorplan.tcl   Top outline, partitions, grid and pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline from the partition size
# ----------------------------------------------------------------------

set db     [ord::get_db]
set master [$db findMaster $partition_master]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width  [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

lassign [site_size $site_name] site_width row_height
set core_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel_width + 2 * $end_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$south_strip + $partition_height + $north_band}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# The die is fixed at release 1.3's outline, which the partitions, channels
# and band above must fill exactly.
lassign $die_size fixed_width fixed_height
if {abs($die_width - $fixed_width) > 1e-6 || abs($die_height - $fixed_height) > 1e-6} {
  error [format "partitions, channels and band give a die of %.3f x %.3f um, the outline is fixed at %.3f x %.3f um" \
    $die_width $die_height $fixed_width $fixed_height]
}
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
# Partitions
# ----------------------------------------------------------------------

# One row near the south edge, channel 0 at the west. Instances are taken
# in the order of the number in their names.
set partitions {}
foreach inst [find_macros_like $partition_master $partition_pattern] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  lappend partitions [list $number $inst]
}
set partitions [lsort -integer -index 0 $partitions]
require_macros $partitions $partition_count "partitions"

set partition_x {}
foreach item $partitions {
  lassign $item number inst
  set x [expr {$core_x0 + $end_width + $number * ($partition_width + $channel_width)}]
  place_macro_at $inst $x [expr {$core_y0 + $south_strip}] R0
  set box [$inst getBBox]
  lappend partition_x [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set partition_m6_offset 1.0
build_top_grid $partition_master $partition_m6_offset

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Links straight below the partition pins that drive them
place_ports_at_block_pins [ports_like {cmd_*}] south $pin_layer

# AHB-Lite and its clock and reset at the west end
place_ports_on_edge [ports_like {fab_clk fab_rst_n ahb_*}] north \
  [expr {$core_x0 + 1.0}] [expr {$core_x0 + $ahb_width}] $pin_layer

# Fabric port p above partitions 2p and 2p + 1, with the scan outputs of
# those partitions at the pair's east end
for {set port 0} {$port < 4} {incr port} {
  set west [lindex $partition_x [expr {2 * $port}] 0]
  set east [lindex $partition_x [expr {2 * $port + 1}] 1]
  set start $west
  if {$port == 0} { set start [expr {$core_x0 + $ahb_width + 1.0}] }
  if {$port == 2} { set start [expr {$west + $test_width + 1.0}] }
  set names [list "req_valid\[$port\]" "req_ready\[$port\]" "cpl_credit\[$port\]"]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "req_data\[[expr {128 * $port + $bit}]\]"
  }
  place_ports_on_edge $names north $start [expr {$east - $scan_out_width - 1.0}] $pin_layer

  set names {}
  for {set bit 0} {$bit < 2 * $partition_chains} {incr bit} {
    lappend names "scan_out\[[expr {2 * $partition_chains * $port + $bit}]\]"
  }
  place_ports_on_edge $names north [expr {$east - $scan_out_width}] $east $pin_layer
}

# Clock and reset at the centre, test pins just east of it
place_pin -pin_name ctl_clk -layer $pin_layer -location [list $core_xc $die_height] -force_to_die_boundary
place_pin -pin_name ctl_rst_n -layer $pin_layer -location [list [expr {$core_xc + 1.0}] $die_height] -force_to_die_boundary
set top_chains 0
foreach {clock count} $scan_chains { incr top_chains $count }
set test_pins [ports_like {scan_en scan_mode scan_in*}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend test_pins "scan_out\[[expr {$scan_out_offset + $chain}]\]"
}
set west4 [lindex $partition_x 4 0]
place_ports_on_edge $test_pins north $west4 [expr {$west4 + $test_width}] $pin_layer

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
