# ----------------------------------------------------------------------
# flat_timing.tcl   Flat timing of the top with its partitions
# ----------------------------------------------------------------------

set kit_dir      $::env(FLOW_HOME)/platforms/asap7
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
if {$corner ni {slow fast}} { give_up "unknown corner $corner" }
if {$clock_mode ni {propagated ideal}} { give_up "unknown clock mode $clock_mode" }
file mkdir $report_dir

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

# The top's port budgets count from the mean clock arrival once the
# tree is built, which the constraints learn from this flag.
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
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
# Slack
# ----------------------------------------------------------------------

set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e12}]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $report_dir/${corner}_hold.rpt
report_clock_latency -clocks ctl_clk -digits 1 > $report_dir/${corner}_latency.rpt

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
  if {[lindex [split $pin /] 0] in $partitions} {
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
# Verdict
# ----------------------------------------------------------------------

proc spread {arrivals} {
  set times [lsort -real [dict values $arrivals]]
  if {![llength $times]} { return {0 0.0 0.0 0.0} }
  set earliest [lindex $times 0]
  set latest   [lindex $times end]
  list [llength $times] $earliest $latest [expr {$latest - $earliest}]
}

set summary [open $report_dir/${corner}_summary.txt w]
set failed 0
proc result {name value limit verdict} {
  upvar summary summary failed failed
  set line [format "%-28s %10s %10s  %s" $name $value $limit $verdict]
  puts $summary $line
  puts $line
  if {$verdict ne "pass"} { incr failed }
}

puts $summary "flat timing, $corner corner, $clock_mode clocks"
result "setup slack (ps)" [format %.1f $setup_slack] ">= 0" [expr {$setup_slack >= 0 ? "pass" : "FAIL"}]
result "hold slack (ps)"  [format %.1f $hold_slack]  ">= 0" [expr {$hold_slack >= 0 ? "pass" : "FAIL"}]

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
  set detail [format "    %d registers, %.1f to %.1f ps" $count $earliest $latest]
  puts $summary $detail
  puts $detail
}
close $summary

if {$failed} {
  puts "flat timing $corner: $failed checks failed"
  exit 1
}
puts "flat timing $corner: pass"
