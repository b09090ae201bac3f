# ----------------------------------------------------------------------
# eco.tcl   Timing ECO on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib design.tcl]
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/vt.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl
set eco_flat_targets {}
source $flow_dir/$level/eco.tcl
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}

open_stage routed
set ::clock_tree_built 1
read_constraints $sdc_file
run_tool_settings eco

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# A pin or, for the ends of port paths, a port
proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "eco: $name is neither a pin nor a port" }
  return $pin
}

# Endpoints under a slack target, each once, worst first
proc slack_targets {delay corner target} {
  set pins {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $target \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $pins $pin]} {
      dict set pins $pin [get_property $end slack]
    }
  }
  return $pins
}

# Pins that miss an electrical limit, read from the timer's violator
# report. A VIOLATED line that does not parse stops the stage, and the
# count must agree with the timer's own.
proc limit_targets {kind} {
  global results_dir
  set file $results_dir/eco_$kind.rpt
  report_check_types -$kind -violators -no_line_splits > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set pins {}
  foreach line [split $report \n] {
    if {![string match "*VIOLATED*" $line]} { continue }
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line - pin slack]} {
      error "eco: cannot read the $kind line '$line'"
    }
    dict set pins $pin $slack
  }
  set counted [sta::${kind}_violation_count]
  if {$counted != [dict size $pins]} {
    error "eco: $kind report lists [dict size $pins] pins, the timer counts $counted"
  }
  return $pins
}

proc find_targets {} {
  global eco_setup_target eco_hold_target eco_flat_targets
  set targets [dict create \
    setup       [slack_targets max slow $eco_setup_target] \
    hold        [slack_targets min fast $eco_hold_target] \
    slew        [limit_targets max_slew] \
    capacitance [limit_targets max_capacitance] \
    fanout      [limit_targets max_fanout]]
  # Hold misses that only the flat timing of the whole block sees
  set flat {}
  foreach {pin slack} $eco_flat_targets {
    pin_object $pin
    dict set flat $pin $slack
  }
  dict set targets flat $flat
  return $targets
}

proc report_targets {when targets} {
  set counts {}
  dict for {kind pins} $targets {
    lappend counts "$kind [dict size $pins]"
  }
  puts "eco $when: [join $counts {, }]"
  puts "eco $when: setup [format %.1f [worst_slack -max -corner slow]] ps,\
    hold [format %.1f [worst_slack -min -corner fast]] ps"
}

proc extracted_timing {name} {
  global platform_dir results_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/$name.spef
  }
}

# Timing of the routed layout on its extracted wires, the same at both
# corners as in the final stage
extracted_timing eco_routed

# SLVT swaps keep every footprint and wire, so the hold targets below are
# found on the swapped cells.
set swapped [swap_to_slvt eco $vt_margin $vt_ceiling]

set targets [find_targets]
report_targets before $targets

set open 0
dict for {kind pins} $targets { incr open [dict size $pins] }
if {$open == 0} {
  if {$swapped} {
    puts "eco: nothing to mend after the SLVT swaps, which are saved with the routing as it is"
    save_stage eco
  } else {
    puts "eco: nothing to mend, the routed database is passed on unchanged"
    # A copy keeps the routed database's time, which make would take as
    # older than this stage's inputs.
    foreach kind {odb def} {
      file copy -force $results_dir/routed.$kind $results_dir/eco.$kind
      file mtime $results_dir/eco.$kind [clock seconds]
    }
  }
  set stream [open $results_dir/eco.changes w]
  puts $stream [format "%-20s %d" eco_cells_vt_swapped $swapped]
  puts $stream [format "%-20s %d" eco_cells_added 0]
  puts $stream [format "%-20s %d" eco_cells_resized 0]
  puts $stream [format "%-20s %d" eco_cells_moved 0]
  puts $stream [format "%-20s %d" eco_nets_rerouted 0]
  close $stream
  file copy -force $results_dir/routed.route $results_dir/eco.route
  report_stage_timing eco $clock_ports
  exit
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------

# A database that an earlier ECO has filled gives up its fill, which the
# end of this stage puts back. Every placed cell is locked, so that
# legalization moves only the cells that this stage adds or resizes.
remove_fillers
set locked {}
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}

global_route -start_incremental

set added {}
set resized {}
set touched_nets {}

proc touch_instance {inst} {
  global touched_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] 1 }
  }
}

# Hold: delay cells in front of the endpoint, one at a time, while its
# setup slack keeps the setup target
foreach kind {hold flat} {
  dict for {pin slack} [dict get $targets $kind] {
    for {set step 0} {$step < $eco_hold_cells_max} {incr step} {
      set hold_slack [get_property [pin_object $pin] slack_min]
      set setup_slack [get_property [pin_object $pin] slack_max]
      if {$kind eq "hold" && $hold_slack >= $eco_hold_target} { break }
      if {$kind eq "flat" && $step > 0} { break }
      if {$setup_slack < $eco_setup_target + $eco_hold_cell_delay} {
        puts "eco: $pin keeps its hold miss, setup slack $setup_slack ps leaves no room"
        break
      }
      set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins [pin_object $pin] \
                    -buffer_name eco_hold -net_name eco_hold_net]
      set inst [$block findInst [get_full_name $buffer]]
      lappend added $inst
      touch_instance $inst
    }
  }
}

# Setup, slew and capacitance: a larger size of the same cell
proc next_size {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)x(p?[0-9]+(p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $master - family - - vt]} {
    return ""
  }
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_width 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x(p?\[0-9\]+(p\[0-9\]+)?f?)_ASAP7_75t_$vt\$" $name]} { continue }
    if {[get_property $cell dont_use]} { continue }
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [$other getWidth] <= $width} { continue }
    if {$best eq "" || [$other getWidth] < $best_width} {
      set best $name
      set best_width [$other getWidth]
    }
  }
  return $best
}

proc upsize {inst} {
  global resized eco_delay_cells
  if {[lsearch -exact $resized $inst] >= 0} { return 0 }
  if {[string match $eco_delay_cells [[$inst getMaster] getName]]} { return [swap_delay_cell $inst] }
  set bigger [next_size $inst]
  if {$bigger eq ""} { return 0 }
  replace_cell [$inst getName] $bigger
  lappend resized $inst
  touch_instance $inst
  return 1
}

# Hold cells that repair put in on estimated wires can be more than the
# extracted wires need: on the top's link outputs the estimate priced the
# clock trunks at 1.7 times their extracted load, and a path kept 158 ps
# of hold slack with a setup miss of 49 ps. A delay cell on a setup miss,
# or driving a slew or load miss, is swapped for a plain buffer, and the
# swap is taken back if the worst hold slack falls under the target. The
# next size of a delay cell is a slower one, so they are never upsized.
proc swap_delay_cell {inst} {
  global resized eco_delay_cells eco_fast_buffer eco_hold_target
  set old_master [[$inst getMaster] getName]
  if {![string match $eco_delay_cells $old_master] || [lsearch -exact $resized $inst] >= 0} { return 0 }
  replace_cell [$inst getName] $eco_fast_buffer
  if {[worst_slack -min -corner fast] < $eco_hold_target} {
    replace_cell [$inst getName] $old_master
    return 0
  }
  lappend resized $inst
  touch_instance $inst
  return 1
}

# Swaps go on until the endpoint has the swap margin beyond the target.
dict for {pin slack} [dict get $targets setup] {
  set path [lindex [find_timing_paths -to [pin_object $pin] -path_delay max -corner slow] 0]
  foreach point [get_property $path points] {
    if {[get_property [pin_object $pin] slack_max] >= $eco_setup_target + $eco_swap_margin} { break }
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} { continue }
    swap_delay_cell [$block findInst [get_full_name [get_cells -of_objects $point_pin]]]
  }
}

dict for {pin slack} [dict get $targets setup] {
  set path [lindex [find_timing_paths -to [pin_object $pin] -path_delay max -corner slow] 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] ne "output" || [get_property $point_pin is_port]} { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $point_pin]]]
    if {[[$inst getMaster] isSequential]} { continue }
    upsize $inst
  }
}
foreach kind {slew capacitance} {
  dict for {pin slack} [dict get $targets $kind] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      upsize $inst
    }
  }
}
if {[dict size [dict get $targets fanout]]} {
  puts "eco: [dict size [dict get $targets fanout]] fanout misses are left, since sizing does not mend them"
}

# ----------------------------------------------------------------------
# Legal places and routes of the changed nets
# ----------------------------------------------------------------------

foreach inst $resized { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Cells that stand elsewhere than before: only resized ones may
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} { continue }
  if {[dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} { continue }
  if {[lsearch -exact $resized $inst] < 0} { error "eco: unchanged cell $name has moved" }
  incr moved
}

foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/eco.drc -top_routing_layer $route_top_layer -verbose 1

filler_placement $filler_masters
global_connect

set stream [open $results_dir/eco.changes w]
puts $stream [format "%-20s %d" eco_cells_vt_swapped $swapped]
puts $stream [format "%-20s %d" eco_cells_added [llength $added]]
puts $stream [format "%-20s %d" eco_cells_resized [llength $resized]]
puts $stream [format "%-20s %d" eco_cells_moved $moved]
puts $stream [format "%-20s %d" eco_nets_rerouted [dict size $touched_nets]]
close $stream
set stream [open $results_dir/eco.route w]
puts $stream [format "%-20s %d" router_violations [count_route_markers $results_dir/eco.drc]]
close $stream

report_stage eco
save_stage eco

# Counts after, on the new extraction
extracted_timing eco_after
report_targets after [find_targets]
report_stage_timing eco $clock_ports
