# ----------------------------------------------------------------------
# scan.tcl   Scan flop swap, stitch by location, enable tree
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Replaces each plain rising-edge flop by the scan flop of the same drive
# and threshold. The scan flop has only QN, so a flop with Q gets an
# inverter behind it. Clock gates and macros are left as they are.
proc scan_swap {enable_port inverter_master} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} { error "scan enable port $enable_port has no net" }
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $old_master -> inverted drive vt]} {
      continue
    }
    set drive [expr {min($drive, 4)}]
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no scan flop for $old_master" }

    set name  [$inst getName]
    set d     [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    [$flop findITerm D]   connect $d
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE]  connect $enable
    if {$inverted eq "N"} {
      if {$out ne "NULL"} { [$flop findITerm QN] connect $out }
    } else {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_master] ${name}_q]
      [$inverter findITerm A] connect $inverted_net
      if {$out ne "NULL"} { [$inverter findITerm Y] connect $out }
    }
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops along a serpentine over horizontal bands of band_height
# (database units), west to east in even bands and back in odd ones.
proc serpentine_order {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] { lappend ordered $item }
  set ordered [lsort -integer -index 0 $ordered]
  set result {}
  foreach item $ordered { lappend result [lindex $item 2] }
  return $result
}

# Moves a synchronizer's first stage off the end of a chain, so that the
# chain's output never comes straight from a metastable stage.
proc keep_first_stage_off_end {chain patterns} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set first_stage 1 }
    }
    if {!$first_stage} { break }
  }
  if {$index < 0} { error "chain holds only synchronizer first stages" }
  if {$index == $last} { return $chain }
  set flop  [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $flop]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Drives an output port from a new net. The old driver goes when nothing
# else reads it (RTL ties the scan outputs low until they are stitched).
proc move_output_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} { error "no port $port_name" }
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} { return }
  set loads 0
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0} {
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $old
  }
}

# Cuts the flops of each clock into chains by location and joins them.
# chain_plan lists clock and chain count pairs; chains are numbered in
# that order from the given port offsets.
proc scan_stitch {chain_plan in_offset out_offset max_length first_stage_patterns report_file} {
  set report [open $report_file w]
  puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first and last flop"]
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set all    [scan_flops]
  set placed 0
  set chain_index 0
  foreach {clock_name count} $chain_plan {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set total [llength $flops]
    if {$total > $count * $max_length} {
      # The chains are still built, so that the later stages run, and the
      # floorplan check fails on their length.
      puts "WARNING: $total $clock_name flops do not fit $count chains of $max_length"
    }
    set ordered [serpentine_order $flops [expr {round(5.4 * $dbu)}]]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last  [expr {($chain + 1) * $total / $count - 1}]
      set members [keep_first_stage_off_end [lrange $ordered $first $last] $first_stage_patterns]

      set in_port [$block findBTerm "scan_in\[[expr {$in_offset + $chain_index}]\]"]
      set in_net  [$in_port getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[[expr {$in_offset + $chain_index}]\]"]
        $in_port connect $in_net
      }
      set previous $in_net
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
      }
      move_output_port "scan_out\[[expr {$out_offset + $chain_index}]\]" $previous
      puts $report [format "%-6d %-8s %6d  %s  %s" $chain_index $clock_name [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr chain_index
      incr placed [llength $members]
    }
  }
  close $report
  if {$placed != [llength $all]} {
    error "[expr {[llength $all] - $placed}] scan flops are on no chain"
  }
}

# ----------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------

# Buffers the scan enable by location: each level groups the loads of the
# net along a serpentine into clusters of at most fanout pins, with one
# buffer at the centre of each, until the port drives few enough.
proc build_enable_tree {enable_port buffer_master fanout} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set net    [[$block findBTerm $enable_port] getNet]
  set level  0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $fanout} {
      puts "scan enable tree: $enable_port drives [llength $loads] loads after $level added levels"
      break
    }
    set keyed {}
    set band [expr {round(10.8 * $dbu * ($level + 1))}]
    foreach iterm $loads {
      lassign [inst_center [$iterm getInst]] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set cluster 0
    for {set first 0} {$first < [llength $keyed]} {incr first $fanout} {
      set members [lrange $keyed $first [expr {$first + $fanout - 1}]]
      set branch [odb::dbNet_create $block scan_enable_${level}_$cluster]
      set sum_x 0
      set sum_y 0
      foreach item $members {
        lassign $item row along x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
      }
      set buffer [odb::dbInst_create $block $master scan_enable_buf_${level}_$cluster]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr cluster
    }
    puts "scan enable tree: level $level, $cluster buffers"
    incr level
  }
}

# Takes every scan flop off its chain, so that scan_stitch can build the
# chains again. The scan outputs move with the new chains' last flops.
proc unstitch {} {
  foreach flop [scan_flops] {
    [$flop findITerm SI] disconnect
  }
}
