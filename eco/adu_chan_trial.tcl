# ----------------------------------------------------------------------
# adu_chan_trial.tcl   Partition hold mends on spare buffers
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib design.tcl]
source $flow_dir/$level/setup.tcl

set base_db     $::env(TRIAL_BASE_DB)
set base_spef   $::env(TRIAL_BASE_SPEF)
set patched_def $::env(TRIAL_PATCHED_DEF)
set report_file $::env(TRIAL_REPORT)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Hold slack at the fast corner that every register input must reach, in
# ps, on top of the constraints' own 8 ps. The base's worst is 9.2 ps.
set hold_target   10.0

# Farthest a spare may stand from its endpoint, in um, Manhattan. This is
# one pitch of the 28 um spare grid, so that an endpoint can reach the
# groups around it and no detour costs more than one grid cell of wire.
set spare_reach   28.0

# The changed nets are routed on M1 to M4. M5 carries the partition's pins
# and straps, so it stays frozen with its vias and every layer above. An
# endpoint net already wired on a frozen layer is left alone, because its
# old wiring would be destroyed there.
set route_layers  M1-M4
set frozen_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}

# ----------------------------------------------------------------------
# Base database and its own timing
# ----------------------------------------------------------------------

read_views
read_db $base_db
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings spare_trial
foreach corner {slow fast} {
  read_spef -corner $corner $base_spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "spare trial: base setup [format %.1f [worst_slack -max -corner slow]] ps,\
 hold [format %.1f [worst_slack -min -corner fast]] ps"

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

proc inst_xy {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return $layers }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} { dict set layers [$layer getName] 1 }
  }
  dict keys $layers
}

# A spare gate is free while every input sits on its group's tie net and
# its output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spare_group {inst} {
  regsub {_(buf|inv)_[0-9]+$} [$inst getName] {} group
  return $group
}

# Free spares as {kind cells x y}: single buffers, and inverter pairs of
# one group taken in name order
proc free_spares {} {
  global block
  set spares {}
  set inverters {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_.*_(buf|inv)_[0-9]+$} [$inst getName] - kind]} { continue }
    if {![spare_free $inst]} { continue }
    if {$kind eq "inv"} {
      dict lappend inverters [spare_group $inst] $inst
      continue
    }
    lappend spares [list buf [list $inst] {*}[inst_xy $inst]]
  }
  dict for {group cells} $inverters {
    foreach {first second} $cells {
      if {$second eq ""} { continue }
      lappend spares [list inv_pair [list $first $second] {*}[inst_xy $first]]
    }
  }
  return $spares
}

# ----------------------------------------------------------------------
# Endpoints under the target
# ----------------------------------------------------------------------

set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[dict exists $endpoints $name]} { continue }
  dict set endpoints $name [list $pin [get_property $path slack]]
}
puts "spare trial: [dict size $endpoints] endpoints under $hold_target ps at the fast corner"

proc endpoint_slack {pin delay corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  if {$path eq ""} { return NaN }
  get_property $path slack
}

# Register inputs whose net stays below the frozen layers, each with the
# spares in reach, nearest first
set spares  [free_spares]
set targets {}
set skipped {}
dict for {name entry} $endpoints {
  lassign $entry pin slack

  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    lappend skipped [list $name $slack "not a register input"]
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set high [lmap layer [wire_layers [$iterm getNet]] { if {$layer ni $frozen_layers} continue; set layer }]
  if {[llength $high]} {
    lappend skipped [list $name $slack "net [[$iterm getNet] getName] is wired on [join $high ,]"]
    continue
  }

  lassign [inst_xy $inst] x y
  set reach {}
  for {set index 0} {$index < [llength $spares]} {incr index} {
    lassign [lindex $spares $index] kind cells sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $spare_reach} { lappend reach [list $distance $index] }
  }
  dict set targets $name [list $iterm $slack [lsort -real -index 0 $reach] [endpoint_slack $pin max slow]]
}

# ----------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------

# Where endpoints cluster, the nearest groups run out of buffers. Each
# endpoint therefore takes a spare by augmenting paths, worst slack first
# and nearest spare first, so that a later endpoint may push an earlier
# one to its next spare rather than go without.
set holder {}
proc assign {name visited} {
  global targets holder
  foreach choice [lindex [dict get $targets $name] 2] {
    set index [lindex $choice 1]
    if {[dict exists $visited $index]} { continue }
    dict set visited $index 1
    if {![dict exists $holder $index] || [assign [dict get $holder $index] $visited]} {
      dict set holder $index $name
      return 1
    }
  }
  return 0
}

dict for {name entry} $targets {
  if {![assign $name {}]} {
    lappend skipped [list $name [lindex $entry 1] "no free spare within $spare_reach um"]
  }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

proc lift_input {inst net} {
  set iterm [lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch 1
  return $tie
}

proc drive_new_net {inst} {
  global block
  set iterm [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set net [odb::dbNet_create $block [$inst getName]_y]
  $iterm connect $net
  return $net
}

set assigned {}
dict for {index name} $holder { dict set assigned $name $index }

set changed {}
set created {}
set mended {}
dict for {name entry} $targets {
  if {![dict exists $assigned $name]} { continue }
  lassign $entry iterm slack - setup
  lassign [lindex $spares [dict get $assigned $name]] kind cells sx sy
  set net [$iterm getNet]
  lassign [inst_xy [$iterm getInst]] x y

  # Spare gates and their tie nets are dont_touch, which the database
  # enforces on every connection change, so the flag is lifted around it.
  foreach cell $cells { $cell setDoNotTouch 0 }
  set source $net
  foreach cell $cells {
    set tie [lift_input $cell $source]
    set source [drive_new_net $cell]
    dict set changed [$tie getName] $tie
    lappend created $source
  }
  $iterm disconnect
  $iterm connect $source
  foreach cell $cells { $cell setDoNotTouch 1 }

  dict set changed [$net getName] $net
  lappend mended [list $name $slack $setup [join [lmap cell $cells { $cell getName }] +] $kind \
                   [spare_group [lindex $cells 0]] [expr {abs($sx - $x) + abs($sy - $y)}] \
                   [$net getName] [$source getName]]
}

# Old wiring goes on every net whose connections changed, so that the
# router starts those nets afresh. The new nets have none yet.
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}

# ----------------------------------------------------------------------
# Report and patched layout
# ----------------------------------------------------------------------

set stream [open $report_file w]
puts $stream [format "%-20s %.1f" hold_target_ps $hold_target]
puts $stream [format "%-20s %.1f" spare_reach_um $spare_reach]
puts $stream [format "%-20s %d" endpoints_short [dict size $endpoints]]
puts $stream [format "%-20s %d" endpoints_mended [llength $mended]]
puts $stream [format "%-20s %d" nets_changed [dict size $changed]]
puts $stream [format "%-20s %d" nets_created [llength $created]]
puts $stream ""
puts $stream [format "%-72s %8s %8s  %-40s %-8s %-14s %7s  %s" \
                endpoint hold_ps setup_ps spare kind group dist_um "net -> new net"]
foreach row $mended {
  lassign $row name slack setup spare kind group distance net new_net
  puts $stream [format "%-72s %8.2f %8.2f  %-40s %-8s %-14s %7.2f  %s -> %s" \
                  $name $slack $setup $spare $kind $group $distance $net $new_net]
}
if {[llength $skipped]} {
  puts $stream ""
  puts $stream [format "%-72s %8s  %s" "endpoint left" hold_ps reason]
  foreach row $skipped {
    lassign $row name slack reason
    puts $stream [format "%-72s %8.2f  %s" $name $slack $reason]
  }
}
close $stream
puts "spare trial: [llength $mended] endpoints mended, [llength $skipped] left, [dict size $changed] nets changed, [llength $created] created"

write_def $patched_def
