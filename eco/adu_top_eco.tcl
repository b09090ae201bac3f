# ----------------------------------------------------------------------
# adu_top_eco.tcl   Metal-only change of the top on its spares
# ----------------------------------------------------------------------

# The changed cones come from the patched RTL, synthesized onto the spare
# mix alone (scripts/eco_cones.py), and each cell has a free spare of the
# routed base (scripts/eco_spares.py). This session only connects: spare
# inputs leave their tie nets for the cone nets, spare outputs drive the
# cone nets, and the changed registers' data pins move onto the new cones.
# No cell is added, removed, resized or moved. The nets whose connections
# change lose their wiring here and are routed later around the held rest.

source [file join [file dirname [info script]] .. flow lib design.tcl]
source $flow_dir/$level/setup.tcl

read_views
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings functional_eco

source $::env(ECO_CHANGES)
source $::env(ECO_SPARES)

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Synthesis names a register after its RTL signal with a suffix for its
# kind, and the database keeps the escapes of the netlist's brackets.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name - name]} {
    dict set registers $name $inst
  }
}

set touched_nets {}
set shrunk_nets {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
}

# Tie nets are dont_touch, so each edit on one lifts that for its moment
proc detach {iterm} {
  global shrunk_nets
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  touch $net
  dict set shrunk_nets [$net getName] 1
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

# ----------------------------------------------------------------------
# Nets of the cones
# ----------------------------------------------------------------------

set cone_nets {}

proc existing_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_net_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc resolve {ref} {
  global block registers cone_nets
  lassign $ref kind first second
  switch $kind {
    cone {
      if {![dict exists $cone_nets $first]} {
        dict set cone_nets $first [odb::dbNet_create $block "eco_net_$first"]
      }
      return [dict get $cone_nets $first]
    }
    register {
      if {![dict exists $registers $first]} { error "eco: no register $first in the base" }
      return [existing_net [pin_of [dict get $registers $first] $second]]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { error "eco: no port $first" }
      return [$bterm getNet]
    }
    block {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "eco: no block instance $first" }
      return [existing_net [pin_of $inst $second]]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "eco: no net $first in the base" }
      return $net
    }
    default { error "eco: unknown net reference $ref" }
  }
}

# A spare output that already drives a net of the base (the scan chain
# of a spare flop) gives its cone that net.
set driven {}
foreach entry $eco_spare_driven {
  lassign $entry spare pin net_name
  dict set driven $spare $pin $net_name
}
foreach entry $eco_spare_cells {
  lassign $entry cone_cell cone_master spare spare_master pins
  foreach {pin ref} $pins {
    if {[dict exists $driven $spare $pin]} {
      if {[lindex $ref 0] ne "cone"} { error "eco: $spare $pin drives a base net but maps to $ref" }
      set net [$block findNet [dict get $driven $spare $pin]]
      if {$net eq "NULL"} { error "eco: no net [dict get $driven $spare $pin]" }
      dict set cone_nets [lindex $ref 1] $net
    }
  }
}

# ----------------------------------------------------------------------
# Spares onto the cones
# ----------------------------------------------------------------------

set lifted {}
foreach entry $eco_spare_lifted {
  lassign $entry spare pin tie_net
  dict set lifted $spare $pin $tie_net
}

set used {}
foreach entry $eco_spare_cells {
  lassign $entry cone_cell cone_master spare spare_master pins
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} { error "eco: no spare $spare" }
  if {[[$inst getMaster] getName] ne $spare_master} { error "eco: $spare is not a $spare_master" }
  if {[dict exists $used $spare]} { error "eco: $spare is given twice" }
  dict set used $spare $cone_cell
  $inst setDoNotTouch 0

  foreach {pin ref} $pins {
    set iterm [pin_of $inst $pin]
    set old [$iterm getNet]
    if {[dict exists $driven $spare $pin]} { continue }
    set net [resolve $ref]
    if {$old eq $net} { continue }
    if {[$iterm isInputSignal]} {
      if {![dict exists $lifted $spare $pin]} { error "eco: $spare $pin is not listed as lifted" }
      if {$old eq "NULL" || [$old getName] ne [dict get $lifted $spare $pin]} {
        error "eco: $spare $pin is not on its tie net [dict get $lifted $spare $pin]"
      }
      detach $iterm
    } elseif {$old ne "NULL"} {
      error "eco: output $spare $pin already drives [$old getName]"
    }
    attach $iterm $net
  }
  if {[dict exists $lifted $spare]} {
    foreach pin [dict keys [dict get $lifted $spare]] {
      if {[[pin_of $inst $pin] getNet] eq "NULL"} { error "eco: $spare $pin was lifted and left open" }
    }
  }
  if {![string match SDFH* $spare_master]} { $inst setDoNotTouch 1 }
}

# ----------------------------------------------------------------------
# Endpoints onto the new cones
# ----------------------------------------------------------------------

set endpoints [concat $eco_endpoints $eco_spare_endpoint_ties]
foreach endpoint $endpoints {
  lassign $endpoint kind name pin ref
  switch $kind {
    register {
      if {![dict exists $registers $name]} { error "eco: no register $name in the base" }
      set iterm [pin_of [dict get $registers $name] $pin]
    }
    block {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no block instance $name" }
      set iterm [pin_of $inst $pin]
    }
    default { error "eco: endpoint kind $kind is not handled" }
  }
  if {[$iterm getNet] ne "NULL"} { detach $iterm }
  attach $iterm [resolve $ref]
}

# ----------------------------------------------------------------------
# Base kept
# ----------------------------------------------------------------------

if {[llength [$block getInsts]] != [dict size $places]} {
  error "eco: the cell count changed from [dict size $places] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} { error "eco: cell $name is not in the base" }
  if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    error "eco: cell $name has moved or changed its master"
  }
}

# Every net without a driver after the edit would float a spare input
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers == 0 && $loads > 0} { error "eco: net $name has loads and no driver" }
}

# ----------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------

# A net that lost a pin loses its wiring, which still reaches that pin. A
# net that only gained pins keeps its wiring, which the router holds fixed
# while it joins the new pins, so that wiring on the frozen layers stays.
foreach name [dict keys $shrunk_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $results_dir/patched.def

set kinds {}
foreach spare [dict keys $used] {
  dict incr kinds [[[$block findInst $spare] getMaster] getName]
}
set stream [open $results_dir/connect.changes w]
puts $stream [format "%-24s %d" spares_used [dict size $used]]
puts $stream [format "%-24s %d" inputs_lifted [llength $eco_spare_lifted]]
puts $stream [format "%-24s %d" endpoints_moved [llength $endpoints]]
puts $stream [format "%-24s %d" nets_changed [dict size $touched_nets]]
puts $stream [format "%-24s %d" nets_unwired [dict size $shrunk_nets]]
foreach master [lsort [dict keys $kinds]] {
  puts $stream [format "%-24s %d" $master [dict get $kinds $master]]
}
close $stream
set stream [open $results_dir/connect.used w]
foreach spare [lsort [dict keys $used]] {
  puts $stream [format "%-28s %s" $spare [dict get $used $spare]]
}
close $stream
puts "eco connect: [dict size $used] spares used, [dict size $touched_nets] nets changed"
