# ----------------------------------------------------------------------
# pins.tcl   Port placement along die edges and port buffers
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

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Puts a buffer behind each input port whose net reaches a cell other than
# a buffer, an inverter or a partition, and keeps it. Timing repair removes
# buffers that placement left behind ports, and a port that then meets a
# register directly breaks the sign-off rule on port buffers.
proc buffer_bare_inputs {buffer_master clock_ports} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|HB|INV)} [$master getName]]} { set bare 1 }
    }
    if {!$bare} { continue }
    set buffer [insert_buffer -buffer_cell $buffer_master -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "port [$bterm getName] gets buffer [get_full_name $buffer]"
    incr added
  }
  return $added
}
