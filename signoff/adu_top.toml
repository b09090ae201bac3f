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
# Power
# ----------------------------------------------------------------------

# Bumps on a 40 um pitch, VDD and VSS alternating, each fed as three
# points on its M9 strap under a 16 um pad. Written by
# scripts/bump_sources.tcl from the routed top (make power-sources).
[power]
sources.VDD = [
    ["M9", 4.040, 13.110],
    ["M9", 4.040, 19.110],
    ["M9", 4.040, 25.110],
    ["M9", 10.040, 13.110],
    ["M9", 10.040, 19.110],
    ["M9", 10.040, 25.110],
    ["M9", 4.040, 93.110],
    ["M9", 4.040, 99.110],
    ["M9", 4.040, 105.110],
    ["M9", 10.040, 93.110],
    ["M9", 10.040, 99.110],
    ["M9", 10.040, 105.110],
    ["M9", 40.040, 53.110],
    ["M9", 40.040, 59.110],
    ["M9", 40.040, 65.110],
    ["M9", 46.040, 53.110],
    ["M9", 46.040, 59.110],
    ["M9", 46.040, 65.110],
    ["M9", 52.040, 53.110],
    ["M9", 52.040, 59.110],
    ["M9", 52.040, 65.110],
    ["M9", 40.040, 133.110],
    ["M9", 40.040, 139.110],
    ["M9", 40.040, 145.110],
    ["M9", 46.040, 133.110],
    ["M9", 46.040, 139.110],
    ["M9", 46.040, 145.110],
    ["M9", 52.040, 133.110],
    ["M9", 52.040, 139.110],
    ["M9", 52.040, 145.110],
    ["M9", 82.040, 13.110],
    ["M9", 82.040, 19.110],
    ["M9", 82.040, 25.110],
    ["M9", 88.040, 13.110],
    ["M9", 88.040, 19.110],
    ["M9", 88.040, 25.110],
    ["M9", 82.040, 93.110],
    ["M9", 82.040, 99.110],
    ["M9", 82.040, 105.110],
    ["M9", 88.040, 93.110],
    ["M9", 88.040, 99.110],
    ["M9", 88.040, 105.110],
    ["M9", 118.040, 53.110],
    ["M9", 118.040, 59.110],
    ["M9", 118.040, 65.110],
    ["M9", 124.040, 53.110],
    ["M9", 124.040, 59.110],
    ["M9", 124.040, 65.110],
    ["M9", 130.040, 53.110],
    ["M9", 130.040, 59.110],
    ["M9", 130.040, 65.110],
    ["M9", 118.040, 133.110],
    ["M9", 118.040, 139.110],
    ["M9", 118.040, 145.110],
    ["M9", 124.040, 133.110],
    ["M9", 124.040, 139.110],
    ["M9", 124.040, 145.110],
    ["M9", 130.040, 133.110],
    ["M9", 130.040, 139.110],
    ["M9", 130.040, 145.110],
    ["M9", 160.040, 13.110],
    ["M9", 160.040, 19.110],
    ["M9", 160.040, 25.110],
    ["M9", 166.040, 13.110],
    ["M9", 166.040, 19.110],
    ["M9", 166.040, 25.110],
    ["M9", 172.040, 13.110],
    ["M9", 172.040, 19.110],
    ["M9", 172.040, 25.110],
    ["M9", 160.040, 93.110],
    ["M9", 160.040, 99.110],
    ["M9", 160.040, 105.110],
    ["M9", 166.040, 93.110],
    ["M9", 166.040, 99.110],
    ["M9", 166.040, 105.110],
    ["M9", 172.040, 93.110],
    ["M9", 172.040, 99.110],
    ["M9", 172.040, 105.110],
    ["M9", 202.040, 53.110],
    ["M9", 202.040, 59.110],
    ["M9", 202.040, 65.110],
    ["M9", 208.040, 53.110],
    ["M9", 208.040, 59.110],
    ["M9", 208.040, 65.110],
    ["M9", 202.040, 133.110],
    ["M9", 202.040, 139.110],
    ["M9", 202.040, 145.110],
    ["M9", 208.040, 133.110],
    ["M9", 208.040, 139.110],
    ["M9", 208.040, 145.110],
    ["M9", 238.040, 13.110],
    ["M9", 238.040, 19.110],
    ["M9", 238.040, 25.110],
    ["M9", 244.040, 13.110],
    ["M9", 244.040, 19.110],
    ["M9", 244.040, 25.110],
    ["M9", 250.040, 13.110],
    ["M9", 250.040, 19.110],
    ["M9", 250.040, 25.110],
    ["M9", 238.040, 93.110],
    ["M9", 238.040, 99.110],
    ["M9", 238.040, 105.110],
    ["M9", 244.040, 93.110],
    ["M9", 244.040, 99.110],
    ["M9", 244.040, 105.110],
    ["M9", 250.040, 93.110],
    ["M9", 250.040, 99.110],
    ["M9", 250.040, 105.110],
    ["M9", 280.040, 53.110],
    ["M9", 280.040, 59.110],
    ["M9", 280.040, 65.110],
    ["M9", 286.040, 53.110],
    ["M9", 286.040, 59.110],
    ["M9", 286.040, 65.110],
    ["M9", 292.040, 53.110],
    ["M9", 292.040, 59.110],
    ["M9", 292.040, 65.110],
    ["M9", 280.040, 133.110],
    ["M9", 280.040, 139.110],
    ["M9", 280.040, 145.110],
    ["M9", 286.040, 133.110],
    ["M9", 286.040, 139.110],
    ["M9", 286.040, 145.110],
    ["M9", 292.040, 133.110],
    ["M9", 292.040, 139.110],
    ["M9", 292.040, 145.110],
    ["M9", 322.040, 13.110],
    ["M9", 322.040, 19.110],
    ["M9", 322.040, 25.110],
    ["M9", 328.040, 13.110],
    ["M9", 328.040, 19.110],
    ["M9", 328.040, 25.110],
    ["M9", 322.040, 93.110],
    ["M9", 322.040, 99.110],
    ["M9", 322.040, 105.110],
    ["M9", 328.040, 93.110],
    ["M9", 328.040, 99.110],
    ["M9", 328.040, 105.110],
    ["M9", 358.040, 53.110],
    ["M9", 358.040, 59.110],
    ["M9", 358.040, 65.110],
    ["M9", 364.040, 53.110],
    ["M9", 364.040, 59.110],
    ["M9", 364.040, 65.110],
    ["M9", 370.040, 53.110],
    ["M9", 370.040, 59.110],
    ["M9", 370.040, 65.110],
    ["M9", 358.040, 133.110],
    ["M9", 358.040, 139.110],
    ["M9", 358.040, 145.110],
    ["M9", 364.040, 133.110],
    ["M9", 364.040, 139.110],
    ["M9", 364.040, 145.110],
    ["M9", 370.040, 133.110],
    ["M9", 370.040, 139.110],
    ["M9", 370.040, 145.110],
    ["M9", 400.040, 13.110],
    ["M9", 400.040, 19.110],
    ["M9", 400.040, 25.110],
    ["M9", 406.040, 13.110],
    ["M9", 406.040, 19.110],
    ["M9", 406.040, 25.110],
    ["M9", 412.040, 13.110],
    ["M9", 412.040, 19.110],
    ["M9", 412.040, 25.110],
    ["M9", 400.040, 93.110],
    ["M9", 400.040, 99.110],
    ["M9", 400.040, 105.110],
    ["M9", 406.040, 93.110],
    ["M9", 406.040, 99.110],
    ["M9", 406.040, 105.110],
    ["M9", 412.040, 93.110],
    ["M9", 412.040, 99.110],
    ["M9", 412.040, 105.110],
    ["M9", 442.040, 53.110],
    ["M9", 442.040, 59.110],
    ["M9", 442.040, 65.110],
    ["M9", 448.040, 53.110],
    ["M9", 448.040, 59.110],
    ["M9", 448.040, 65.110],
    ["M9", 442.040, 133.110],
    ["M9", 442.040, 139.110],
    ["M9", 442.040, 145.110],
    ["M9", 448.040, 133.110],
    ["M9", 448.040, 139.110],
    ["M9", 448.040, 145.110],
    ["M9", 478.040, 13.110],
    ["M9", 478.040, 19.110],
    ["M9", 478.040, 25.110],
    ["M9", 484.040, 13.110],
    ["M9", 484.040, 19.110],
    ["M9", 484.040, 25.110],
    ["M9", 490.040, 13.110],
    ["M9", 490.040, 19.110],
    ["M9", 490.040, 25.110],
    ["M9", 478.040, 93.110],
    ["M9", 478.040, 99.110],
    ["M9", 478.040, 105.110],
    ["M9", 484.040, 93.110],
    ["M9", 484.040, 99.110],
    ["M9", 484.040, 105.110],
    ["M9", 490.040, 93.110],
    ["M9", 490.040, 99.110],
    ["M9", 490.040, 105.110],
    ["M9", 520.040, 53.110],
    ["M9", 520.040, 59.110],
    ["M9", 520.040, 65.110],
    ["M9", 526.040, 53.110],
    ["M9", 526.040, 59.110],
    ["M9", 526.040, 65.110],
    ["M9", 532.040, 53.110],
    ["M9", 532.040, 59.110],
    ["M9", 532.040, 65.110],
    ["M9", 520.040, 133.110],
    ["M9", 520.040, 139.110],
    ["M9", 520.040, 145.110],
    ["M9", 526.040, 133.110],
    ["M9", 526.040, 139.110],
    ["M9", 526.040, 145.110],
    ["M9", 532.040, 133.110],
    ["M9", 532.040, 139.110],
    ["M9", 532.040, 145.110],
    ["M9", 562.040, 13.110],
    ["M9", 562.040, 19.110],
    ["M9", 562.040, 25.110],
    ["M9", 568.040, 13.110],
    ["M9", 568.040, 19.110],
    ["M9", 568.040, 25.110],
    ["M9", 562.040, 93.110],
    ["M9", 562.040, 99.110],
    ["M9", 562.040, 105.110],
    ["M9", 568.040, 93.110],
    ["M9", 568.040, 99.110],
    ["M9", 568.040, 105.110],
    ["M9", 598.040, 53.110],
    ["M9", 598.040, 59.110],
    ["M9", 598.040, 65.110],
    ["M9", 604.040, 53.110],
    ["M9", 604.040, 59.110],
    ["M9", 604.040, 65.110],
    ["M9", 610.040, 53.110],
    ["M9", 610.040, 59.110],
    ["M9", 610.040, 65.110],
    ["M9", 598.040, 133.110],
    ["M9", 598.040, 139.110],
    ["M9", 598.040, 145.110],
    ["M9", 604.040, 133.110],
    ["M9", 604.040, 139.110],
    ["M9", 604.040, 145.110],
    ["M9", 610.040, 133.110],
    ["M9", 610.040, 139.110],
    ["M9", 610.040, 145.110],
    ["M9", 640.040, 13.110],
    ["M9", 640.040, 19.110],
    ["M9", 640.040, 25.110],
    ["M9", 646.040, 13.110],
    ["M9", 646.040, 19.110],
    ["M9", 646.040, 25.110],
    ["M9", 652.040, 13.110],
    ["M9", 652.040, 19.110],
    ["M9", 652.040, 25.110],
    ["M9", 640.040, 93.110],
    ["M9", 640.040, 99.110],
    ["M9", 640.040, 105.110],
    ["M9", 646.040, 93.110],
    ["M9", 646.040, 99.110],
    ["M9", 646.040, 105.110],
    ["M9", 652.040, 93.110],
    ["M9", 652.040, 99.110],
    ["M9", 652.040, 105.110],
    ["M9", 682.040, 53.110],
    ["M9", 682.040, 59.110],
    ["M9", 682.040, 65.110],
    ["M9", 688.040, 53.110],
    ["M9", 688.040, 59.110],
    ["M9", 688.040, 65.110],
    ["M9", 682.040, 133.110],
    ["M9", 682.040, 139.110],
    ["M9", 682.040, 145.110],
    ["M9", 688.040, 133.110],
    ["M9", 688.040, 139.110],
    ["M9", 688.040, 145.110],
    ["M9", 718.040, 13.110],
    ["M9", 718.040, 19.110],
    ["M9", 718.040, 25.110],
    ["M9", 724.040, 13.110],
    ["M9", 724.040, 19.110],
    ["M9", 724.040, 25.110],
    ["M9", 730.040, 13.110],
    ["M9", 730.040, 19.110],
    ["M9", 730.040, 25.110],
    ["M9", 718.040, 93.110],
    ["M9", 718.040, 99.110],
    ["M9", 718.040, 105.110],
    ["M9", 724.040, 93.110],
    ["M9", 724.040, 99.110],
    ["M9", 724.040, 105.110],
    ["M9", 730.040, 93.110],
    ["M9", 730.040, 99.110],
    ["M9", 730.040, 105.110],
    ["M9", 760.040, 53.110],
    ["M9", 760.040, 59.110],
    ["M9", 760.040, 65.110],
    ["M9", 766.040, 53.110],
    ["M9", 766.040, 59.110],
    ["M9", 766.040, 65.110],
    ["M9", 772.040, 53.110],
    ["M9", 772.040, 59.110],
    ["M9", 772.040, 65.110],
    ["M9", 760.040, 133.110],
    ["M9", 760.040, 139.110],
    ["M9", 760.040, 145.110],
    ["M9", 766.040, 133.110],
    ["M9", 766.040, 139.110],
    ["M9", 766.040, 145.110],
    ["M9", 772.040, 133.110],
    ["M9", 772.040, 139.110],
    ["M9", 772.040, 145.110],
    ["M9", 802.040, 13.110],
    ["M9", 802.040, 19.110],
    ["M9", 802.040, 25.110],
    ["M9", 808.040, 13.110],
    ["M9", 808.040, 19.110],
    ["M9", 808.040, 25.110],
    ["M9", 802.040, 93.110],
    ["M9", 802.040, 99.110],
    ["M9", 802.040, 105.110],
    ["M9", 808.040, 93.110],
    ["M9", 808.040, 99.110],
    ["M9", 808.040, 105.110],
]
sources.VSS = [
    ["M9", 1.040, 53.110],
    ["M9", 1.040, 59.110],
    ["M9", 1.040, 65.110],
    ["M9", 7.040, 53.110],
    ["M9", 7.040, 59.110],
    ["M9", 7.040, 65.110],
    ["M9", 13.040, 53.110],
    ["M9", 13.040, 59.110],
    ["M9", 13.040, 65.110],
    ["M9", 1.040, 133.110],
    ["M9", 1.040, 139.110],
    ["M9", 1.040, 145.110],
    ["M9", 7.040, 133.110],
    ["M9", 7.040, 139.110],
    ["M9", 7.040, 145.110],
    ["M9", 13.040, 133.110],
    ["M9", 13.040, 139.110],
    ["M9", 13.040, 145.110],
    ["M9", 43.040, 13.110],
    ["M9", 43.040, 19.110],
    ["M9", 43.040, 25.110],
    ["M9", 49.040, 13.110],
    ["M9", 49.040, 19.110],
    ["M9", 49.040, 25.110],
    ["M9", 43.040, 93.110],
    ["M9", 43.040, 99.110],
    ["M9", 43.040, 105.110],
    ["M9", 49.040, 93.110],
    ["M9", 49.040, 99.110],
    ["M9", 49.040, 105.110],
    ["M9", 79.040, 53.110],
    ["M9", 79.040, 59.110],
    ["M9", 79.040, 65.110],
    ["M9", 85.040, 53.110],
    ["M9", 85.040, 59.110],
    ["M9", 85.040, 65.110],
    ["M9", 91.040, 53.110],
    ["M9", 91.040, 59.110],
    ["M9", 91.040, 65.110],
    ["M9", 79.040, 133.110],
    ["M9", 79.040, 139.110],
    ["M9", 79.040, 145.110],
    ["M9", 85.040, 133.110],
    ["M9", 85.040, 139.110],
    ["M9", 85.040, 145.110],
    ["M9", 91.040, 133.110],
    ["M9", 91.040, 139.110],
    ["M9", 91.040, 145.110],
    ["M9", 121.040, 13.110],
    ["M9", 121.040, 19.110],
    ["M9", 121.040, 25.110],
    ["M9", 127.040, 13.110],
    ["M9", 127.040, 19.110],
    ["M9", 127.040, 25.110],
    ["M9", 133.040, 13.110],
    ["M9", 133.040, 19.110],
    ["M9", 133.040, 25.110],
    ["M9", 121.040, 93.110],
    ["M9", 121.040, 99.110],
    ["M9", 121.040, 105.110],
    ["M9", 127.040, 93.110],
    ["M9", 127.040, 99.110],
    ["M9", 127.040, 105.110],
    ["M9", 133.040, 93.110],
    ["M9", 133.040, 99.110],
    ["M9", 133.040, 105.110],
    ["M9", 163.040, 53.110],
    ["M9", 163.040, 59.110],
    ["M9", 163.040, 65.110],
    ["M9", 169.040, 53.110],
    ["M9", 169.040, 59.110],
    ["M9", 169.040, 65.110],
    ["M9", 163.040, 133.110],
    ["M9", 163.040, 139.110],
    ["M9", 163.040, 145.110],
    ["M9", 169.040, 133.110],
    ["M9", 169.040, 139.110],
    ["M9", 169.040, 145.110],
    ["M9", 199.040, 13.110],
    ["M9", 199.040, 19.110],
    ["M9", 199.040, 25.110],
    ["M9", 205.040, 13.110],
    ["M9", 205.040, 19.110],
    ["M9", 205.040, 25.110],
    ["M9", 211.040, 13.110],
    ["M9", 211.040, 19.110],
    ["M9", 211.040, 25.110],
    ["M9", 199.040, 93.110],
    ["M9", 199.040, 99.110],
    ["M9", 199.040, 105.110],
    ["M9", 205.040, 93.110],
    ["M9", 205.040, 99.110],
    ["M9", 205.040, 105.110],
    ["M9", 211.040, 93.110],
    ["M9", 211.040, 99.110],
    ["M9", 211.040, 105.110],
    ["M9", 241.040, 53.110],
    ["M9", 241.040, 59.110],
    ["M9", 241.040, 65.110],
    ["M9", 247.040, 53.110],
    ["M9", 247.040, 59.110],
    ["M9", 247.040, 65.110],
    ["M9", 253.040, 53.110],
    ["M9", 253.040, 59.110],
    ["M9", 253.040, 65.110],
    ["M9", 241.040, 133.110],
    ["M9", 241.040, 139.110],
    ["M9", 241.040, 145.110],
    ["M9", 247.040, 133.110],
    ["M9", 247.040, 139.110],
    ["M9", 247.040, 145.110],
    ["M9", 253.040, 133.110],
    ["M9", 253.040, 139.110],
    ["M9", 253.040, 145.110],
    ["M9", 283.040, 13.110],
    ["M9", 283.040, 19.110],
    ["M9", 283.040, 25.110],
    ["M9", 289.040, 13.110],
    ["M9", 289.040, 19.110],
    ["M9", 289.040, 25.110],
    ["M9", 283.040, 93.110],
    ["M9", 283.040, 99.110],
    ["M9", 283.040, 105.110],
    ["M9", 289.040, 93.110],
    ["M9", 289.040, 99.110],
    ["M9", 289.040, 105.110],
    ["M9", 319.040, 53.110],
    ["M9", 319.040, 59.110],
    ["M9", 319.040, 65.110],
    ["M9", 325.040, 53.110],
    ["M9", 325.040, 59.110],
    ["M9", 325.040, 65.110],
    ["M9", 331.040, 53.110],
    ["M9", 331.040, 59.110],
    ["M9", 331.040, 65.110],
    ["M9", 319.040, 133.110],
    ["M9", 319.040, 139.110],
    ["M9", 319.040, 145.110],
    ["M9", 325.040, 133.110],
    ["M9", 325.040, 139.110],
    ["M9", 325.040, 145.110],
    ["M9", 331.040, 133.110],
    ["M9", 331.040, 139.110],
    ["M9", 331.040, 145.110],
    ["M9", 361.040, 13.110],
    ["M9", 361.040, 19.110],
    ["M9", 361.040, 25.110],
    ["M9", 367.040, 13.110],
    ["M9", 367.040, 19.110],
    ["M9", 367.040, 25.110],
    ["M9", 373.040, 13.110],
    ["M9", 373.040, 19.110],
    ["M9", 373.040, 25.110],
    ["M9", 361.040, 93.110],
    ["M9", 361.040, 99.110],
    ["M9", 361.040, 105.110],
    ["M9", 367.040, 93.110],
    ["M9", 367.040, 99.110],
    ["M9", 367.040, 105.110],
    ["M9", 373.040, 93.110],
    ["M9", 373.040, 99.110],
    ["M9", 373.040, 105.110],
    ["M9", 403.040, 53.110],
    ["M9", 403.040, 59.110],
    ["M9", 403.040, 65.110],
    ["M9", 409.040, 53.110],
    ["M9", 409.040, 59.110],
    ["M9", 409.040, 65.110],
    ["M9", 403.040, 133.110],
    ["M9", 403.040, 139.110],
    ["M9", 403.040, 145.110],
    ["M9", 409.040, 133.110],
    ["M9", 409.040, 139.110],
    ["M9", 409.040, 145.110],
    ["M9", 439.040, 13.110],
    ["M9", 439.040, 19.110],
    ["M9", 439.040, 25.110],
    ["M9", 445.040, 13.110],
    ["M9", 445.040, 19.110],
    ["M9", 445.040, 25.110],
    ["M9", 451.040, 13.110],
    ["M9", 451.040, 19.110],
    ["M9", 451.040, 25.110],
    ["M9", 439.040, 93.110],
    ["M9", 439.040, 99.110],
    ["M9", 439.040, 105.110],
    ["M9", 445.040, 93.110],
    ["M9", 445.040, 99.110],
    ["M9", 445.040, 105.110],
    ["M9", 451.040, 93.110],
    ["M9", 451.040, 99.110],
    ["M9", 451.040, 105.110],
    ["M9", 481.040, 53.110],
    ["M9", 481.040, 59.110],
    ["M9", 481.040, 65.110],
    ["M9", 487.040, 53.110],
    ["M9", 487.040, 59.110],
    ["M9", 487.040, 65.110],
    ["M9", 493.040, 53.110],
    ["M9", 493.040, 59.110],
    ["M9", 493.040, 65.110],
    ["M9", 481.040, 133.110],
    ["M9", 481.040, 139.110],
    ["M9", 481.040, 145.110],
    ["M9", 487.040, 133.110],
    ["M9", 487.040, 139.110],
    ["M9", 487.040, 145.110],
    ["M9", 493.040, 133.110],
    ["M9", 493.040, 139.110],
    ["M9", 493.040, 145.110],
    ["M9", 523.040, 13.110],
    ["M9", 523.040, 19.110],
    ["M9", 523.040, 25.110],
    ["M9", 529.040, 13.110],
    ["M9", 529.040, 19.110],
    ["M9", 529.040, 25.110],
    ["M9", 523.040, 93.110],
    ["M9", 523.040, 99.110],
    ["M9", 523.040, 105.110],
    ["M9", 529.040, 93.110],
    ["M9", 529.040, 99.110],
    ["M9", 529.040, 105.110],
    ["M9", 559.040, 53.110],
    ["M9", 559.040, 59.110],
    ["M9", 559.040, 65.110],
    ["M9", 565.040, 53.110],
    ["M9", 565.040, 59.110],
    ["M9", 565.040, 65.110],
    ["M9", 571.040, 53.110],
    ["M9", 571.040, 59.110],
    ["M9", 571.040, 65.110],
    ["M9", 559.040, 133.110],
    ["M9", 559.040, 139.110],
    ["M9", 559.040, 145.110],
    ["M9", 565.040, 133.110],
    ["M9", 565.040, 139.110],
    ["M9", 565.040, 145.110],
    ["M9", 571.040, 133.110],
    ["M9", 571.040, 139.110],
    ["M9", 571.040, 145.110],
    ["M9", 601.040, 13.110],
    ["M9", 601.040, 19.110],
    ["M9", 601.040, 25.110],
    ["M9", 607.040, 13.110],
    ["M9", 607.040, 19.110],
    ["M9", 607.040, 25.110],
    ["M9", 613.040, 13.110],
    ["M9", 613.040, 19.110],
    ["M9", 613.040, 25.110],
    ["M9", 601.040, 93.110],
    ["M9", 601.040, 99.110],
    ["M9", 601.040, 105.110],
    ["M9", 607.040, 93.110],
    ["M9", 607.040, 99.110],
    ["M9", 607.040, 105.110],
    ["M9", 613.040, 93.110],
    ["M9", 613.040, 99.110],
    ["M9", 613.040, 105.110],
    ["M9", 643.040, 53.110],
    ["M9", 643.040, 59.110],
    ["M9", 643.040, 65.110],
    ["M9", 649.040, 53.110],
    ["M9", 649.040, 59.110],
    ["M9", 649.040, 65.110],
    ["M9", 643.040, 133.110],
    ["M9", 643.040, 139.110],
    ["M9", 643.040, 145.110],
    ["M9", 649.040, 133.110],
    ["M9", 649.040, 139.110],
    ["M9", 649.040, 145.110],
    ["M9", 679.040, 13.110],
    ["M9", 679.040, 19.110],
    ["M9", 679.040, 25.110],
    ["M9", 685.040, 13.110],
    ["M9", 685.040, 19.110],
    ["M9", 685.040, 25.110],
    ["M9", 691.040, 13.110],
    ["M9", 691.040, 19.110],
    ["M9", 691.040, 25.110],
    ["M9", 679.040, 93.110],
    ["M9", 679.040, 99.110],
    ["M9", 679.040, 105.110],
    ["M9", 685.040, 93.110],
    ["M9", 685.040, 99.110],
    ["M9", 685.040, 105.110],
    ["M9", 691.040, 93.110],
    ["M9", 691.040, 99.110],
    ["M9", 691.040, 105.110],
    ["M9", 721.040, 53.110],
    ["M9", 721.040, 59.110],
    ["M9", 721.040, 65.110],
    ["M9", 727.040, 53.110],
    ["M9", 727.040, 59.110],
    ["M9", 727.040, 65.110],
    ["M9", 733.040, 53.110],
    ["M9", 733.040, 59.110],
    ["M9", 733.040, 65.110],
    ["M9", 721.040, 133.110],
    ["M9", 721.040, 139.110],
    ["M9", 721.040, 145.110],
    ["M9", 727.040, 133.110],
    ["M9", 727.040, 139.110],
    ["M9", 727.040, 145.110],
    ["M9", 733.040, 133.110],
    ["M9", 733.040, 139.110],
    ["M9", 733.040, 145.110],
    ["M9", 763.040, 13.110],
    ["M9", 763.040, 19.110],
    ["M9", 763.040, 25.110],
    ["M9", 769.040, 13.110],
    ["M9", 769.040, 19.110],
    ["M9", 769.040, 25.110],
    ["M9", 763.040, 93.110],
    ["M9", 763.040, 99.110],
    ["M9", 763.040, 105.110],
    ["M9", 769.040, 93.110],
    ["M9", 769.040, 99.110],
    ["M9", 769.040, 105.110],
    ["M9", 799.040, 53.110],
    ["M9", 799.040, 59.110],
    ["M9", 799.040, 65.110],
    ["M9", 805.040, 53.110],
    ["M9", 805.040, 59.110],
    ["M9", 805.040, 65.110],
    ["M9", 811.040, 53.110],
    ["M9", 811.040, 59.110],
    ["M9", 811.040, 65.110],
    ["M9", 799.040, 133.110],
    ["M9", 799.040, 139.110],
    ["M9", 799.040, 145.110],
    ["M9", 805.040, 133.110],
    ["M9", 805.040, 139.110],
    ["M9", 805.040, 145.110],
    ["M9", 811.040, 133.110],
    ["M9", 811.040, 139.110],
    ["M9", 811.040, 145.110],
]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes haddr[15:2] only, and every access is a word access"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]"]
reason = "bursts are taken beat by beat, protection and size are ignored, and a transfer starts on htrans[1]"

[[allow]]
what   = "unread_input"
names  = ["req_data[69]", "req_data[70]", "req_data[71]", "req_data[197]", "req_data[198]", "req_data[199]", "req_data[325]", "req_data[326]", "req_data[327]", "req_data[453]", "req_data[454]", "req_data[455]"]
reason = "bits 71 to 69 of each request word are reserved and ignored"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_ctl_rst_sync.stage1"]
reason = "asynchronous reset pin into its two-flop synchronizer on ctl_clk"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_rst_sync.stage1"]
reason = "asynchronous reset pin into its two-flop synchronizer on fab_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.hs_req", "u_cfg.hs_ack"]
reason = "request and acknowledge of the four-phase configuration handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["ctl_rst_q", "u_fab_rst_sync.stage2"]
reason = "each domain's reset state, so that either reset clears both halves of the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.hs_addr", "u_ahb.hs_wdata", "u_ahb.hs_write"]
reason = "held from before hs_req rises until the acknowledge is seen, and read only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.hs_rdata"]
reason = "held while hs_ack is high, and read only after the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_chan*.scan_in"]
reason = "scan data, shifted only with scan_en high; in functional mode scan_en is low and no scan flop captures it"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
