# ----------------------------------------------------------------------
# spare_eco.tcl   Functional change of a routed level on its spare cells
# ----------------------------------------------------------------------

# The level's spare_eco.tcl lists the base nets that the change reads,
# each with the pin that must drive it, and the edits: spare gates lifted
# off their ties onto those nets, pins of existing cells moved to the new
# nets, and registers renamed after the changed RTL. A net, pin or spare
# that is not as listed stops the stage. Nothing is placed or moved; the
# touched nets are routed again.

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

open_stage eco
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings spare_eco

set block [ord::get_db_block]
set touched_nets [dict create]
set used_spares {}
set moved_pins 0
set renamed 0

# ----------------------------------------------------------------------
# Lookups that stop the stage
# ----------------------------------------------------------------------

proc eco_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "spare_eco: no cell $name"
}

proc eco_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "spare_eco: no net $name" }
  return $net
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spare_eco: [$inst getName] has no pin $pin" }
  return $iterm
}

# A touched net is routed again. One that is dont_touch, such as a spare
# group's tie net, is freed for the edit and held again afterwards.
set held_nets {}
proc eco_touch {net} {
  global touched_nets held_nets
  if {$net eq "NULL"} { return }
  dict set touched_nets [$net getName] 1
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# The base net is driven by this pin of this cell
proc eco_expect {net_name inst_name pin} {
  set net   [eco_net $net_name]
  set iterm [eco_pin [eco_inst $inst_name] $pin]
  if {[$iterm getNet] ne $net} {
    error "spare_eco: $net_name is not driven by $inst_name/$pin"
  }
}

# This pin of this cell is on the base net
proc eco_expect_pin {inst_name pin net_name} {
  set iterm [eco_pin [eco_inst $inst_name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "spare_eco: $inst_name/$pin is not on $net_name"
  }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# A spare gate takes its inputs off the tie nets and drives a new net
proc eco_use {spare_name inputs output_name} {
  global block used_spares
  if {![string match spare_* $spare_name]} { error "spare_eco: $spare_name is not a spare" }
  set spare [eco_inst $spare_name]
  if {[lsearch -exact $used_spares $spare_name] >= 0} { error "spare_eco: $spare_name used twice" }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && \
        ![string match *_tie* [[$iterm getNet] getName]]} {
      error "spare_eco: $spare_name/[[$iterm getMTerm] getName] is already in use"
    }
  }
  # Spares are dont_touch, so that no repair takes them; a used one stays so
  $spare setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [eco_pin $spare $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
    set net [eco_net $net_name]
    eco_touch $net
    $iterm connect $net
  }
  set output {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} { lappend output $iterm }
  }
  if {[llength $output] != 1} { error "spare_eco: $spare_name has [llength $output] outputs" }
  set output [lindex $output 0]
  if {[$output getNet] ne "NULL"} { error "spare_eco: $spare_name already drives a net" }
  if {[$block findNet $output_name] ne "NULL"} { error "spare_eco: net $output_name exists" }
  set net [odb::dbNet_create $block $output_name]
  $net setSigType SIGNAL
  $output connect $net
  eco_touch $net
  $spare setDoNotTouch 1
  lappend used_spares $spare_name
}

# A pin of an existing cell moves to another net
proc eco_move {inst_name pin net_name} {
  global moved_pins
  set iterm [eco_pin [eco_inst $inst_name] $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  eco_touch $net
  $iterm connect $net
  incr moved_pins
}

# A register takes the name that the changed RTL gives it
proc eco_rename {inst_name new_name} {
  global block renamed
  set inst [eco_inst $inst_name]
  if {[$block findInst $new_name] ne "NULL"} { error "spare_eco: cell $new_name exists" }
  $inst rename $new_name
  incr renamed
}

# ----------------------------------------------------------------------
# Change, routes of the touched nets
# ----------------------------------------------------------------------

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental
source $flow_dir/$level/spare_eco.tcl

foreach net $held_nets { $net setDoNotTouch 1 }

# No cell is added, moved or changed in master: the change is in metal
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      error "spare_eco: cell $name has changed"
    }
    dict unset places $name
  } else {
    incr changed
  }
}
if {$changed != $renamed || [dict size $places] != $renamed} {
  error "spare_eco: cells were added or removed"
}

foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/spare_eco.drc -top_routing_layer $route_top_layer -verbose 1
global_connect
check_placement -verbose

set stream [open $results_dir/spare_eco.changes w]
puts $stream [format "%-20s %d" spare_cells_used [llength $used_spares]]
puts $stream [format "%-20s %d" pins_moved $moved_pins]
puts $stream [format "%-20s %d" registers_renamed $renamed]
puts $stream [format "%-20s %d" nets_rerouted [dict size $touched_nets]]
close $stream
set stream [open $results_dir/spare_eco.route w]
puts $stream [format "%-20s %d" router_violations [count_route_markers $results_dir/spare_eco.drc]]
close $stream

report_stage spare_eco
save_stage spare_eco
