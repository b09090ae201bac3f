# ----------------------------------------------------------------------
# clock.tcl   Top clock tree settings
# ----------------------------------------------------------------------

# The tree balances the partitions' insertion delay against the top's own
# registers; it is built in the next stage of the flow.
set clock_skew_limit 0.120
