# ----------------------------------------------------------------------
# clock.tcl   Channel partition clock tree settings
# ----------------------------------------------------------------------

# The tree starts at ctl_clk in the middle of the north edge. LVT buffers
# keep the insertion delay, which the top has to match, short.
set clock_ports       ctl_clk
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit  30.0
set flop_pattern      {^SDFH}

# The macros' clock gates join the register tree after it is built, each
# as a leaf beside the macro clock pin that it drives.
set clock_macros      [list $table_master $queue_master]
set macro_gate_cell   ICGx2_ASAP7_75t_L

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold inside a partition reads 4 to 6 ps worse in flat timing of the
# whole block than here, so the partition keeps that much in hand.
set hold_margin       6.0
