# ----------------------------------------------------------------------
# adu_chan.sdc   Channel partition constraints for the flow
# ----------------------------------------------------------------------

# The mode files set adu_mode to func or shift and read this file, which
# clears it at once, so that a later read in the same session is the flow's.
# The flow reads this file alone and leaves scan_en and scan_mode free, so
# that the shift paths are timed and get hold repair.
set sdc_mode flow
if {[info exists adu_mode]} {
    set sdc_mode $adu_mode
    unset adu_mode
}
set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------
# ctl_clk
# ----------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set ctl_period 10000.0
} else {
    source [file join $constraints_dir adu_period.sdc]
    set ctl_period $ctl_func_period
}

create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [get_clocks ctl_clk]
set_clock_uncertainty -hold   8 [get_clocks ctl_clk]

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    # Functional mode holds both test inputs low
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift holds both test inputs high
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

source [file join $constraints_dir adu_common.sdc]

# ----------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------

set_load 4 [all_outputs]
set_load 2 [get_ports {cmd_valid cmd_data}]

# ----------------------------------------------------------------------
# Top interfaces (ctl_clk)
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers
set ctl_outside [at_mean_arrival ctl_clk]

# Reset, element, configuration and barrier flights from the top's registers
set station_inputs  [get_ports {ctl_rst_n in_valid in_data cfg_valid cfg_write cfg_addr cfg_wdata bar_go}]
set station_outputs [get_ports {in_credit cfg_ack cfg_rdata bar_ready bar_phase done_valid done_port done_id}]

set_input_delay  {*}$ctl_outside -max 520 $station_inputs
set_input_delay  {*}$ctl_outside -min   0 $station_inputs
set_output_delay {*}$ctl_outside -max 520 $station_outputs
set_output_delay {*}$ctl_outside -min   0 $station_outputs

# Controller links, through the top's strip buffers to its cmd_* pins
set link_inputs  [get_ports cmd_credit]
set link_outputs [get_ports {cmd_valid cmd_data}]

set_input_delay  {*}$ctl_outside -max 405 $link_inputs
set_input_delay  {*}$ctl_outside -min   0 $link_inputs
set_output_delay {*}$ctl_outside -max 405 $link_outputs
set_output_delay {*}$ctl_outside -min   0 $link_outputs

# ----------------------------------------------------------------------
# Test interface (ctl_clk)
# ----------------------------------------------------------------------

set test_inputs [get_ports {scan_en scan_mode}]

set_input_delay {*}$ctl_outside -max 520 $test_inputs
set_input_delay {*}$ctl_outside -min   0 $test_inputs

set scan_budget [expr {$sdc_mode eq "shift" ? 4000 : 520}]

set_input_delay  {*}$ctl_outside -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$ctl_outside -min 0            [get_ports scan_in]
set_output_delay {*}$ctl_outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$ctl_outside -min 0            [get_ports scan_out]

# The chains are stitched in layout. Until then scan_in drives nothing, and
# the two exceptions below would match no path.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]

if {$sdc_mode ne "shift" && $stitched} {
    # Scan data moves only in shift mode at 100 MHz, so setup from scan_in is
    # not checked at the functional clock. Hold stays, to repair the chain heads.
    set_false_path -setup -from [get_ports scan_in]
    # Likewise for setup to scan_out, which the tester samples only in shift mode
    set_false_path -setup -to [get_ports scan_out]
}

if {$sdc_mode eq "flow"} {
    # scan_en and scan_mode change only at the scan shift pace of 10 ns, and
    # each mode fixes them by case analysis. The flow times them over 11
    # ctl_clk cycles, so that their trees are built for load and slew and
    # are not hold-repaired against the functional clock.
    set_multicycle_path -setup 11 -from $test_inputs
    # Hold of the same paths, moved back with the setup edge
    set_multicycle_path -hold 10 -from $test_inputs
}
