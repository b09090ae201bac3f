# ----------------------------------------------------------------------
# adu_top_eco.tcl   Functional ECO of the routed top, release 1.2
# ----------------------------------------------------------------------

# The cell changes come from the patched RTL. It is synthesized with the
# release's own script, and scripts/eco_cones.py proves the next-state
# function of every register, output and partition input of that netlist
# against the release's synthesized netlist. The fan-in cones of the
# endpoints that differ are copied from the patched netlist into this
# database. Each cone ends at existing registers, ports and partition pins
# found by name, or earlier at a net of this database that is proved to
# carry the same function, so that the release's own placed logic stays in
# use. The cells that fed only the old cones are removed once nothing reads
# them.

source [file join [file dirname [info script]] .. flow lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl

# The partition is release 1.1's, and so is the start database.
set partition_dir $::env(ECO_PARTITION_DIR)
set block_lefs    [list $partition_dir/adu_chan.lef]
set block_libs    [dict create \
                    slow [list $partition_dir/adu_chan_slow.lib] \
                    fast [list $partition_dir/adu_chan_fast.lib]]

read_views
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings functional_eco

source $::env(ECO_CHANGES)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Registers by their RTL name
# ----------------------------------------------------------------------

# Synthesis names a register after its RTL signal with a suffix for its
# kind, and the suffix may differ between the two syntheses. The database
# keeps the escapes of the netlist's bus brackets.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} $name - name]} {
    dict set registers $name $inst
  }
}

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

remove_fillers

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

global_route -start_incremental

set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
}

# ----------------------------------------------------------------------
# Nets of the copied cones
# ----------------------------------------------------------------------

set cone_nets {}
set tie_nets {}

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
  global block registers cone_nets tie_nets
  lassign $ref kind first second
  switch $kind {
    cone {
      if {![dict exists $cone_nets $first]} {
        dict set cone_nets $first [odb::dbNet_create $block "eco_net_$first"]
      }
      return [dict get $cone_nets $first]
    }
    register {
      if {![dict exists $registers $first]} { error "eco: no register $first in the start database" }
      set iterm [[dict get $registers $first] findITerm $second]
      if {$iterm eq "NULL"} { error "eco: register $first has no pin $second" }
      return [existing_net $iterm]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} { error "eco: no port $first" }
      return [$bterm getNet]
    }
    block {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} { error "eco: no block instance $first" }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} { error "eco: $first has no pin $second" }
      return [existing_net $iterm]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} { error "eco: no net $first in the start database" }
      return $net
    }
    const {
      if {![dict exists $tie_nets $first]} {
        set master [dict get {0 TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R} $first]
        set tie [odb::dbInst_create $block [$::db findMaster $master] eco_tie$first]
        set net [odb::dbNet_create $block eco_net_tie$first]
        [$tie findITerm [dict get {0 L 1 H} $first]] connect $net
        dict set tie_nets $first $net
        lappend ::added $tie
      }
      return [dict get $tie_nets $first]
    }
    default { error "eco: unknown net reference $ref" }
  }
}

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no cell $master for $name" }
  set inst [odb::dbInst_create $block $lib_master eco$name]
  if {$inst eq "NULL"} { error "eco: cannot add eco$name, a cell of that name exists" }
  lappend added $inst
  foreach {pin ref} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    set net [resolve $ref]
    $iterm connect $net
    touch $net
  }
}

# ----------------------------------------------------------------------
# Endpoints onto the new cones
# ----------------------------------------------------------------------

set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin ref
  switch $kind {
    register {
      if {![dict exists $registers $name]} { error "eco: no register $name in the start database" }
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    block {
      set iterm [[$block findInst $name] findITerm $pin]
    }
    default { error "eco: endpoint kind $kind is not handled" }
  }
  if {$iterm eq "NULL"} { error "eco: endpoint $name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    touch $old
    $iterm disconnect
  }
  set net [resolve $ref]
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------

proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# The work list holds net names, since a net may be destroyed while it
# is still listed.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_load $net]} { continue }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} { continue }
    # Every output of the cell must be unread before it goes
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} { set read 1 }
    }
    if {$read} { continue }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
        touch $input
        lappend queue [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the centre of the cells that it connects to,
# those of the start database first and then the new cells already given
# a place, and legalization moves only the new cells, all others being
# locked.
set unplaced $added
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [lsearch -exact $unplaced $neighbour] >= 0} { continue }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

detailed_placement

# ----------------------------------------------------------------------
# Electrical limits and timing of the new cells
# ----------------------------------------------------------------------

# The copied cones were sized by synthesis without wires, and some of
# their nets cross the band. Repair may buffer and size the new cells
# alone: every cell of the start database is kept as it is.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} { lappend kept [$inst getName] }
}
set_dont_touch [get_cells $kept]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
unset_dont_touch [get_cells $kept]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  if {![dict exists $places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} { continue }
  if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    error "eco: cell $name of the start database has moved or changed size"
  }
}

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
file delete $results_dir/global_route.congestion
global_route -end_incremental -congestion_report_file $results_dir/global_route.congestion
set stream [open $results_dir/global_route.route w]
puts $stream [format "%-20s %d" overflow_gcells [count_route_markers $results_dir/global_route.congestion]]
close $stream
detailed_route -output_drc $results_dir/routed.drc -top_routing_layer $route_top_layer -verbose 1

filler_placement $filler_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set stream [open $results_dir/functional_eco.changes w]
puts $stream [format "%-20s %d" cells_added [llength $added]]
puts $stream [format "%-20s %d" cells_removed [llength $removed]]
puts $stream [format "%-20s %d" nets_rerouted [dict size $touched_nets]]
close $stream
set stream [open $results_dir/functional_eco.removed w]
puts $stream [join [lsort $removed] \n]
close $stream
set stream [open $results_dir/routed.route w]
puts $stream [format "%-20s %d" router_violations [count_route_markers $results_dir/routed.drc]]
close $stream

puts "functional eco: [llength $added] cells added, [llength $removed] removed,\
  [dict size $touched_nets] nets rerouted"
report_stage routed
save_stage routed
