# ----------------------------------------------------------------------
# bump_sources.tcl   Bump feed points on the top's M9 straps
# ----------------------------------------------------------------------

# Run with openroad -exit, with SOURCES_DEF (the top's final DEF),
# SOURCES_LEFS (the partition abstract) and SOURCES_OUT (the TOML file).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(SOURCES_DEF)
set out_file     $::env(SOURCES_OUT)
set extra_lefs   [expr {[info exists ::env(SOURCES_LEFS)] ? $::env(SOURCES_LEFS) : ""}]

# Bump array
set bump_pitch   40.0
set pad_size     16.0
set strap_layer  M9
set point_step   6.0

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $extra_lefs { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# ----------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------

# Each strap as its centre line: x, lowest and highest y (um)
proc straps_of {net_name layer_name} {
  global block dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no supply net $net_name" }
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
      if {[$box getDY] <= [$box getDX]} { continue }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {[llength $straps] == 0} { error "$net_name has no $layer_name straps" }
  return [lsort -real -index 0 $straps]
}

set straps(VDD) [straps_of VDD $strap_layer]
set straps(VSS) [straps_of VSS $strap_layer]

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# Columns stand midway between the first VDD strap and the VSS strap east
# of it, so that each pad covers one strap of either net. Rows are centred
# on the die. VDD and VSS alternate along both rows and columns.
set first_vdd [lindex $straps(VDD) 0 0]
set first_x ""
foreach strap $straps(VSS) {
  if {[lindex $strap 0] > $first_vdd} {
    set first_x [expr {($first_vdd + [lindex $strap 0]) / 2.0}]
    break
  }
}
if {$first_x eq ""} { error "no VSS strap east of the first VDD strap" }
set columns [expr {int(floor(($die_width - $pad_size / 2 - $first_x) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set points(VDD) {}
set points(VSS) {}
set bumps 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_y0 strap_y1
      if {abs($strap_x - $x) > $pad_size / 2} { continue }
      foreach offset [list [expr {-$point_step}] 0.0 $point_step] {
        set point_y [expr {$y + $offset}]
        if {$point_y < $strap_y0 || $point_y > $strap_y1} { continue }
        lappend points($net) [format {["%s", %.3f, %.3f]} $strap_layer $strap_x $point_y]
        incr found
      }
    }
    if {$found == 0} {
      puts "no $net strap under the bump at [format {%.1f %.1f} $x $y]"
      exit 1
    }
    incr bumps
  }
}

# ----------------------------------------------------------------------
# TOML fragment
# ----------------------------------------------------------------------

set stream [open $out_file w]
puts $stream "# $bumps bumps, $columns columns by $rows rows at $bump_pitch um, pads of $pad_size um."
puts $stream "# Keys of the \[power\] table of the top's sign-off configuration."
foreach net {VDD VSS} {
  puts $stream "sources.$net = \["
  foreach point $points($net) { puts $stream "    $point," }
  puts $stream "\]"
}
close $stream
puts "$out_file: $bumps bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
