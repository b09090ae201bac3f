# ----------------------------------------------------------------------
# write_sdc.tcl   Standalone hand-off SDC of one level and mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] sdc_load.tcl]

set sdc_file    $::env(SDC_FILE)
set mode        $::env(SDC_MODE)
set output_file $::env(SDC_OUT)

if {![file readable $sdc_file]} { give_up "cannot read $sdc_file" }
if {$mode ni {func shift}} { give_up "unknown mode $mode" }

# ----------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------

# The port delays of the mode file count from the clock pin that the
# mean-arrival procedure picks once the tree is built. With both corners
# loaded it picks the register nearest the mean at each of them.
puts "== constraints $sdc_file"
set ::clock_tree_built 1
must read_sdc $sdc_file
puts "== constraints read"

set raw_file $output_file.raw
must write_sdc -digits 6 $raw_file

# ----------------------------------------------------------------------
# Reading the timer's own dump
# ----------------------------------------------------------------------

# The dump is read back in a safe interpreter in which each constraint
# command only records its words, and each object query returns its kind
# and names. Any other command stops the script.
set recorded {}

proc record {command args} {
  lappend ::recorded [list $command $args]
  return
}

proc query {kind args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "unexpected query get_$kind $args"
  }
  return [list @$kind {*}[lindex $args 0]]
}

set reader [interp create -safe]
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock
                 set_case_analysis set_timing_derate set_driving_cell set_load
                 set_input_delay set_output_delay set_false_path set_max_delay
                 set_min_delay set_multicycle_path} {
  interp alias $reader $command {} record $command
}
foreach kind {ports pins clocks lib_cells cells nets} {
  interp alias $reader get_$kind {} query $kind
}

set stream [open $raw_file]
set dump [read $stream]
close $stream
if {[catch {$reader eval $dump} message]} {
  give_up "cannot read the written constraints: $message"
}
interp delete $reader

# ----------------------------------------------------------------------
# Words and objects
# ----------------------------------------------------------------------

# Options of each command, with 1 where a value follows
set option_words {
  current_design        {}
  create_clock          {-name 1 -period 1 -waveform 1 -add 0}
  set_clock_uncertainty {-setup 0 -hold 0}
  set_propagated_clock  {}
  set_case_analysis     {}
  set_timing_derate     {-early 0 -late 0 -rise 0 -fall 0 -clock 0 -data 0
                         -cell_delay 0 -cell_check 0 -net_delay 0}
  set_driving_cell      {-library 1 -lib_cell 1 -pin 1 -from_pin 1 -rise 0 -fall 0
                         -min 0 -max 0 -input_transition_rise 1 -input_transition_fall 1
                         -dont_scale 0 -no_design_rule 0}
  set_load              {-pin_load 0 -wire_load 0 -subtract_pin_load 0 -min 0 -max 0
                         -rise 0 -fall 0}
  set_input_delay       {-clock 1 -clock_fall 0 -reference_pin 1 -rise 0 -fall 0 -min 0
                         -max 0 -add_delay 0 -network_latency_included 0
                         -source_latency_included 0}
  set_false_path        {-setup 0 -hold 0 -rise 0 -fall 0 -from 1 -to 1 -through 1
                         -rise_from 1 -fall_from 1 -rise_to 1 -fall_to 1
                         -rise_through 1 -fall_through 1}
  set_max_delay         {-ignore_clock_latency 0 -rise 0 -fall 0 -from 1 -to 1 -through 1
                         -rise_from 1 -fall_from 1 -rise_to 1 -fall_to 1
                         -rise_through 1 -fall_through 1}
  set_multicycle_path   {-setup 0 -hold 0 -start 0 -end 0 -rise 0 -fall 0 -from 1 -to 1
                         -through 1 -rise_from 1 -fall_from 1 -rise_to 1 -fall_to 1
                         -rise_through 1 -fall_through 1}
}
dict set option_words set_output_delay [dict get $option_words set_input_delay]
dict set option_words set_min_delay    [dict get $option_words set_max_delay]

# {flags {-a ...} options {{-b value} ...} words {...}} of one recorded command
proc split_words {command words} {
  set known [dict get $::option_words $command]
  set flags {}
  set options {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match {-[a-z]*} $word]} {
      if {![dict exists $known $word]} { error "$command: unknown option $word" }
      if {[dict get $known $word]} {
        incr index
        lappend options [list $word [lindex $words $index]]
      } else {
        lappend flags $word
      }
    } else {
      lappend positional $word
    }
  }
  return [dict create flags $flags options $options words $positional]
}

proc option {parts name {default ""}} {
  foreach pair [dict get $parts options] {
    if {[lindex $pair 0] eq $name} { return [lindex $pair 1] }
  }
  return $default
}

proc has_flag {parts name} { expr {$name in [dict get $parts flags]} }

# The number as the dump gives it, without trailing zeros
proc number {text} {
  if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $text]} { error "not a plain number: $text" }
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return $text
}

# {kind names ...} for each kind in a value that holds one query or a list
set query_tags {@ports @pins @clocks @lib_cells @cells @nets}

proc objects {value} {
  if {[lindex $value 0] in $::query_tags} { set value [list $value] }
  set found {}
  foreach item $value {
    if {[lindex $item 0] ni $::query_tags} { error "not an object query: $item" }
    dict lappend found [string range [lindex $item 0] 1 end] {*}[lrange $item 1 end]
  }
  return $found
}

# Bits of each bus port, so that a whole bus is written as name[*]
set bus_bits {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} { dict lappend bus_bits $base $index }
}
set input_names  [lsort [lmap port [all_inputs] { get_full_name $port }]]
set output_names [lsort [lmap port [all_outputs] { get_full_name $port }]]

proc port_names {names} {
  set groups {}
  foreach name [lsort -unique $names] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      dict lappend groups $base $index
    } else {
      dict set groups $name {}
    }
  }
  set result {}
  foreach base [lsort -dictionary [dict keys $groups]] {
    set indices [dict get $groups $base]
    if {![llength $indices]} {
      lappend result $base
    } elseif {[llength $indices] == [llength [dict get $::bus_bits $base]]} {
      lappend result "$base\[*\]"
    } else {
      lappend result {*}[bit_patterns $base $indices]
    }
  }
  return $result
}

# Part of a bus as digit wildcards, such as scan_out[1??] for bits 100
# to 199, wherever a pattern matches only chosen bits
proc bit_patterns {base indices} {
  set chosen {}
  foreach index $indices { dict set chosen $index 1 }
  set covered {}
  set patterns {}
  foreach index [lsort -integer $indices] {
    if {[dict exists $covered $index]} continue
    set digits [string length $index]
    for {set free $digits} {$free >= 0} {incr free -1} {
      set prefix [string range $index 0 end-$free]
      set matched {}
      foreach other [dict get $::bus_bits $base] {
        if {[string length $other] == $digits && [string equal -length [string length $prefix] $prefix $other]} {
          lappend matched $other
        }
      }
      if {[llength [lmap other $matched { if {[dict exists $chosen $other]} continue; set other }]]} continue
      foreach other $matched { dict set covered $other 1 }
      lappend patterns "$base\[$prefix[string repeat ? $free]\]"
      break
    }
  }
  return $patterns
}

# A query for the names that starts at the given column, broken over
# lines after about 72 characters
proc query_text {kind names {column 4}} {
  if {$kind eq "ports"} {
    set names [lsort -unique $names]
    if {$names eq $::input_names} { return {[all_inputs]} }
    if {$names eq $::output_names} { return {[all_outputs]} }
    set names [port_names $names]
  }
  if {$kind eq "clocks" && [llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} $names]} {
    return "\[get_clocks $names\]"
  }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 72} {
      lappend lines $line
      set line $name
    } else {
      set line [string trimleft "$line $name"]
    }
  }
  lappend lines $line
  set gap "\n[string repeat { } [expr {$column + [string length "\[get_$kind \{"]}]]"
  return "\[get_$kind \{[join $lines $gap]\}\]"
}

proc objects_text {value {column 4}} {
  set queries {}
  dict for {kind names} [objects $value] { lappend queries [query_text $kind $names $column] }
  if {[llength $queries] == 1} { return [lindex $queries 0] }
  return "\[list [join $queries { }]\]"
}

# One command on a line, or its head and then each object on a line of
# its own. An option name of "-" stands for an object without one.
proc command_text {head objects} {
  set words $head
  foreach {name value} $objects {
    if {$name ne "-"} { lappend words $name }
    lappend words [objects_text $value]
  }
  set line [join $words]
  if {[string length $line] <= 80 && [string first \n $line] < 0} { return $line }
  set lines [list [join $head]]
  foreach {name value} $objects {
    if {$name eq "-"} {
      lappend lines "    [objects_text $value 4]"
    } else {
      lappend lines "    $name [objects_text $value [expr {5 + [string length $name]}]]"
    }
  }
  return [join $lines " \\\n"]
}

proc one_line {text} { regsub -all {\s+} [string map [list \\\n { }] $text] { } }

# ----------------------------------------------------------------------
# Written reasons
# ----------------------------------------------------------------------

# Every exception, case analysis and instance derate of the output needs
# a reason here, matched against its one-line form.
set reasons {
  {^set_case_analysis 0 .*scan_en}
  {Functional mode holds both test inputs low}
  {^set_case_analysis 1 .*scan_en}
  {Scan shift holds both test inputs high}
  {^set_timing_derate .*get_lib_cells.*fake}
  {The queue and table macros have a typical view only, so they take 10%}
  {^set_false_path -setup -from .*scan_in}
  {Scan data moves only in shift mode at 100 MHz, so setup from scan_in is
   not checked at the functional clocks. Hold stays, to repair the chain heads.}
  {^set_false_path -setup -to .*scan_out}
  {The tester samples scan_out only in shift mode, so setup to it is not
   checked at the functional clocks.}
  {^set_max_delay [0-9.]+ -ignore_clock_latency -from \[get_ports .*_rst_n}
  {The resets are asynchronous, and each enters a two-flop synchronizer in
   its own domain. Their flight to the first stage is bounded by one
   ctl_clk period.}
  {^set_false_path -hold -from \[get_ports .*_rst_n}
  {No hold check on the asynchronous resets, which the synchronizers resolve}
  {^set_max_delay [0-9.]+ -ignore_clock_latency -from \[get_clocks \S+\] -to \[get_clocks}
  {The configuration crossing is a four-phase handshake. Each handshake bit
   passes a two-flop synchronizer and the words are held until the
   acknowledge, so every path between the clocks is bounded by one ctl_clk
   period without clock latency.}
  {^set_false_path -hold -from \[get_clocks \S+\] -to \[get_clocks}
  {No hold check across the asynchronous clocks, covered by the handshake}
}

proc reason {text} {
  set line [one_line $text]
  foreach {pattern reason} $::reasons {
    if {[regexp $pattern $line]} {
      set words [regsub -all {\s+} [string trim $reason] { }]
      set lines {}
      set current "#"
      foreach word $words {
        if {[string length "$current $word"] > 76} {
          lappend lines $current
          set current "# $word"
        } else {
          append current " $word"
        }
      }
      lappend lines $current
      return [join $lines \n]
    }
  }
  error "no written reason for: $line"
}

# ----------------------------------------------------------------------
# Sorting the recorded constraints
# ----------------------------------------------------------------------

set design_name ""
set clocks {}
set case_values {}
set derates {}
set drivers {}
set loads {}
set port_delays {}
set exceptions {}

foreach entry $recorded {
  lassign $entry command words
  if {[catch {split_words $command $words} parts]} { give_up $parts }
  set positional [dict get $parts words]
  switch $command {
    current_design {
      set design_name [lindex $positional 0]
    }
    create_clock {
      if {[has_flag $parts -add] || [option $parts -waveform] ne ""} {
        give_up "clock [option $parts -name] has an added source or a waveform"
      }
      set clock [option $parts -name]
      dict set clocks $clock period [number [option $parts -period]]
      dict set clocks $clock source [objects_text [lindex $positional 0]]
    }
    set_clock_uncertainty {
      lassign $positional value clock
      set sides [lmap side {-setup -hold} { if {![has_flag $parts $side]} continue; set side }]
      if {![llength $sides]} { set sides {-setup -hold} }
      foreach side $sides { dict set clocks $clock uncertainty$side [number $value] }
    }
    set_propagated_clock {
      foreach clock [dict get [objects [lindex $positional 0]] clocks] {
        dict set clocks $clock propagated 1
      }
    }
    set_case_analysis {
      lassign $positional value targets
      dict lappend case_values $value {*}[dict get [objects $targets] ports]
    }
    set_timing_derate {
      set types [lmap flag [dict get $parts flags] {
        if {$flag ni {-cell_delay -cell_check -net_delay}} continue
        set flag
      }]
      if {![llength $types]} { set types {-cell_delay -net_delay} }
      set others [lmap flag [dict get $parts flags] {
        if {$flag in {-cell_delay -cell_check -net_delay}} continue
        set flag
      }]
      foreach type $types {
        set words [list set_timing_derate [format %-6s [join $others]] [format %-11s $type] \
          [number [lindex $positional 0]]]
        if {[llength $positional] > 1} { lappend words [objects_text [lindex $positional 1]] }
        set line [join $words]
        if {$line ni $derates} { lappend derates $line }
      }
    }
    set_driving_cell {
      set words {}
      foreach pair [dict get $parts options] {
        lassign $pair name value
        if {$name eq "-library"} continue
        if {$name in {-input_transition_rise -input_transition_fall} && [number $value] == 0} continue
        lappend words $name $value
      }
      lappend words {*}[dict get $parts flags]
      dict lappend drivers [join $words] {*}[dict get [objects [lindex $positional 0]] ports]
    }
    set_load {
      lassign $positional value targets
      set key [concat [dict get $parts flags] [number $value]]
      dict lappend loads $key {*}[dict get [objects $targets] ports]
    }
    set_input_delay -
    set_output_delay {
      lassign $positional value targets
      set clock [dict get [objects [option $parts -clock]] clocks]
      set reference [option $parts -reference_pin]
      set edge [lmap flag [dict get $parts flags] {
        if {$flag ni {-clock_fall -rise -fall -network_latency_included -source_latency_included}} continue
        set flag
      }]
      set side [expr {[has_flag $parts -min] ? "-min" : ([has_flag $parts -max] ? "-max" : "")}]
      foreach port [dict get [objects $targets] ports] {
        dict lappend port_delays $port [list $command $clock $edge $reference $side [number $value]]
      }
    }
    default {
      set head [list $command]
      if {$command in {set_max_delay set_min_delay set_multicycle_path}} {
        lappend head [number [lindex $positional 0]]
      } elseif {[llength $positional]} {
        give_up "$command with a value"
      }
      lappend head {*}[dict get $parts flags]
      lappend exceptions [command_text $head [concat {*}[dict get $parts options]]]
    }
  }
}

if {$design_name ne $design} { give_up "the written constraints are for '$design_name', not $design" }
if {![dict size $clocks]} { give_up "the written constraints hold no clock" }

# ----------------------------------------------------------------------
# Port delays by clock and profile
# ----------------------------------------------------------------------

# Ports that share every delay are written together. A port with delays
# against more than one clock or edge keeps each with -add_delay.
set profiles {}
dict for {port delays} $port_delays {
  set edges [lsort -unique [lmap delay $delays { lrange $delay 0 3 }]]
  set add [expr {[llength $edges] > 1}]
  foreach edge $edges {
    set sides [lsort [lmap delay $delays {
      if {[lrange $delay 0 3] ne $edge} continue
      lrange $delay 4 5
    }]]
    dict lappend profiles [list {*}$edge $add $sides] $port
  }
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set level_title [dict get {adu_chan "Channel partition" adu_top "Top level"} $design]
set mode_title  [dict get {func "functional mode" shift "scan shift mode"} $mode]
set rule        "# [string repeat - 70]"

set out [open $output_file.part w]

proc section {title} {
  puts $::out ""
  puts $::out $::rule
  puts $::out "# $title"
  puts $::out $::rule
  puts $::out ""
}

proc port_query {ports} { list @ports {*}$ports }

puts $out $rule
puts $out "# [file tail $output_file]   $level_title constraints, $mode_title"
puts $out $rule
puts $out ""
puts $out "# Written from the $mode mode constraints of the flow on the routed netlist"
puts $out "# and its extraction, with every value resolved."
puts $out ""
puts $out "set_units -time ps -capacitance fF"
puts $out "current_design $design"

# Clocks
dict for {clock settings} $clocks {
  section $clock
  puts $out "create_clock -name $clock -period [dict get $settings period] [dict get $settings source]"
  foreach side {-setup -hold} {
    if {[dict exists $settings uncertainty$side]} {
      puts $out [format "set_clock_uncertainty %-6s %3s \[get_clocks %s\]" $side \
        [dict get $settings uncertainty$side] $clock]
    }
  }
  if {[dict exists $settings propagated]} {
    puts $out ""
    puts $out "# Routed clock tree"
    puts $out "set_propagated_clock \[get_clocks $clock\]"
  }
}

# Case analysis
if {[dict size $case_values]} {
  section "Test inputs"
  dict for {value ports} $case_values {
    set line [command_text [list set_case_analysis $value] [list - [port_query $ports]]]
    puts $out [reason $line]
    puts $out $line
  }
}

# Derates
section "On-chip variation"
set macro_derates {}
foreach line $derates {
  if {[regexp {\[get_\w+ (.*)$} $line -> target]} {
    lappend macro_derates [list $target $line]
  } else {
    puts $out $line
  }
}
set macro_derates [lmap pair [lsort -index 0 $macro_derates] { lindex $pair 1 }]
if {[llength $macro_derates]} {
  puts $out ""
  puts $out [reason [lindex $macro_derates 0]]
  foreach line $macro_derates { puts $out $line }
}

# Drivers and loads
section "Outside drivers and loads"
dict for {words ports} $drivers {
  puts $out [command_text [list set_driving_cell {*}$words] [list - [port_query $ports]]]
}
dict for {key ports} $loads {
  puts $out [command_text [list set_load {*}$key] [list - [port_query $ports]]]
}

# Port delays count from a register's clock pin, so that they follow the
# tree at every corner. Each clock's is the pin that the mode file's
# procedure picked.
dict for {clock settings} $clocks {
  set groups {}
  foreach command {set_input_delay set_output_delay} {
    dict for {profile ports} $profiles {
      if {[lindex $profile 0] eq $command && [lindex $profile 1] eq $clock} {
        lappend groups $profile $ports
      }
    }
  }
  if {![llength $groups]} continue

  section "Ports on $clock"
  if {[llength [lsearch -all -inline -not [lmap {profile ports} $groups { lindex $profile 3 }] {}]]} {
    puts $out "# Delays count from the clock pin of the register nearest the mean"
    puts $out "# arrival of $clock at the slow and fast corners"
  }
  foreach {profile ports} $groups {
    lassign $profile command - edge reference add sides
    set width [tcl::mathfunc::max {*}[lmap side $sides { string length [lindex $side 1] }]]
    puts $out ""
    foreach side $sides {
      lassign $side minmax value
      set head [list $command -clock "\[get_clocks $clock\]" {*}$edge]
      if {$minmax ne ""} { lappend head $minmax }
      lappend head [format %${width}s $value]
      if {$add} { lappend head -add_delay }
      set objects {}
      if {$reference ne ""} { lappend objects -reference_pin $reference }
      lappend objects - [port_query $ports]
      puts $out [command_text $head $objects]
    }
  }
}

# Exceptions with their reasons
if {[llength $exceptions]} {
  section "Exceptions"
  set last ""
  foreach line $exceptions {
    set text [reason $line]
    if {$text ne $last} {
      if {$last ne ""} { puts $out "" }
      puts $out $text
      set last $text
    }
    puts $out $line
  }
}

close $out

# No path into an installation may stay in the delivered file
set stream [open $output_file.part]
set text [read $stream]
close $stream
foreach installed [list $kit_dir /opt/ /usr/] {
  if {[string first $installed $text] >= 0} {
    give_up "the written constraints name $installed"
  }
}

file rename -force $output_file.part $output_file
file delete $raw_file
puts "== written $output_file"
