# ----------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top with its partitions
# ----------------------------------------------------------------------

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set chan_netlist $::env(FLAT_CHAN_NETLIST)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set chan_spef    $::env(FLAT_CHAN_SPEF)
set top_spef     $::env(FLAT_TOP_SPEF)
set sdc_file     $::env(FLAT_SDC)
set clock_mode   $::env(FLAT_CLOCKS)
set report_dir   $::env(FLAT_REPORT_DIR)
set skew_limit   $::env(FLAT_SKEW_LIMIT)

proc give_up {message} {
  puts "ERROR: $message"
  exit 2
}

proc must {args} {
  if {[catch {uplevel 1 $args} message]} { give_up $message }
}

foreach input [list $chan_netlist $top_netlist $chan_spef $top_spef $sdc_file] {
  if {![file readable $input]} { give_up "cannot read $input" }
}
if {$mode ni {func shift}} { give_up "unknown mode $mode" }
if {$corner ni {slow fast}} { give_up "unknown corner $corner" }
if {$clock_mode ni {propagated ideal}} { give_up "unknown clock mode $clock_mode" }
file mkdir $report_dir
set run ${mode}_${corner}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Liberty alone, without LEF, so that linking keeps the hierarchy and each
# partition takes its own parasitics by instance path.
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  must read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  must read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  must read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  must read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  must read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The macros have a typical view only, which the constraints derate by 10%
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  must read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

must read_verilog $chan_netlist
must read_verilog $top_netlist
must link_design adu_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "adu_chan"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  give_up "the top holds [llength $partitions] adu_chan instances, not 8"
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The constraints are read without the clock tree flag, so that every port
# delay counts from the clock edge. The port reference is set further down,
# once the extracted tree is timed.
set ::clock_tree_built 0
must read_sdc $sdc_file
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

must read_spef $top_spef
foreach partition $partitions {
  must read_spef -path $partition $chan_spef
}

# Tie cells and drivers without loads need no parasitics. Any other driver
# left without them means a parasitics file that does not fit the netlist.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} { continue }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  give_up "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

# ----------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, which sees the partitions as timing models. A mean
# over every register of the flat block would stand for an outside clock that
# the hand-off does not state, so the partitions' registers are left out.
# Each clock's reference is the top register nearest that mean.
proc in_partition {name} {
  expr {[lindex [split $name /] 0] in $::partitions}
}

proc nearest_register {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked {}
  dict for {pin time} $arrivals {
    lappend ranked [list [expr {abs($time - $mean)}] $pin]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  list $nearest $mean [dict size $arrivals]
}

set references {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set block_times {}
  set own_times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { continue }
    set name [get_full_name $pin]
    dict set block_times $name [expr {($early + $late) / 2.0}]
    if {![in_partition $name]} {
      dict set own_times $name [expr {($early + $late) / 2.0}]
    }
  }
  if {![dict size $own_times]} { give_up "no register of the top is clocked by $clock" }
  dict set references top $clock [nearest_register $own_times]
  dict set references block $clock [nearest_register $block_times]
}

# Every port delay is written out and set again against the reference pin
# of its clock. A delay that does not come back with that pin stops the run.
proc set_port_reference {reference file} {
  upvar #0 references references
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set delays {}
  set cleared {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (.*) \[get_ports \{(.*)\}\]$} $line -> kind options ports]} { continue }
    if {![regexp -- {-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
      error "a port delay without a clock: $line"
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $options {} options
    lappend delays $kind $clock $options $ports
    dict lappend cleared $kind,$clock {*}$ports
  }
  if {![llength $delays]} { error "the constraints set no port delay" }

  # Inputs first, since the SDC procedures refuse those in OpenSTA before
  # anything is unset
  foreach key [lsort [dict keys $cleared]] {
    lassign [split $key ,] kind clock
    unset_${kind}_delay -clock [get_clocks $clock] [get_ports [lsort -unique [dict get $cleared $key]]]
  }
  foreach {kind clock options ports} $delays {
    set pin [lindex [dict get $references $reference $clock] 0]
    eval "set_${kind}_delay $options -reference_pin \[get_pins {$pin}\] \[get_ports {$ports}\]"
  }

  write_sdc $file
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> kind clock]} { continue }
    set pin [lindex [dict get $references $reference $clock] 0]
    if {[string first " -reference_pin \[get_pins {$pin}\] " $line] < 0} {
      error "a port delay without the $reference reference: $line"
    }
    incr count
  }
  close $channel
  if {$count != [llength $delays] / 4} {
    error "[expr {[llength $delays] / 4}] port delays written out, $count set again"
  }
  return $delays
}

# Worst slack and path of the paths from and to the budgeted ports. Each
# search's path ends are read before the next search, which frees them in
# OpenSTA.
proc port_slack {delays side} {
  set ports {input {} output {}}
  foreach {kind clock options names} $delays {
    dict lappend ports $kind {*}$names
  }
  set worst {}
  foreach {kind direction} {input -from output -to} {
    if {![llength [dict get $ports $kind]]} { continue }
    set ends [find_timing_paths $direction [get_ports [lsort -unique [dict get $ports $kind]]] \
                -path_delay $side -group_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
      }
    }
  }
  return $worst
}

if {[catch {set_port_reference top $report_dir/${run}_ports.sdc} top_delays]} {
  give_up "cannot set the port reference: $top_delays"
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]
set port_slacks {}
dict set port_slacks top max [port_slack $top_delays max]
dict set port_slacks top min [port_slack $top_delays min]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${run}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${run}_hold.rpt
report_clock_latency -clocks ctl_clk -digits 1 > $report_dir/${run}_latency.rpt

# ----------------------------------------------------------------------
# Clock arrival across the hierarchy
# ----------------------------------------------------------------------

# Each register's arrival is the mean of its early and late arrival, so
# the OCV derates, which the slack already counts, stay out of the skew.
# Macros are clocked at their own pins and are left out.
set all_arrivals {}
foreach pin [all_registers -clock ctl_clk -edge_triggered -clock_pins] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { continue }
  dict set all_arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
}

set partition_arrivals {}
set top_arrivals {}
dict for {pin time} $all_arrivals {
  if {[in_partition $pin]} {
    dict set partition_arrivals $pin $time
  } else {
    dict set top_arrivals $pin $time
  }
}

# Registers behind the top's ctl_clk ports, in both levels
set port_inputs  [get_ports {req_valid req_data cmd_credit}]
set port_outputs [get_ports {req_ready cpl_credit cmd_valid cmd_data}]
set port_registers {}
set port_pins [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
                      [get_fanin -to $port_outputs -startpoints_only -flat]]
foreach pin $port_pins {
  # Ports that pass straight through have no instance
  if {[catch {get_cells -of_objects $pin} instance] || $instance eq ""} { continue }
  lappend port_registers [get_full_name $instance]
}
set port_arrivals {}
foreach register [lsort -unique $port_registers] {
  if {[dict exists $all_arrivals $register/CLK]} {
    dict set port_arrivals $register/CLK [dict get $all_arrivals $register/CLK]
  }
}

# ----------------------------------------------------------------------
# Ports against the mean over the whole block
# ----------------------------------------------------------------------

# Shown beside the judged figures and not judged. The SDC procedures refuse
# to move a port delay off a reference pin in OpenSTA, so there both lines
# stay unmeasured.
if {[catch {
  set delays [set_port_reference block $report_dir/${run}_ports_block.sdc]
  dict set port_slacks block max [port_slack $delays max]
  dict set port_slacks block min [port_slack $delays min]
} message]} {
  set block_error $message
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

proc spread {arrivals} {
  set times [lsort -real [dict values $arrivals]]
  if {![llength $times]} { return {0 0.0 0.0 0.0} }
  set earliest [lindex $times 0]
  set latest   [lindex $times end]
  list [llength $times] $earliest $latest [expr {$latest - $earliest}]
}

set summary [open $report_dir/${run}_summary.txt w]
set failed 0
proc write_line {line} {
  upvar #0 summary summary
  puts $summary $line
  puts $line
}
proc result {name value limit verdict} {
  upvar #0 failed failed
  write_line [format "%-34s %10s %10s  %s" $name $value $limit $verdict]
  if {$verdict ne "pass"} { incr failed }
}
proc slack_result {name worst {judged 1}} {
  if {![llength $worst]} {
    result $name "-" ">= 0" "FAIL, no path found"
    return
  }
  lassign $worst slack path
  if {$judged} {
    result $name [format %.1f $slack] ">= 0" [expr {$slack >= 0 ? "pass" : "FAIL"}]
  } else {
    write_line [format "%-34s %10.1f %10s  %s" $name $slack "" "not judged"]
  }
  write_line "    $path"
}

write_line "flat timing, $mode mode, $corner corner, $clock_mode clocks"
foreach reference {top block} {
  dict for {clock chosen} [dict get $references $reference] {
    lassign $chosen pin mean count
    write_line [format "%-34s %10.1f %10s  %s" "$clock mean arrival, $reference (ps)" $mean "" \
      "$count registers, reference $pin"]
  }
}

result "setup slack (ps)" [format %.1f $setup_slack] ">= 0" [expr {$setup_slack >= 0 ? "pass" : "FAIL"}]
result "hold slack (ps)"  [format %.1f $hold_slack]  ">= 0" [expr {$hold_slack >= 0 ? "pass" : "FAIL"}]
slack_result "port setup slack, top mean (ps)" [dict get $port_slacks top max]
slack_result "port hold slack, top mean (ps)"  [dict get $port_slacks top min]
if {[info exists block_error]} {
  write_line [format "%-34s %10s %10s  %s" "port slack, block mean (ps)" "-" "" "not measured: $block_error"]
} else {
  slack_result "port setup slack, block mean (ps)" [dict get $port_slacks block max] 0
  slack_result "port hold slack, block mean (ps)"  [dict get $port_slacks block min] 0
}

foreach {name arrivals} [list "ctl_clk registers" $all_arrivals "  partitions" $partition_arrivals \
                              "  top" $top_arrivals "port registers" $port_arrivals] {
  lassign [spread $arrivals] count earliest latest skew
  if {$clock_mode eq "ideal"} {
    # Ideal clocks reach every register at once, which says nothing
    result "$name skew (ps)" "-" "<= $skew_limit" "FAIL, not measured with ideal clocks"
    continue
  }
  if {$count == 0} {
    result "$name skew (ps)" "-" "<= $skew_limit" "FAIL, no registers found"
    continue
  }
  result "$name skew (ps)" [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  write_line [format "    %d registers, %.1f to %.1f ps" $count $earliest $latest]
}
close $summary

if {$failed} {
  puts "flat timing $run: $failed checks failed"
  exit 1
}
puts "flat timing $run: pass"
