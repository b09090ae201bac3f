# ----------------------------------------------------------------------
# groups.tcl   Register groups held in place for global placement
# ----------------------------------------------------------------------

set ::held_registers {}

# Bit index of a register, from the last [N] in its name
proc register_bit {name} {
  if {[regexp {\[([0-9]+)\][^\[]*$} $name -> bit]} { return $bit }
  return -1
}

# Registers that match one of the rules. A rule is a glob pattern on the
# instance name, and may add the first and last bit index that it takes.
proc group_registers {rules flop_pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    foreach rule $rules {
      lassign $rule pattern first last
      if {![string match $pattern $name]} { continue }
      if {$first ne ""} {
        set bit [register_bit $name]
        if {$bit < $first || $bit > $last} { continue }
      }
      lappend members [list $name $inst]
      break
    }
  }
  return [lsort -dictionary -index 0 $members]
}

# Spreads each group's registers evenly over the rows of its box, in name
# order so that a bus keeps its bit order, and holds them FIRM. Global
# placement then pulls the logic between them along the data flow, where
# placed by connections alone it gathers every group at the die's centre.
# A group is a name, a box {x0 y0 x1 y1} in um and a list of rules.
proc hold_register_groups {groups flop_pattern site_name report_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [site_size $site_name] site_width row_height
  set stream [open $report_file w]
  puts $stream [format "%-12s %8s %8s %8s %8s %9s %8s" group x0 y0 x1 y1 registers density]
  set taken {}
  foreach group $groups {
    lassign $group name box rules
    lassign $box x0 y0 x1 y1
    set members [group_registers $rules $flop_pattern]
    if {![llength $members]} { error "register group $name matches no register" }

    set first_row [expr {int(ceil($y0 / $row_height))}]
    set last_row  [expr {int(floor($y1 / $row_height)) - 1}]
    set rows      [expr {$last_row - $first_row + 1}]
    set per_row   [expr {int(ceil([llength $members] / double($rows)))}]
    set step      [expr {($x1 - $x0) / $per_row}]
    set area 0.0
    set index 0
    foreach member $members {
      lassign $member member_name inst
      if {[dict exists $taken $member_name]} {
        error "register $member_name is in groups [dict get $taken $member_name] and $name"
      }
      dict set taken $member_name $name
      set row    [expr {$first_row + $index / $per_row}]
      set column [expr {$index % $per_row}]
      set x [expr {round(($x0 + $column * $step) / $site_width) * $site_width}]
      set y [expr {$row * $row_height}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend ::held_registers $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr index
    }
    set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
    puts $stream [format "%-12s %8.1f %8.1f %8.1f %8.1f %9d %8.2f" $name $x0 $y0 $x1 $y1 \
      [llength $members] $density]
  }
  close $stream
  puts "[llength $::held_registers] registers held in [llength $groups] groups"
}

# Lets detailed placement and repair move the held registers again
proc release_register_groups {} {
  foreach inst $::held_registers { $inst setPlacementStatus PLACED }
  set ::held_registers {}
}
