# ----------------------------------------------------------------------
# macros.tcl   Macro lookup and placement against core edges
# ----------------------------------------------------------------------

# Width and height (um) of a placement site of the loaded libraries
proc site_size {site_name} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
    }
  }
  error "no site $site_name"
}

# Instances of one master whose names match a pattern, sorted by name.
# Names are matched as the RTL writes them, without netlist escapes.
proc find_macros_like {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] { lappend sorted [lindex $pair 1] }
  return $sorted
}

proc require_macros {insts count what} {
  if {[llength $insts] != $count} {
    error "expected $count $what, found [llength $insts]"
  }
}

# Places a macro with its lower-left corner near x y (um) in the given
# orientation and fixes it. The placer moves it by less than a track so
# that its pins lie on the routing tracks, which the router needs to reach
# them. Where that move leaves the core, the macro is aimed further in.
proc place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    set shift_x [expr {(max(0, [$core xMin] - [$box xMin]) - max(0, [$box xMax] - [$core xMax])) / $dbu}]
    set shift_y [expr {(max(0, [$core yMin] - [$box yMin]) - max(0, [$box yMax] - [$core yMax])) / $dbu}]
    if {$shift_x == 0 && $shift_y == 0} {
      $inst setPlacementStatus FIRM
      return
    }
    set x [expr {$x + $shift_x + 0.01 * $attempt * (($shift_x > 0) - ($shift_x < 0))}]
    set y [expr {$y + $shift_y + 0.01 * $attempt * (($shift_y > 0) - ($shift_y < 0))}]
  }
  error "macro [$inst getName] finds no place on its tracks inside the core"
}

proc macro_width {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
  set master [$inst getMaster]
  expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Stacks macros upward from y in a column flush with the west or east
# core edge, one row apart so that snapping cannot make them overlap.
proc place_macro_column {insts side y orient} {
  set block [ord::get_db_block]
  set core  [ord::get_db_core]
  set dbu   [$block getDbUnitsPerMicron]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  foreach inst $insts {
    if {$side eq "west"} {
      set x [expr {[$core xMin] / double($dbu)}]
    } else {
      set x [expr {[$core xMax] / double($dbu) - [macro_width $inst]}]
    }
    place_macro_at $inst $x $y $orient
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $row_height}]
  }
}

# Strip of the given width (um) outside the edge of a macro that holds its
# signal pins, as {x0 y0 x1 y1} in um
proc pin_edge_strip {inst width} {
  set dbu  [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box  [$inst getBBox]
  set sum  0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2}]
    incr pins
  }
  set y0 [expr {[$box yMin] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  if {$sum / $pins < ([$box xMin] + [$box xMax]) / 2} {
    set x1 [expr {[$box xMin] / $dbu}]
    return [list [expr {$x1 - $width}] $y0 $x1 $y1]
  }
  set x0 [expr {[$box xMax] / $dbu}]
  return [list $x0 $y0 [expr {$x0 + $width}] $y1]
}
