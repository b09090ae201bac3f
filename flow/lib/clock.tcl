# ----------------------------------------------------------------------
# clock.tcl   Macro clock pins and clock tree figures
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Takes every macro pin on the clock port's net off it, so that the tree
# builder does not give the macros a tree of their own, and returns them.
proc detach_macro_clocks {masters clock_port} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $masters} { continue }
    lappend detached $iterm
  }
  foreach iterm $detached { $iterm disconnect }
  puts "[llength $detached] macro clock pins taken off $clock_port"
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

# Hangs each detached macro clock pin on the leaf net of the register
# tree nearest to it, never behind a clock gate, so that the macro is
# clocked within the spread of the flops around it.
proc attach_macro_clocks {detached clock_port flop_pattern} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $flop_pattern [[$inst getMaster] getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
    set net [$clock_pin getNet]
    if {![dict exists $leaves $net]} {
      dict set leaves $net [ungated_clock_net $net $clock_port]
    }
    if {[dict get $leaves $net]} {
      lappend sinks [concat [box_middle [$inst getBBox]] [list $net]]
    }
  }
  if {![info exists sinks]} { error "no flop hangs on an ungated leaf of $clock_port" }

  foreach iterm $detached {
    lassign [box_middle [$iterm getBBox]] x y
    set best ""
    set best_distance ""
    foreach sink $sinks {
      lassign $sink sink_x sink_y net
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "macro %s pin %s on %s, %.1f um from its nearest flop" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
      [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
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
