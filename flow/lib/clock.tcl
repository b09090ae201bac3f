# ----------------------------------------------------------------------
# clock.tcl   Macro clock pins and clock tree figures
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Takes the clock gates in front of the macros off the clock port's net,
# so that the tree builder does not give the macros a tree of their own,
# and returns the gates' clock pins. A gate is a macro gate when its
# gated net reaches a clock pin of one of the macro masters.
proc detach_macro_gates {masters clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} { continue }
    foreach load [$gated getITerms] {
      if {[[[$load getInst] getMaster] getName] in $masters} {
        lappend detached $iterm
        break
      }
    }
  }
  foreach iterm $detached { $iterm disconnect }
  puts "[llength $detached] macro clock gates taken off $clock_port"
  return $detached
}

# True when a clock net reaches the clock port through buffers and
# inverters alone, with an even count of inverters.
proc ungated_clock_net {net clock_port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} { return [expr {$inversions % 2 == 0}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc box_middle {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Feeds each detached macro clock gate from the input net of the nearest
# ungated leaf buffer, so that the macro is clocked in step with that
# leaf, and moves the gate just outside the halo beside the macro clock
# pins that it drives. The gate takes the place of a leaf buffer, so it is
# swapped to the tree's Vt and a drive that holds the macro pin's edge.
proc drive_macro_gates {detached clock_port flop_pattern gate_master halo} {
  set block  [ord::get_db_block]
  set dbu    [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} { error "no clock gate $gate_master" }

  # Input nets of the ungated leaf buffers
  set seen  {}
  set feeds {}
  foreach inst [$block getInsts] {
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    set leaf [$clock_pin getNet]
    if {[dict exists $seen $leaf]} { continue }
    dict set seen $leaf 1
    if {![ungated_clock_net $leaf $clock_port]} { continue }
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend feeds [concat [box_middle [[$iterm getInst] getBBox]] [list [$input getNet]]]
      }
    }
  }
  if {![llength $feeds]} { error "no ungated leaf buffer of $clock_port" }

  foreach clock_pin $detached {
    set gate  [$clock_pin getInst]
    set pins  {}
    set macro ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} { continue }
      lappend pins $load
      set macro [$load getInst]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [box_middle [$iterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    set best ""
    foreach feed $feeds {
      lassign $feed feed_x feed_y net
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    # Legalizing finishes the place
    $gate swapMaster $master
    set box    [$macro getBBox]
    set offset [expr {round($halo * $dbu)}]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set place_x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
      set place_x [expr {[$box xMax] + $offset}]
    }
    set place_y [expr {$y - [$master getHeight] / 2}]
    $gate setLocation $place_x $place_y
    $gate setPlacementStatus PLACED
    $clock_pin connect $best
    set_dont_touch [get_cells [$gate getName]]
    puts [format "macro %s: gate %s fed from %s, %.1f um from its leaf buffer" \
      [$macro getName] [$gate getName] [$best getName] [expr {$best_distance / $dbu}]]
  }
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Insertion delay (mean latency at the register clock pins), earliest and
# latest pin, and spread of one clock, in ps, by corner. The latencies are
# those that the constraints' port budgets count from.
proc clock_figures {clock} {
  set figures {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set latencies [dict values $pins]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set figures $corner [dict create registers [llength $latencies] \
      mean $mean min $low max $high spread [expr {$high - $low}]]
  }
  return $figures
}
