# ----------------------------------------------------------------------
# pins.tcl   Port placement by interface along die edges
# ----------------------------------------------------------------------

# Snapping a pin to its track is expected here
suppress_message PPL 70

# Port names matching glob patterns, in bus and bit order
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

# Spreads the ports evenly over x_from..x_to (um) on the north or south
# die edge, each on its own track of a vertical layer.
proc place_ports_on_edge {names edge x_from x_to layer_name} {
  if {[llength $names] == 0} {
    error "no ports to place between $x_from and $x_to"
  }
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
  set pitch  [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set count  [llength $names]
  set span   [expr {$x_to - $x_from}]
  if {$span / $count < 2 * $pitch} {
    error "[llength $names] ports do not fit between $x_from and $x_to um"
  }
  set step   [expr {$span / $count}]
  if {$edge eq "north"} {
    set y [expr {[$die yMax] / double($dbu)}]
  } else {
    set y [expr {[$die yMin] / double($dbu)}]
  }
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Places each port at the x of the block pin on its net, on the given die
# edge, so that it lies straight below or above that pin.
proc place_ports_at_block_pins {names edge layer_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set y [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / double($dbu)}]
  foreach name $names {
    set net [[$block findBTerm $name] getNet]
    set x ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          set box [$iterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          break
        }
      }
    }
    if {$x eq ""} { error "port $name reaches no block pin" }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
  }
}
