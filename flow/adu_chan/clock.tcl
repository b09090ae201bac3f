# ----------------------------------------------------------------------
# clock.tcl   Channel partition clock tree settings
# ----------------------------------------------------------------------

# The tree starts at ctl_clk in the middle of the north edge; it is built
# in the next stage of the flow.
set clock_root       ctl_clk
set clock_buffer     BUFx12_ASAP7_75t_R
