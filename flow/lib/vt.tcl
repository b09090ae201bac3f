# ----------------------------------------------------------------------
# vt.tcl   SLVT swaps on near-critical paths
# ----------------------------------------------------------------------

# Share of SLVT among logic instances, in percent. Fill, tap and decap
# cells and the macros are left out, tie and spare cells stay in, as in
# the cell report.
proc slvt_logic_share {} {
  set logic 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} { continue }
    if {[regexp {^(FILLER|FILLERxp5|DECAP|TAPCELL)} $master]} { continue }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  if {$logic == 0} { error "vt: no logic instances" }
  return [list $slvt $logic [expr {100.0 * $slvt / $logic}]]
}

proc approved_masters {} {
  global approved_cells
  set stream [open $approved_cells]
  set approved {}
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} { dict set approved $name 1 }
  }
  close $stream
  return $approved
}

# Swaps the RVT and LVT cells on setup paths at the slow corner that have
# less than margin ps of slack to their SLVT twins of the same size, worst
# path first, until the logic share reaches the plan's ceiling. The twins
# have the same footprint and pins, so nothing moves and no wire changes.
# Registers are swapped only when swap_registers is set, since a faster
# clock-to-output eats hold slack at FF. Returns the count swapped.
proc swap_to_slvt {stage margin ceiling {swap_registers 0}} {
  global results_dir
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set approved [approved_masters]
  lassign [slvt_logic_share] slvt logic share
  set before $share
  set budget [expr {int(floor($ceiling * $logic / 100.0)) - $slvt}]

  set candidates {}
  set order {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                 -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} { continue }
      if {[get_property $pin direction] ne "output"} { continue }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $candidates $name]} { continue }
      dict set candidates $name $slack
      lappend order $name
    }
  }

  set swapped 0
  set skipped 0
  foreach name $order {
    if {$swapped >= $budget} {
      incr skipped
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set master [$inst getMaster]
    if {[$master isSequential] && !$swap_registers} { continue }
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] - base]} { continue }
    if {[$inst isDoNotTouch]} { continue }
    set twin ${base}_ASAP7_75t_SL
    if {![dict exists $approved $twin]} { continue }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != [$master getWidth]} { continue }
    $inst swapMaster $twin_master
    incr swapped
  }

  lassign [slvt_logic_share] slvt logic share
  set stream [open $results_dir/$stage.vt w]
  puts $stream [format "%-24s %.1f" vt_margin_ps $margin]
  puts $stream [format "%-24s %d" vt_path_cells [llength $order]]
  puts $stream [format "%-24s %d" vt_swapped $swapped]
  puts $stream [format "%-24s %d" vt_left_at_ceiling $skipped]
  puts $stream [format "%-24s %.2f" slvt_logic_share_before $before]
  puts $stream [format "%-24s %.2f" slvt_logic_share $share]
  puts $stream [format "%-24s %d" slvt_instances $slvt]
  puts $stream [format "%-24s %d" logic_instances $logic]
  close $stream
  puts [format "vt %s: %d cells on paths under %.1f ps, %d swapped to SLVT, SLVT %.2f%% -> %.2f%% of logic" \
          $stage [llength $order] $margin $swapped $before $share]
  return $swapped
}
