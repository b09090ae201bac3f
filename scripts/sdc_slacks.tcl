# ----------------------------------------------------------------------
# sdc_slacks.tcl   Every endpoint's slack under one SDC file
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] sdc_load.tcl]

set sdc_file   $::env(SDC_FILE)
set slack_file $::env(SDC_SLACKS)

if {![file readable $sdc_file]} { give_up "cannot read $sdc_file" }

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The mode files count their port delays from the mean clock arrival once
# the tree is built, which they learn from this flag. A standalone file
# holds the result and ignores it.
puts "== constraints $sdc_file"
set ::clock_tree_built 1
must read_sdc $sdc_file
puts "== constraints read"

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------

# The worst path to every endpoint, the worst from the inputs to every
# endpoint, and the worst from each input, since a port delay can change
# a path that is not its endpoint's worst. Paths are told apart by their
# launch and capture clocks, which every timer names alike.
proc clock_name {path property} {
  set clock [get_property $path $property]
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

proc add_paths {kind corner side paths {name ""}} {
  upvar #0 worst worst
  foreach path $paths {
    set place [expr {$name eq "" ? [get_full_name [get_property $path endpoint]] : $name}]
    set clocks [clock_name $path startpoint_clock]/[clock_name $path endpoint_clock]
    set key [list $kind $corner $side $clocks $place]
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}

set worst {}
foreach corner $corners {
  foreach side {max min} {
    set options [list -path_delay $side -corner $corner -endpoint_path_count 1]
    add_paths end $corner $side [find_timing_paths {*}$options -group_path_count 100000000]
    add_paths input $corner $side [find_timing_paths {*}$options -group_path_count 100000000 -from [all_inputs]]
    foreach port [all_inputs] {
      add_paths start $corner $side [find_timing_paths {*}$options -group_path_count 1 -from $port] \
        [get_full_name $port]
    }
  }
}

set stream [open $slack_file w]
dict for {key slack} $worst {
  puts $stream [join [list {*}$key [format %.4f $slack]] \t]
}
close $stream
puts "== slacks written [dict size $worst]"
