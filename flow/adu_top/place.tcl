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

# ----------------------------------------------------------------------
# Register groups along the data flow
# ----------------------------------------------------------------------

# The band is split into three lanes. Next to the partitions, each
# channel's element output and flight registers stand above their own
# partition. In the middle lane at the centre, the arbitration: the
# crossbar's input control bits, credits and arbiters, the barrier and
# the completion counters. Along the north edge, each fabric port's
# registers, its walker and the crossbar's element registers of that port
# stand above the port's pins. A port's element registers load from the
# centre's grant in the same cycle, and their bus runs along the band to
# every channel's multiplexer.
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/groups.tcl

set partition_boxes {}
foreach inst [find_macros_like $partition_master $partition_pattern] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  set box [$inst getBBox]
  lappend partition_boxes [list $number \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]]
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]

set band_y0      [expr {[lindex $partition_boxes 0 3] + $macro_halo_y}]
set band_y1      [expr {[$core yMax] / double($dbu) - 0.3}]
set channel_lane [list $band_y0 [expr {$band_y0 + 4.3}]]
set centre_lane  [list [expr {$band_y0 + 4.6}] [expr {$band_y0 + 14.0}]]
set port_lane    [list [expr {$band_y0 + 14.3}] $band_y1]
set core_xc      [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set element_bits 83
set flop_regexp  {^(SDF|DFF)}

set register_groups {}
for {set port 0} {$port < 4} {incr port} {
  set west  [lindex $partition_boxes [expr {2 * $port}] 1]
  set east  [lindex $partition_boxes [expr {2 * $port + 1}] 2]
  set first [expr {$element_bits * $port}]
  set last  [expr {$first + $element_bits - 1}]
  lappend register_groups [list port$port \
    [list $west [lindex $port_lane 0] $east [lindex $port_lane 1]] \
    [list [list "gen_port\\\[$port\\\].u_port.*"] [list "gen_port\\\[$port\\\].u_walker.*"] \
      [list {u_xbar.main_element*} $first $last] [list {u_xbar.skid_element*} $first $last]]]
}

lappend register_groups [list centre \
  [list [expr {$core_xc - 100.0}] [lindex $centre_lane 0] [expr {$core_xc + 100.0}] [lindex $centre_lane 1]] \
  [list {u_xbar.main_valid*} {u_xbar.main_channel*} {u_xbar.main_allch*} \
    {u_xbar.skid_valid*} {u_xbar.skid_channel*} {u_xbar.skid_allch*} \
    {u_xbar.credit*} {u_xbar.return_q*} {u_xbar.pointer*} {u_xbar.allch_*} \
    {u_barrier.*} {u_cpl.*}]]

foreach item $partition_boxes {
  lassign $item channel west east
  set rules {}
  foreach {pattern width} {
    u_xbar.out_element* 83  u_flight.part_in_data* 83  u_xbar.out_valid* 1
    u_flight.part_in_valid* 1  u_flight.part_rst_n* 1  u_flight.part_bar_go* 1
    u_flight.part_cfg_valid* 1  u_flight.part_cfg_write* 1  u_flight.part_cfg_addr* 9
    u_flight.part_cfg_wdata* 32  u_flight.credit_return* 1  u_flight.done_valid* 2
    u_flight.done_port* 4  u_flight.done_id* 8  u_flight.bar_ready* 1
    u_flight.bar_phase* 1  u_flight.cfg_ack* 1  u_flight.cfg_rdata* 32
  } {
    lappend rules [list $pattern [expr {$width * $channel}] [expr {$width * $channel + $width - 1}]]
  }
  lappend register_groups [list channel$channel \
    [list [expr {$west + 8.0}] [lindex $channel_lane 0] [expr {$east - 8.0}] [lindex $channel_lane 1]] \
    $rules]
}

hold_register_groups $register_groups $flop_regexp $site_name $results_dir/register_groups.txt
