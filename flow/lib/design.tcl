# ----------------------------------------------------------------------
# design.tcl   Kit, design and stage database loading
# ----------------------------------------------------------------------

set flow_dir     [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set level        $::env(LEVEL)
set results_dir  $::env(RESULTS_DIR)
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set_thread_count $threads

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

proc kit_liberty {corner} {
  global platform_dir
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  return $files
}

proc read_views {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs macro_libs block_lefs block_libs
  read_lef -tech $tech_lef
  foreach lef $cell_lefs { read_lef -library $lef }
  foreach lef [concat $macro_lefs $block_lefs] { read_lef -library $lef }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] { read_liberty -corner $corner $lib }
    foreach lib $macro_libs { read_liberty -corner $corner $lib }
    if {[dict exists $block_libs $corner]} {
      foreach lib [dict get $block_libs $corner] { read_liberty -corner $corner $lib }
    }
  }
}

# ----------------------------------------------------------------------
# Constraints, wires and cell choice
# ----------------------------------------------------------------------

# Every library cell that the approved list leaves out is barred from the
# steps, and so are the cells that the level keeps away from repair.
proc apply_cell_rules {} {
  global approved_cells repair_dont_use
  if {![file readable $approved_cells]} {
    error "approved cell list $approved_cells is missing"
  }
  set stream [open $approved_cells]
  set approved {}
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} { dict set approved $name 1 }
  }
  close $stream

  set barred {}
  foreach cell [get_lib_cells */*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![dict exists $approved $name]} { lappend barred $name }
  }
  set_dont_use [lsort -unique $barred]
  set_dont_use $repair_dont_use
}

proc read_constraints {sdc} {
  global platform_dir
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  # The kit prices clock wires at 51 ohm/um, but the trees run on M5 (19)
  set_wire_rc -clock -layer M5
  apply_cell_rules
}

# Settings that belong to one place-and-route tool stay out of the flow and
# are sourced from the file that the make include names.
proc run_tool_settings {stage} {
  set ::stage $stage
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc open_stage {name} {
  global results_dir
  read_views
  read_db $results_dir/$name.odb
}

proc save_stage {name} {
  global results_dir
  write_db  $results_dir/$name.odb
  write_def $results_dir/$name.def
}

proc report_stage {name} {
  global results_dir
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set area 0.0
  set cells 0
  set taps 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    switch [$master getType] {
      CORE_WELLTAP { incr taps }
      BLOCK        {}
      default      { incr cells }
    }
  }
  set stream [open $results_dir/$name.summary w]
  puts $stream [format "%-16s %s" stage $name]
  puts $stream [format "%-16s %d" cells $cells]
  puts $stream [format "%-16s %d" taps $taps]
  puts $stream [format "%-16s %d" fill $fill]
  puts $stream [format "%-16s %.1f" core_area_um2 $core_area]
  puts $stream [format "%-16s %.1f" utilization_pct [expr {100.0 * $area / $core_area}]]
  close $stream
}

# Setup slack and TNS at the slow corner, hold slack at the fast corner,
# clock figures once the tree is built, and the worst paths of both
proc report_stage_timing {name clocks} {
  global results_dir
  set stream [open $results_dir/$name.timing w]
  puts $stream [format "%-20s %.1f" wns_ps [worst_slack -max -corner slow]]
  puts $stream [format "%-20s %.1f" tns_ps [total_negative_slack -max -corner slow]]
  puts $stream [format "%-20s %.1f" hold_wns_ps [worst_slack -min -corner fast]]
  puts $stream [format "%-20s %.1f" hold_tns_ps [total_negative_slack -min -corner fast]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock $clocks {
      dict for {corner figures} [clock_figures $clock] {
        dict with figures {
          puts $stream [format "%-28s %.1f" ${clock}_insertion_${corner}_ps $mean]
          puts $stream [format "%-28s %.1f" ${clock}_earliest_${corner}_ps $min]
          puts $stream [format "%-28s %.1f" ${clock}_latest_${corner}_ps $max]
          puts $stream [format "%-28s %.1f" ${clock}_skew_${corner}_ps $spread]
        }
      }
    }
    # Earliest and latest arrival at every register, those inside blocks
    # by their timing views, derates included
    file delete -force $results_dir/$name.clock
    foreach corner {slow fast} {
      report_clock_latency -include_internal_latency -corner $corner -digits 1 \
        >> $results_dir/$name.clock
    }
  }
  close $stream
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
    > $results_dir/$name.paths
  report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} \
    > $results_dir/$name.hold_paths
}

# Markers left in a router violation report
proc count_route_markers {report_file} {
  if {![file exists $report_file]} { return 0 }
  set stream [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Signal nets named in a detailed-route marker report
proc route_marker_nets {report_file} {
  set names {}
  if {![file exists $report_file]} { return $names }
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} { continue }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name in {VDD VSS}} { continue }
      if {$name ni $names} { lappend names $name }
    }
  }
  close $stream
  return $names
}
