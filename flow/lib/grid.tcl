# ----------------------------------------------------------------------
# grid.tcl   Supply nets and power grids of both levels
# ----------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid: M1 and M2 rails under the rows, M5 straps as the
# block's supply pins, and the macros' M4 rails joined to those straps
proc build_partition_grid {macro_masters strap_width strap_pitch} {
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}

  pdngen
  trim_even_m4_via_pads
}

# Where a strap covers only the end of a macro's 96 nm M4 supply pin,
# pdngen joins them with a via whose M4 pad takes the pin's whole height.
# The macros' layouts are empty, so that pad stands alone in the GDS, and
# the deck forbids an M4 height that is an even multiple of the layer's
# minimum width (rule M4.W.3: 48, 96, ... nm). Each such via is replaced
# by a copy whose M4 pad is the largest odd multiple that fits in the old
# one, centred as before; cuts and M5 are unchanged. Run record R12.
proc trim_even_m4_via_pads {} {
  set block [ord::get_db_block]
  set m4 [[$block getTech] findLayer M4]
  set min_w [$m4 getWidth]
  set swaps {}
  foreach via [$block getVias] {
    set boxes [$via getBoxes]
    set trim 0
    foreach b $boxes {
      if {[$b getTechLayer] ne "NULL" && [[$b getTechLayer] getName] eq "M4"} {
        set h [expr {[$b yMax] - [$b yMin]}]
        if {$h % (2 * $min_w) == 0} { set trim 1 }
      }
    }
    if {!$trim} { continue }
    set new [odb::dbVia_create $block "[$via getName]_m4odd"]
    foreach b $boxes {
      set l [$b getTechLayer]
      set y0 [$b yMin]
      set y1 [$b yMax]
      if {[$l getName] eq "M4"} {
        set h [expr {$y1 - $y0}]
        set n [expr {$h / $min_w - 1}]
        set yc [expr {($y0 + $y1) / 2}]
        set y0 [expr {$yc - $n * $min_w / 2}]
        set y1 [expr {$yc + $n * $min_w / 2}]
      }
      odb::dbBox_create $new $l [$b xMin] $y0 [$b xMax] $y1
    }
    dict set swaps $via $new
  }
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || ![dict exists $swaps $via]} { continue }
        lassign [$sbox getViaXY] x y
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire [dict get $swaps $via] $x $y $shape
        incr count
      }
    }
  }
  puts "grid: [dict size $swaps] via kinds with an even M4 pad height, $count vias replaced"
}

# Top grid: rails and M5 straps for the top's own rows, M6 and M7 across
# the whole die, M8 and M9 for the bumps, and each partition's M5 straps
# joined from the M6 straps that cross it
proc build_top_grid {partition_master partition_m6_offset} {
  connect_supplies

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
  # Outside the partitions the M6 straps feed only the top's own cells,
  # about 17.5 mW, so they stand at the M7 pitch. In the band the last
  # gcells over capacity had M2, M4 and M6 all full, and straps at 5.4 um
  # took an eighth of its M6 tracks (run record R15).
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
  # M8 and M9 carry all eight partitions' current from the bumps, so their
  # straps take the layers' 2.0 um maximum width at the 1.0 um spacing of
  # wide metal.
  add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 0.5
  add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 0.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # V6 and V8 arrays at the default cut pitch break the deck's spacing rules
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # The core's M6 straps stop at the partitions. Over them, M6 straps at
  # twice the core's density take each partition's current down to its M5
  # straps, so that its supply pins are never far from a V5 array, and
  # leave three quarters of M6 to the top's long buses. The band keeps the
  # core's pitch for its own routing (run record R09).
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 \
    -offset $partition_m6_offset
  add_pdn_connect -grid partitions -layers {M5 M6}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

  pdngen
  # One rail stack in three strap columns (run records R14 and R15)
  thin_rail_stacks 5.4 0.3 3
}

# Each via stack from a rail to an M5 strap of the top puts an M4 pad on
# the rail, and a strap column crossed every rail with one, which took the
# M4 tracks that the band's horizontal wires need there (global-route
# overflow on single gcells of those columns, run records R10 and R12).
# Each rail keeps its stack at every $every-th strap column, shifted by
# one column from rail to rail of the same net, so that each column keeps
# one stack in $every and each rail is fed every $every strap pitches. A
# rail segment that crosses too few columns to keep one keeps all its
# stacks. The M3 and M4 patches of a removed stack go with it.
proc thin_rail_stacks {strap_pitch strap_offset every} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set x0 [[$block getCoreArea] xMin]
  set pitch [expr {round($strap_pitch * $dbu)}]
  set offset [expr {round($strap_offset * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed 0
  set kept 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    # Rail segments on M2, and the stacks that stand on each
    set rails {}
    set stacks {}
    set pads {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL" || ![regexp {^VIA(23|34|45)_} [$via getName]]} { continue }
          lassign [$sbox getViaXY] x y
          dict lappend stacks "$x $y" $sbox
        } elseif {[[$sbox getTechLayer] getName] eq "M2"} {
          lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[[$sbox getTechLayer] getName] in {M3 M4}} {
          lappend pads $sbox
        }
      }
    }
    set on_rail {}
    dict for {xy sboxes} $stacks {
      lassign $xy x y
      set found ""
      foreach r $rails {
        lassign $r rx0 ry0 rx1 ry1
        if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} { set found $r; break }
      }
      if {$found eq ""} { error "thin_rail_stacks: stack at $x $y on no M2 rail of $name" }
      dict lappend on_rail $found $xy
    }
    # The M3 and M4 patches that pdngen adds to a stack for minimum area
    foreach sbox $pads {
      set xc [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set yc [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {[dict exists $stacks "$xc $yc"]} {
        dict lappend stacks "$xc $yc" $sbox
      } else {
        error "thin_rail_stacks: [[$sbox getTechLayer] getName] shape of $name at $xc $yc belongs to no stack"
      }
    }
    dict for {rail points} $on_rail {
      set drop {}
      foreach xy $points {
        lassign $xy x y
        set column [expr {($x - $x0 - $offset + $pitch / 4) / $pitch}]
        set row [expr {$y / (2 * $row_height)}]
        if {($column + $row) % $every} { lappend drop $xy }
      }
      # A rail segment that would lose every stack keeps them all
      if {[llength $drop] == [llength $points]} { set drop {} }
      foreach xy $drop {
        foreach sbox [dict get $stacks $xy] { odb::dbSBox_destroy $sbox }
      }
      incr removed [llength $drop]
      incr kept [expr {[llength $points] - [llength $drop]}]
    }
  }
  puts "grid: $kept rail via stacks kept, $removed removed"
  if {$kept == 0 || $removed == 0} {
    error "thin_rail_stacks found no stacks to thin"
  }
}
