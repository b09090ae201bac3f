# ----------------------------------------------------------------------
# late_scan_in.sdc   Shift constraints with late partition scan data
# ----------------------------------------------------------------------

set adu_mode shift
source [file join [file dirname [info script]] .. .. .. constraints adu_top.sdc]

# scan_in[47:0] feed the partitions' chains. Data that arrives 9.9 ns into
# the 10 ns shift cycle cannot meet setup at their first scan flops.
set broadcast_inputs {}
for {set bit 0} {$bit < 48} {incr bit} {
    lappend broadcast_inputs "scan_in\[$bit\]"
}
set_input_delay {*}$ctl_outside -max 9900 [get_ports $broadcast_inputs]
