# ----------------------------------------------------------------------
# adu_top.sdc   Top level constraints for the flow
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
# Clocks
# ----------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    set ctl_period 10000.0
} else {
    source [file join $constraints_dir adu_period.sdc]
    set ctl_period $ctl_func_period
}
set fab_period [expr {$sdc_mode eq "shift" ? 10000.0 : 1250.0}]

create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [get_clocks ctl_clk]
set_clock_uncertainty -hold   8 [get_clocks ctl_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]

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

# Port delays count from the mean clock arrival at the registers
set ctl_outside [at_mean_arrival ctl_clk]
set fab_outside [at_mean_arrival fab_clk]

# ----------------------------------------------------------------------
# Fabric ports (ctl_clk)
# ----------------------------------------------------------------------

set fabric_inputs  [get_ports {req_valid req_data}]
set fabric_outputs [get_ports {req_ready cpl_credit}]

set_input_delay  {*}$ctl_outside -max 400 $fabric_inputs
set_input_delay  {*}$ctl_outside -min   0 $fabric_inputs
set_output_delay {*}$ctl_outside -max 400 $fabric_outputs
set_output_delay {*}$ctl_outside -min   0 $fabric_outputs

# ----------------------------------------------------------------------
# Controller links (ctl_clk)
# ----------------------------------------------------------------------

set link_inputs  [get_ports cmd_credit]
set link_outputs [get_ports {cmd_valid cmd_data}]

set_input_delay  {*}$ctl_outside -max 305 $link_inputs
set_input_delay  {*}$ctl_outside -min   0 $link_inputs
set_output_delay {*}$ctl_outside -max 305 $link_outputs
set_output_delay {*}$ctl_outside -min   0 $link_outputs

# ----------------------------------------------------------------------
# AHB-Lite slave (fab_clk)
# ----------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata}]

set_input_delay  {*}$fab_outside -max 550 $ahb_inputs
set_input_delay  {*}$fab_outside -min   0 $ahb_inputs
set_output_delay {*}$fab_outside -max 550 $ahb_outputs
set_output_delay {*}$fab_outside -min   0 $ahb_outputs

# ----------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------

set test_inputs [get_ports {scan_en scan_mode}]

set_input_delay {*}$ctl_outside -max 400 $test_inputs
set_input_delay {*}$ctl_outside -min   0 $test_inputs

# The last chain, on the last bit of each scan bus, shifts on fab_clk and
# all others on ctl_clk.
set last_input  [expr {[llength [get_ports scan_in]] - 1}]
set last_output [expr {[llength [get_ports scan_out]] - 1}]
set ctl_scan_inputs  {}
set ctl_scan_outputs {}
for {set bit 0} {$bit < $last_input} {incr bit} {
    lappend ctl_scan_inputs "scan_in\[$bit\]"
}
for {set bit 0} {$bit < $last_output} {incr bit} {
    lappend ctl_scan_outputs "scan_out\[$bit\]"
}
set ctl_scan_inputs  [get_ports $ctl_scan_inputs]
set ctl_scan_outputs [get_ports $ctl_scan_outputs]
set fab_scan_input   [get_ports "scan_in\[$last_input\]"]
set fab_scan_output  [get_ports "scan_out\[$last_output\]"]

set scan_budget [expr {$sdc_mode eq "shift" ? 2500 : 400}]

set_input_delay  {*}$ctl_outside -max $scan_budget $ctl_scan_inputs
set_input_delay  {*}$ctl_outside -min 0            $ctl_scan_inputs
set_output_delay {*}$ctl_outside -max $scan_budget $ctl_scan_outputs
set_output_delay {*}$ctl_outside -min 0            $ctl_scan_outputs
set_input_delay  {*}$fab_outside -max $scan_budget $fab_scan_input
set_input_delay  {*}$fab_outside -min 0            $fab_scan_input
set_output_delay {*}$fab_outside -max $scan_budget $fab_scan_output
set_output_delay {*}$fab_outside -min 0            $fab_scan_output

# The top's own chains are stitched in layout. Until then scan_in[48]
# drives nothing, and the two exceptions below would match no path.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[48]}]]]

if {$sdc_mode ne "shift" && $stitched} {
    # Scan data moves only in shift mode at 100 MHz, so setup from scan_in is
    # not checked at the functional clocks. Hold stays, to repair the chain heads.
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
    # The same pace holds into the fab_clk registers. Without this bound the
    # crossing's one-period limit between the clocks would apply to scan_en.
    set_max_delay [expr {11 * $ctl_period}] -from $test_inputs -to [get_clocks fab_clk]
}

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# ctl_rst_n is asynchronous and enters a two-flop synchronizer on ctl_clk.
# Its flight to the first stage is bounded by one ctl_clk period.
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports ctl_rst_n]
# No hold check on the asynchronous ctl_rst_n, which the synchronizer resolves
set_false_path -hold -from [get_ports ctl_rst_n]

# fab_rst_n is asynchronous and enters a two-flop synchronizer on fab_clk.
# Its flight to the first stage is bounded by one ctl_clk period too.
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports fab_rst_n]
# No hold check on the asynchronous fab_rst_n, which the synchronizer resolves
set_false_path -hold -from [get_ports fab_rst_n]

# ----------------------------------------------------------------------
# Configuration crossing between fab_clk and ctl_clk
# ----------------------------------------------------------------------

# The crossing is a four-phase request and acknowledge handshake. Each
# handshake bit passes a two-flop synchronizer, and the address and data
# words are held from before the request rises until the acknowledge is
# seen, so every path between the clocks is either a synchronizer input or
# held data. Each is bounded by one ctl_clk period without clock latency.
set_max_delay $ctl_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ctl_clk]
# The same bound from ctl_clk to fab_clk, for the acknowledge and read data
set_max_delay $ctl_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks fab_clk]
# No hold check across the asynchronous clocks, covered by the handshake
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ctl_clk]
# Nor in the other direction, for the same reason
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks fab_clk]
