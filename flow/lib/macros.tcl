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

# Places a macro with its lower-left corner at x y (um) in the given
# orientation, snapped down to the site and row grid, and fixes it.
proc place_macro_at {inst x y orient} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set row    [lindex [$block getRows] 0]
  set site   [$row getSite]
  set x_step [$site getWidth]
  set y_step [$site getHeight]
  set core   [$block getCoreArea]
  set x_dbu  [expr {[$core xMin] + int(floor(($x * $dbu - [$core xMin]) / double($x_step))) * $x_step}]
  set y_dbu  [expr {[$core yMin] + int(floor(($y * $dbu - [$core yMin]) / double($y_step))) * $y_step}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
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
