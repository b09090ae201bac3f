# ----------------------------------------------------------------------
# adu_top_1250.limits.toml   Top level limits, 1,250 MHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 60000                         # ceiling, twice the planned 30,000 of own logic

[limits]
ir_drop_pct = 2.0                     # top share of 2.5% a rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 0.800                # 1,250 MHz grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 1.25                 # 800 MHz, AHB-Lite
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["shift"]
period_ns      = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "fab_clk"
modes          = ["shift"]
period_ns      = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------

[[timing.port]]
name      = "req_*"                   # fabric request ports
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cpl_*"                   # fabric completion credits
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cmd_*"                   # controller links, abutting
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "ahb_*"                   # AHB-Lite slave on fab_clk
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_cmd_per_kcycle"       # one command a cycle a pseudo-channel
min    = 990

[[goal]]
figure = "die_area_um2"               # strip of about 6:1 at the partition row's width
max    = 120000
