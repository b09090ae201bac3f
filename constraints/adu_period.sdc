# ----------------------------------------------------------------------
# adu_period.sdc   Functional period of ctl_clk
# ----------------------------------------------------------------------

# The same constraints serve the 1,250 MHz grade (800 ps) and 1,150 MHz
# (869.5 ps). The period in ps is given by the sign-off mode or the build as
# CTL_PERIOD_PS, and a read without it stops rather than guess a period.
if {[info exists ::CTL_PERIOD_PS]} {
    set ctl_func_period $::CTL_PERIOD_PS
} elseif {[info exists ::env(CTL_PERIOD_PS)]} {
    set ctl_func_period $::env(CTL_PERIOD_PS)
} else {
    error "CTL_PERIOD_PS is not set: the mode or the build must give the ctl_clk period in ps"
}
if {![string is double -strict $ctl_func_period] || $ctl_func_period <= 0} {
    error "CTL_PERIOD_PS is '$ctl_func_period', not a period in ps"
}
