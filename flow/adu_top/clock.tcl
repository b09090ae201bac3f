# ----------------------------------------------------------------------
# clock.tcl   Top clock tree settings
# ----------------------------------------------------------------------

# Each partition clock pin is a sink whose insertion delay, from the
# partition's timing view, is already spent, so the top's own registers
# are balanced against the partitions' registers. The skew across the
# hierarchy is limited to 120 ps, of which the partitions' own trees take
# about 55 ps.
set clock_ports       {ctl_clk fab_clk}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit  50.0
set flop_pattern      {^SDFH}
set clock_macros      {}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set hold_margin       3.0
