#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# compare_sdc.tcl   Slacks of a standalone SDC against its mode file
# ----------------------------------------------------------------------

# A difference or a warning gives exit 1, and sessions that cannot be read 2
if {[llength $argv] != 6} {
  puts "usage: compare_sdc.tcl TITLE MODE_LOG MODE_SLACKS DELIVERED_LOG DELIVERED_SLACKS REPORT"
  exit 2
}
lassign $argv title mode_log mode_slacks delivered_log delivered_slacks report_file

# Slacks are printed to 0.1 fs and must agree to 1 fs
set tolerance 0.001

proc give_up {message} {
  puts "ERROR: $message"
  exit 2
}

proc read_file {path} {
  if {[catch {open $path} stream]} { give_up "cannot read $path" }
  set text [read $stream]
  close $stream
  return $text
}

# ----------------------------------------------------------------------
# Session logs
# ----------------------------------------------------------------------

# Every warning and error from the reading of the constraints on, such
# as a name that matches nothing. The libraries' own warnings come before.
proc session_warnings {path} {
  set lines [split [read_file $path] \n]
  set start [lsearch -regexp $lines {^== constraints }]
  if {$start < 0} { give_up "$path: the session never read its constraints" }
  if {[lsearch -regexp $lines {^== constraints read}] < 0} {
    give_up "$path: the constraints were not read to the end"
  }
  if {[lsearch -regexp $lines {^== slacks written [0-9]+}] < 0} {
    give_up "$path: the session wrote no slacks"
  }
  set found {}
  foreach line [lrange $lines $start end] {
    if {[regexp -nocase {^\[?(warning|error)\M} $line]} { lappend found $line }
  }
  return $found
}

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------

# {kind corner side clocks place} -> slack, where the clocks are the
# launch and capture clocks and the place is the endpoint, or the input
# for the worst path from each input
proc read_slacks {path} {
  set found {}
  set number 0
  foreach line [split [read_file $path] \n] {
    incr number
    if {$line eq ""} continue
    set fields [split $line \t]
    lassign $fields kind corner side clocks place slack
    if {[llength $fields] != 6 || $kind ni {end input start} || $corner ni {slow fast} || $side ni {max min}
        || ![string is double -strict $slack]} {
      give_up "$path line $number cannot be read: $line"
    }
    dict set found [list $kind $corner $side $clocks $place] $slack
  }
  if {![dict size $found]} { give_up "$path holds no slack" }
  return $found
}

# A fault of this script is a check that cannot run
if {[catch {
  set warnings {}
  foreach {name path} [list "mode file" $mode_log "delivered file" $delivered_log] {
    foreach line [session_warnings $path] { lappend warnings "$name: $line" }
  }

  set reference [read_slacks $mode_slacks]
  set candidate [read_slacks $delivered_slacks]

  set differences {}
  set largest 0.0
  set summary {}
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $candidate]]] {
    lassign $key kind corner side clocks place
    set have_reference [dict exists $reference $key]
    set have_candidate [dict exists $candidate $key]
    if {$have_reference} { set slack [dict get $reference $key] }
    if {$have_candidate} { set other_slack [dict get $candidate $key] }
    set label "$kind $corner $side $clocks $place"

    if {!$have_candidate} {
      lappend differences "$label: $slack ps with the mode file, no path with the delivered file"
    } elseif {!$have_reference} {
      lappend differences "$label: no path with the mode file, $other_slack ps with the delivered file"
    } else {
      set gap [expr {abs($slack - $other_slack)}]
      set largest [expr {max($largest, $gap)}]
      if {$gap > $tolerance} {
        lappend differences "$label: $slack ps against $other_slack ps"
      }
    }

    # Worst slack and count of each pair of clocks, of the endpoints alone
    if {$kind ne "end"} continue
    foreach {column present value} [list reference $have_reference [expr {$have_reference ? $slack : ""}] \
                                         candidate $have_candidate [expr {$have_candidate ? $other_slack : ""}]] {
      if {!$present} continue
      set row [list $corner $side $clocks]
      set count [expr {[dict exists $summary $row ${column}_count] ? [dict get $summary $row ${column}_count] : 0}]
      dict set summary $row ${column}_count [incr count]
      set field ${column}_worst
      if {![dict exists $summary $row $field] || $value < [dict get $summary $row $field]} {
        dict set summary $row $field $value
      }
    }
  }
} message]} {
  give_up $message
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $report_file w]
proc write_line {line} {
  puts $::report $line
  puts $line
}

write_line "SDC round trip, $title"
write_line ""
write_line [format "%-6s %-6s %-16s %9s %12s %9s %12s" corner check "launch/capture" endpoints "worst (ps)" endpoints "worst (ps)"]
write_line [format "%-6s %-6s %-16s %22s %22s" "" "" "" "mode file" "delivered file"]
foreach row [lsort [dict keys $summary]] {
  lassign $row corner side clocks
  set figures [dict get $summary $row]
  set cells {}
  foreach column {reference candidate} {
    if {[dict exists $figures ${column}_count]} {
      lappend cells [dict get $figures ${column}_count] [format %.4f [dict get $figures ${column}_worst]]
    } else {
      lappend cells 0 -
    }
  }
  write_line [format "%-6s %-6s %-16s %9s %12s %9s %12s" $corner [dict get {max setup min hold} $side] $clocks {*}$cells]
}
write_line ""
write_line [format "slacks compared: %d (endpoints, and paths from the inputs), largest difference %.4f ps" \
  [dict size $reference] $largest]

foreach line $warnings { write_line "warning after the constraints, $line" }
foreach line [lrange $differences 0 19] { write_line "differs: $line" }
if {[llength $differences] > 20} { write_line "differs: [expr {[llength $differences] - 20}] more" }

if {[llength $warnings] || [llength $differences]} {
  write_line "FAIL: [llength $differences] slacks differ, [llength $warnings] warnings"
  close $report
  exit 1
}
write_line "pass"
close $report
