# ----------------------------------------------------------------------
# spares.tcl   Spare cell groups, their ties and placement
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

# Kind, cell and count. A full group can take a small register change of
# about a dozen gates and one flop; a buffer group mends repeaters and
# hold where a region holds no registers.
set spare_groups_full {
  inv    INVx2_ASAP7_75t_R     2
  buf    BUFx2_ASAP7_75t_R     2
  nand2  NAND2x1_ASAP7_75t_R   2
  nor2   NOR2x1_ASAP7_75t_R    2
  nand3  NAND3x1_ASAP7_75t_R   1
  nor3   NOR3x1_ASAP7_75t_R    1
  aoi22  AOI22x1_ASAP7_75t_R   1
  oai22  OAI22x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R    1
  flop   SDFHx1_ASAP7_75t_R    1
}
set spare_groups_buffer {
  buf    BUFx2_ASAP7_75t_R     2
  inv    INVx2_ASAP7_75t_R     2
}
set spare_tie_low  TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Each input waits at the value that lets its gate serve as the smaller
# gate of its kind once some inputs are lifted: high on NAND and OAI,
# low elsewhere. A NAND3 then serves as a NAND2, an AOI22 as a NAND2.
set spare_high_inputs {nand2 nand3 oai22}

# ----------------------------------------------------------------------
# Queries on the placed database
# ----------------------------------------------------------------------

proc dbu_per_um {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# Median location, in um, of the registers whose names match pattern
proc register_median {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { error "no registers match $pattern" }
  set middle [expr {[llength $xs] / 2}]
  set dbu [dbu_per_um]
  list [expr {[lindex [lsort -integer $xs] $middle] / double($dbu)}] \
       [expr {[lindex [lsort -integer $ys] $middle] / double($dbu)}]
}

# Location, in um, of the register matching pattern nearest to (x, y) um
proc nearest_register {pattern x y} {
  set dbu [dbu_per_um]
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [inst_center $inst] cx cy
    set cx [expr {$cx / double($dbu)}]
    set cy [expr {$cy / double($dbu)}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
  }
  if {$best eq ""} { error "no registers match $pattern" }
  lrange $best 1 2
}

# The clock port that drives most of the count registers nearest to
# (x, y) um, so that a spare flop joins the tree of its neighbours. Before
# the tree is built, a register's clock net is its clock port's net.
proc nearby_clock {x y count} {
  set dbu [dbu_per_um]
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { continue }
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { continue }
    lassign [inst_center $inst] cx cy
    set dx [expr {$cx / double($dbu) - $x}]
    set dy [expr {$cy / double($dbu) - $y}]
    lappend keyed [list [expr {$dx * $dx + $dy * $dy}] [[lindex [$net getBTerms] 0] getName]]
  }
  set votes [dict create]
  foreach item [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] {
    dict incr votes [lindex $item 1]
  }
  if {[dict size $votes] == 0} { error "no clocked registers near ($x, $y)" }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

# Boxes, in um, of the hardened blocks and macros widened by their halo
proc blocked_boxes {halo_x halo_y} {
  set dbu [dbu_per_um]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
                        [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
  }
  return $boxes
}

# Moves a point that falls on a macro out past the nearest edge, so that
# legalization does not have to carry a group across the macro.
proc clear_of_boxes {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
                    [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
                    [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Creates one group at (x, y) um. Every gate input and the flop's data
# input go to one of the group's tie cells; gate outputs stay open. The flop
# hangs on the net of clock_port and on the scan enable, and the chain
# stitch gives it its scan input. Cells are set out in two rows around
# the point, and legalization then finds them sites.
proc add_spare_group {name kind x y clock_port enable_port} {
  global spare_groups_full spare_groups_buffer spare_tie_low spare_tie_high spare_high_inputs
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [dbu_per_um]
  set contents [expr {$kind eq "full" ? $spare_groups_full : $spare_groups_buffer}]

  set tie_net [odb::dbNet_create $block ${name}_tie]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  if {$kind eq "full"} {
    set high_net [odb::dbNet_create $block ${name}_tie_hi]
    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tiehi]
    [$high findITerm H] connect $high_net
    lappend cells $high
  }

  foreach {part master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${part}_$index]
      lappend cells $inst
      if {$part eq "flop"} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect [[$block findBTerm $enable_port] getNet]
        set clock_net [[$block findBTerm $clock_port] getNet]
        if {$clock_net eq "NULL"} { error "clock port $clock_port has no net" }
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      set net [expr {$part in $spare_high_inputs ? $high_net : $tie_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
    }
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set start [expr {round($x * $dbu) - $width / 4}]
  set along $start
  set row 0
  foreach inst $cells {
    if {$row == 0 && $along - $start > $width / 2} {
      set along $start
      set row 1
    }
    $inst setLocation $along [expr {round($y * $dbu) + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr along [[$inst getMaster] getWidth]
  }
  return [llength $cells]
}

# Spare gates and tie cells are kept from every later repair. Flops are
# only fixed in place, because the tree builder stops on a flop that is
# dont_touch.
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie* [$net getName]]} { $net setDoNotTouch 1 }
  }
  return $count
}

proc write_spare_report {groups file_name} {
  set dbu [dbu_per_um]
  set block [ord::get_db_block]
  set stream [open $file_name w]
  puts $stream [format "%-18s %-7s %-8s %9s %9s  %s" group kind clock x_um y_um cells]
  foreach group $groups {
    lassign $group name kind x y clock
    set members 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
      if {![string match ${name}_* [$inst getName]]} { continue }
      lassign [inst_center $inst] cx cy
      incr sum_x $cx
      incr sum_y $cy
      incr members
    }
    puts $stream [format "%-18s %-7s %-8s %9.2f %9.2f  %d" $name $kind [expr {$clock eq "" ? "-" : $clock}] \
      [expr {$sum_x / double($members) / $dbu}] [expr {$sum_y / double($members) / $dbu}] $members]
  }
  close $stream
}

# Gives each spare flop again the clock of most of its count nearest
# registers, after placement has moved them, and returns the count of
# flops whose clock changed.
proc revote_spare_clocks {count} {
  set block [ord::get_db_block]
  set dbu   [dbu_per_um]
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} { error "spare flop [$inst getName] has no clock port" }
    set current [[lindex [$net getBTerms] 0] getName]
    lassign [inst_center $inst] x y
    set wanted [nearby_clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
    if {$wanted eq $current} { continue }
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm $wanted] getNet]
    puts "spare flop [$inst getName]: $current to $wanted"
    incr changed
  }
  return $changed
}
