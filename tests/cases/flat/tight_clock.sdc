# ----------------------------------------------------------------------
# tight_clock.sdc   Functional constraints with 600 ps of uncertainty
# ----------------------------------------------------------------------

set adu_mode func
source [file join [file dirname [info script]] .. .. .. constraints adu_top.sdc]

# No register path of the block closes with 600 ps taken from the period,
# so flat timing must report negative setup slack.
set_clock_uncertainty -setup 600 [get_clocks ctl_clk]
