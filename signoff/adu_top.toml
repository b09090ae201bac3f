# ----------------------------------------------------------------------
# adu_top.toml   Top level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/adu_top.limits.toml"
design  = "designs/adu_top.json"

[files]
synth = "build/synth/adu_top/synth.v"
def   = "build/layout/adu_top/final.def"
gds   = "build/layout/adu_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/adu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/adu_top_shift.sdc"]

# ----------------------------------------------------------------------
# Clock and reset drivers, scan, and shift-mode copies of the budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "ctl_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "fab_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*_rst_n"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cpl_*"
modes     = ["shift"]
output_ns = [0.0, 0.400]
load_ff   = 4.0

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "adu_chan"
lef   = "build/layout/adu_chan/adu_chan.lef"
gds   = "build/layout/adu_chan/final.gds"
lib   = { slow = "build/layout/adu_chan/adu_chan_slow.lib", fast = "build/layout/adu_chan/adu_chan_fast.lib", typical = "build/layout/adu_chan/adu_chan_typical.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
