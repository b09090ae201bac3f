# ----------------------------------------------------------------------
# adu_chan_1250.limits.toml   Partition limits, 1,250 MHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 66000                         # ceiling, twice the planned 33,000

[limits]
ir_drop_pct = 0.5                     # partition share of 2.5% a rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 2.2     # queue payload macro
macro_mw.fakeram_256x64     = 1.8     # layout table macro

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 0.800                # 1,250 MHz grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["shift"]
period_ns      = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"               # outline at 63% utilization, RTL freeze
max    = 11000
