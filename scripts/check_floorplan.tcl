# ----------------------------------------------------------------------
# check_floorplan.tcl   Floorplan and scan targets on a placed DEF
# ----------------------------------------------------------------------

# Run with openroad -exit, with CHECK_LEVEL (adu_chan or adu_top),
# CHECK_DEF and, for the top, CHECK_LEFS naming the partition abstract.

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}
proc pass {text} {
  puts "ok    $text"
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set level      $::env(CHECK_LEVEL)
set def_file   $::env(CHECK_DEF)
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
set root_dir   [file normalize [file join [file dirname [info script]] ..]]

if {$level ni {adu_chan adu_top}} { puts "unknown level $level"; exit 2 }
if {![file readable $def_file]} { puts "cannot read $def_file"; exit 2 }

# The flow's settings, without its tool or file environment
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir  [file dirname [file normalize $def_file]]
foreach name {NETLIST SDC_FILE APPROVED_CELLS} {
  if {![info exists ::env($name)]} { set ::env($name) "" }
}
set ::env(LAYOUT_SETTINGS) ""
source $root_dir/flow/$level/setup.tcl

# Targets of the specification, set after the flow's settings so that no
# setting can move them
set utilization_goal    63.0
set utilization_margin  3.0
set channel_limit       12.0
set chain_limit         400
set layer_limit         [dict create adu_chan M5 adu_top M7]
set edge_margin         0.6

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef $extra_lefs { read_lef $lef }
if {[catch {read_def $def_file} message]} { puts "cannot read $def_file: $message"; exit 2 }

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "$def_file holds no design $level"
  exit 2
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
set die_y1 [um [$die yMax]]
set die_xc [expr {($die_x0 + $die_x1) / 2.0}]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

set blocks {}
set area 0.0
set unplaced 0
# Fill and decap cells are left out, as sign-off's utilization does, so
# that the routed database is held to the same figure as the placed one.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} { lappend blocks $inst }
  if {![$inst isPlaced]} { incr unplaced }
  if {[string match CORE_SPACER* [$master getType]] || [string match {*FILLER*} [$master getName]] \
      || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$unplaced > 0} { miss "$unplaced instances are not placed" } else { pass "every instance is placed" }
if {$level eq "adu_chan"} {
  set utilization [expr {100.0 * $area / $core_area}]
  if {abs($utilization - $utilization_goal) > $utilization_margin} {
    miss [format "utilization %.1f%% against %.1f%% +- %.1f" $utilization $utilization_goal $utilization_margin]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
}

# ----------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------

proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# No row may enter a macro or its halo
foreach inst $blocks {
  lassign [box_um $inst] x0 y0 x1 y1
  set kx0 [expr {$x0 - $macro_halo_x + 0.001}]
  set kx1 [expr {$x1 + $macro_halo_x - 0.001}]
  set ky0 [expr {$y0 - $macro_halo_y + 0.001}]
  set ky1 [expr {$y1 + $macro_halo_y - 0.001}]
  set intruders 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $kx1 && [um [$box xMax]] > $kx0 && [um [$box yMin]] < $ky1 && [um [$box yMax]] > $ky0} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    miss "[$inst getName]: $intruders rows inside its keep-out"
  } else {
    pass "[$inst getName]: keep-out of $macro_halo_x x $macro_halo_y um clear of rows"
  }
}

proc near {a b} { expr {abs($a - $b) <= $::edge_margin} }

proc expect_macro {inst orient where ok} {
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    miss "$name: orientation [$inst getOrient], expected $orient"
  } elseif {!$ok} {
    miss "$name: not $where"
  } else {
    pass "$name: $orient, $where"
  }
}

set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

if {$level eq "adu_chan"} {
  set tables {}
  set queue0 {}
  set queue1 {}
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq $table_master} { lappend tables $inst }
    if {$master eq $queue_master && [string match $queue_pc0 $name]} { lappend queue0 $inst }
    if {$master eq $queue_master && [string match $queue_pc1 $name]} { lappend queue1 $inst }
  }
  if {[llength $tables] != 1 || [llength $queue0] != 2 || [llength $queue1] != 2} {
    miss "macros: [llength $tables] table, [llength $queue0] + [llength $queue1] queue, expected 1 and 2 + 2"
  }
  # Pins of both masters lie on their west edge in R0, so MY faces them east
  set table_bottom $core_y1
  foreach inst $tables {
    lassign [box_um $inst] x0 y0 x1 y1
    set table_bottom $y0
    expect_macro $inst MY "in the north-west corner" [expr {[near $x0 $core_x0] && [near $y1 $core_y1]}]
  }
  # Each queue column stands on the south edge, below the table
  foreach {column side orient} [list $queue0 west MY $queue1 east R0] {
    set lowest $core_y1
    foreach inst $column {
      lassign [box_um $inst] x0 y0 x1 y1
      set lowest [expr {min($lowest, $y0)}]
      set edge_x [expr {$side eq "west" ? [near $x0 $core_x0] : [near $x1 $core_x1]}]
      expect_macro $inst $orient "flush $side below the table" [expr {$edge_x && $y1 <= $table_bottom}]
    }
    if {[llength $column] > 0 && ![near $lowest $core_y0]} {
      miss [format "the %s queue column starts at %.2f um, not on the south edge" $side $lowest]
    }
  }
} else {
  # Partitions in one row with narrow channels
  set spans {}
  foreach inst $blocks {
    lassign [box_um $inst] x0 y0 x1 y1
    lappend spans [list $x0 $x1 $y0 [$inst getName]]
    if {[$inst getOrient] ne "R0"} { miss "[$inst getName]: orientation [$inst getOrient], expected R0" }
  }
  set spans [lsort -real -index 0 $spans]
  if {[llength $spans] != $partition_count} { miss "[llength $spans] partitions, expected $partition_count" }
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set gap [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]
    set name [lindex $spans $index 3]
    if {$gap <= 0 || $gap > $channel_limit} {
      miss [format "channel west of %s is %.2f um, at most %.1f" $name $gap $channel_limit]
    } else {
      pass [format "channel west of %s is %.2f um" $name $gap]
    }
    if {abs([lindex $spans $index 2] - [lindex $spans 0 2]) > 0.001} { miss "$name is out of the row" }
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc side_of {x y} {
  global die_x0 die_x1 die_y0 die_y1
  if {abs($y - $die_y1) < 0.5} { return north }
  if {abs($y - $die_y0) < 0.5} { return south }
  if {abs($x - $die_x0) < 0.5} { return west }
  if {abs($x - $die_x1) < 0.5} { return east }
  return inside
}

# Each rule: port pattern, side, and a condition on x (or "")
if {$level eq "adu_chan"} {
  set rules {
    {in_*        north {}}
    {cfg_*       north {}}
    {bar_*       north {}}
    {done_*      north {}}
    {scan_*      north {}}
    {ctl_rst_n   north {}}
    {ctl_clk     north {abs($x - $die_xc) < 2.0}}
    {cmd_*       south {[link_of $name] == 0 ? $x < $die_xc : $x > $die_xc}}
  }
  proc link_of {name} {
    regexp {\[([0-9]+)\]} $name -> bit
    if {[string match cmd_data* $name]} { return [expr {$bit / 72}] }
    return $bit
  }
} else {
  set west_end [expr {$die_x0 + 0.1 * ($die_x1 - $die_x0)}]
  set rules {
    {req_*       north {}}
    {cpl_*       north {}}
    {ahb_*       north {$x < $west_end}}
    {scan_*      north {}}
    {ctl_clk     north {abs($x - $die_xc) < 2.0}}
    {ctl_rst_n   north {abs($x - $die_xc) < 5.0}}
    {cmd_*       south {[under_own_partition $name $x]}}
  }
  # Link l belongs to partition l / 2, and data bit b to partition b / 144
  proc under_own_partition {name x} {
    global spans
    regexp {\[([0-9]+)\]} $name -> bit
    set partition [expr {[string match cmd_data* $name] ? $bit / 144 : $bit / 2}]
    set span [lindex $spans $partition]
    expr {$x >= [lindex $span 0] && $x <= [lindex $span 1]}
  }
}

set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set place [pin_place $bterm]
  if {$place eq ""} { miss "port $name has no pin"; continue }
  lassign $place x y layer
  if {$layer ne $pin_layer} { miss "port $name on $layer, expected $pin_layer" }
  foreach rule $rules {
    lassign $rule pattern side condition
    if {![string match $pattern $name]} { continue }
    set actual [side_of $x $y]
    if {$actual ne $side} {
      miss [format "port %s on the %s edge (%.2f %.2f), expected %s" $name $actual $x $y $side]
    } elseif {$condition ne "" && ![expr $condition]} {
      miss [format "port %s at x %.2f breaks {%s}" $name $x $condition]
    }
    incr checked
    break
  }
}
pass "$checked ports checked against their sides"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Follows a net through buffers and inverters, which repair may have put
# on a chain, to the scan input or the port that it reaches. Repair also
# takes the clock inverters (CKINVDC) as data inverters.
proc repeater {inst} {
  regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]
}

proc next_on_chain {net} {
  set queue [list $net]
  set visited {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $visited [$current getName]]} { continue }
    dict set visited [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return {none {}}
}

set expected_chains 0
foreach {clock count} $scan_chains { incr expected_chains $count }
set on_chain 0
for {set chain 0} {$chain < $expected_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[[expr {$scan_in_offset + $chain}]\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { miss "chain $chain has no scan input"; continue }
  set net [$port getNet]
  set length 0
  set last ""
  set out ""
  set seen {}
  while {1} {
    lassign [next_on_chain $net] kind found
    if {$kind eq "port"} { set out $found; break }
    if {$kind ne "flop" || [dict exists $seen [$found getName]]} { break }
    dict set seen [$found getName] 1
    incr length
    set last $found
    set net [[$found findITerm QN] getNet]
    if {$net eq "NULL"} { break }
  }
  set expected_out "scan_out\[[expr {$scan_out_offset + $chain}]\]"
  if {$length == 0} {
    miss "chain $chain holds no flop"
  } elseif {$length > $chain_limit} {
    miss "chain $chain holds $length flops, at most $chain_limit"
  } elseif {$out ne $expected_out} {
    miss "chain $chain ends at '$out', expected $expected_out"
  } else {
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$last getName]]} { miss "chain $chain ends on synchronizer stage [$last getName]" }
    }
  }
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops > 0} { miss "$plain_flops flops are not scan flops" }
if {$on_chain != $scan_flops} {
  miss "$on_chain of $scan_flops scan flops are on the $expected_chains chains"
} else {
  pass "$scan_flops scan flops on $expected_chains chains of at most $chain_limit"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set limit [dict get $layer_limit $level]
set highest [lindex [split $signal_layers -] end]
set tech [ord::get_db_tech]
if {[[$tech findLayer $highest] getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
  miss "signal layers $signal_layers reach above $limit"
} else {
  pass "signal layers $signal_layers"
}
# Routed signal wires, read from the DEF's NETS section
set high_wires 0
set limit_level [[$tech findLayer $limit] getRoutingLevel]
set stream [open $def_file]
set in_nets 0
set net_name ""
set counted ""
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS\s} $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }
  if {!$in_nets} { continue }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net_name $name }
  if {$net_name ne $counted && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      incr high_wires
      set counted $net_name
    }
  }
}
close $stream
if {$high_wires > 0} { miss "$high_wires signal nets are routed above $limit" }

# At the top, each partition must block M1 to M5 over its whole area
if {$level eq "adu_top"} {
  set master [[ord::get_db] findMaster $partition_master]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    set width  [expr {[$obstruction xMax] - [$obstruction xMin]}]
    set height [expr {[$obstruction yMax] - [$obstruction yMin]}]
    if {$layer ne "NULL" && $width == [$master getWidth] && $height == [$master getHeight]} {
      lappend blocked [$layer getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $blocked} { miss "partition abstract leaves $layer open for the top" }
  }
  foreach layer {M6 M7} {
    if {$layer in $blocked} { miss "partition abstract blocks $layer, which the top crosses on" }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
