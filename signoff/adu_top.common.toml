# ----------------------------------------------------------------------
# adu_top.common.toml   Top level sign-off settings of every build
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
# The kit's SS, TT and FF, and for the shift mode two more: SS_rcmax is
# the SS library with max RC and FF_rcmin the FF library with min RC, the
# same libraries and RC as SS and FF. They exist so that the partition's
# [[macro]] lib below, which is chosen by corner name, can give the shift
# mode the partition's shift timing views (setup and hold arcs from its
# scan_in, written with scan_enable held at 1) and the func mode its func
# views, in one run.

[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[[corner]]
name = "SS_rcmax"
role = "slow"

[[corner]]
name = "FF_rcmin"
role = "fast"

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
    ["M9", 4.040, 6.225],
    ["M9", 4.040, 12.225],
    ["M9", 4.040, 18.225],
    ["M9", 10.040, 6.225],
    ["M9", 10.040, 12.225],
    ["M9", 10.040, 18.225],
    ["M9", 4.040, 86.225],
    ["M9", 4.040, 92.225],
    ["M9", 4.040, 98.225],
    ["M9", 10.040, 86.225],
    ["M9", 10.040, 92.225],
    ["M9", 10.040, 98.225],
    ["M9", 40.040, 46.225],
    ["M9", 40.040, 52.225],
    ["M9", 40.040, 58.225],
    ["M9", 46.040, 46.225],
    ["M9", 46.040, 52.225],
    ["M9", 46.040, 58.225],
    ["M9", 52.040, 46.225],
    ["M9", 52.040, 52.225],
    ["M9", 52.040, 58.225],
    ["M9", 40.040, 126.225],
    ["M9", 40.040, 132.225],
    ["M9", 40.040, 138.225],
    ["M9", 46.040, 126.225],
    ["M9", 46.040, 132.225],
    ["M9", 46.040, 138.225],
    ["M9", 52.040, 126.225],
    ["M9", 52.040, 132.225],
    ["M9", 52.040, 138.225],
    ["M9", 82.040, 6.225],
    ["M9", 82.040, 12.225],
    ["M9", 82.040, 18.225],
    ["M9", 88.040, 6.225],
    ["M9", 88.040, 12.225],
    ["M9", 88.040, 18.225],
    ["M9", 82.040, 86.225],
    ["M9", 82.040, 92.225],
    ["M9", 82.040, 98.225],
    ["M9", 88.040, 86.225],
    ["M9", 88.040, 92.225],
    ["M9", 88.040, 98.225],
    ["M9", 118.040, 46.225],
    ["M9", 118.040, 52.225],
    ["M9", 118.040, 58.225],
    ["M9", 124.040, 46.225],
    ["M9", 124.040, 52.225],
    ["M9", 124.040, 58.225],
    ["M9", 130.040, 46.225],
    ["M9", 130.040, 52.225],
    ["M9", 130.040, 58.225],
    ["M9", 118.040, 126.225],
    ["M9", 118.040, 132.225],
    ["M9", 118.040, 138.225],
    ["M9", 124.040, 126.225],
    ["M9", 124.040, 132.225],
    ["M9", 124.040, 138.225],
    ["M9", 130.040, 126.225],
    ["M9", 130.040, 132.225],
    ["M9", 130.040, 138.225],
    ["M9", 160.040, 6.225],
    ["M9", 160.040, 12.225],
    ["M9", 160.040, 18.225],
    ["M9", 166.040, 6.225],
    ["M9", 166.040, 12.225],
    ["M9", 166.040, 18.225],
    ["M9", 172.040, 6.225],
    ["M9", 172.040, 12.225],
    ["M9", 172.040, 18.225],
    ["M9", 160.040, 86.225],
    ["M9", 160.040, 92.225],
    ["M9", 160.040, 98.225],
    ["M9", 166.040, 86.225],
    ["M9", 166.040, 92.225],
    ["M9", 166.040, 98.225],
    ["M9", 172.040, 86.225],
    ["M9", 172.040, 92.225],
    ["M9", 172.040, 98.225],
    ["M9", 202.040, 46.225],
    ["M9", 202.040, 52.225],
    ["M9", 202.040, 58.225],
    ["M9", 208.040, 46.225],
    ["M9", 208.040, 52.225],
    ["M9", 208.040, 58.225],
    ["M9", 202.040, 126.225],
    ["M9", 202.040, 132.225],
    ["M9", 202.040, 138.225],
    ["M9", 208.040, 126.225],
    ["M9", 208.040, 132.225],
    ["M9", 208.040, 138.225],
    ["M9", 238.040, 6.225],
    ["M9", 238.040, 12.225],
    ["M9", 238.040, 18.225],
    ["M9", 244.040, 6.225],
    ["M9", 244.040, 12.225],
    ["M9", 244.040, 18.225],
    ["M9", 250.040, 6.225],
    ["M9", 250.040, 12.225],
    ["M9", 250.040, 18.225],
    ["M9", 238.040, 86.225],
    ["M9", 238.040, 92.225],
    ["M9", 238.040, 98.225],
    ["M9", 244.040, 86.225],
    ["M9", 244.040, 92.225],
    ["M9", 244.040, 98.225],
    ["M9", 250.040, 86.225],
    ["M9", 250.040, 92.225],
    ["M9", 250.040, 98.225],
    ["M9", 280.040, 46.225],
    ["M9", 280.040, 52.225],
    ["M9", 280.040, 58.225],
    ["M9", 286.040, 46.225],
    ["M9", 286.040, 52.225],
    ["M9", 286.040, 58.225],
    ["M9", 292.040, 46.225],
    ["M9", 292.040, 52.225],
    ["M9", 292.040, 58.225],
    ["M9", 280.040, 126.225],
    ["M9", 280.040, 132.225],
    ["M9", 280.040, 138.225],
    ["M9", 286.040, 126.225],
    ["M9", 286.040, 132.225],
    ["M9", 286.040, 138.225],
    ["M9", 292.040, 126.225],
    ["M9", 292.040, 132.225],
    ["M9", 292.040, 138.225],
    ["M9", 322.040, 6.225],
    ["M9", 322.040, 12.225],
    ["M9", 322.040, 18.225],
    ["M9", 328.040, 6.225],
    ["M9", 328.040, 12.225],
    ["M9", 328.040, 18.225],
    ["M9", 322.040, 86.225],
    ["M9", 322.040, 92.225],
    ["M9", 322.040, 98.225],
    ["M9", 328.040, 86.225],
    ["M9", 328.040, 92.225],
    ["M9", 328.040, 98.225],
    ["M9", 358.040, 46.225],
    ["M9", 358.040, 52.225],
    ["M9", 358.040, 58.225],
    ["M9", 364.040, 46.225],
    ["M9", 364.040, 52.225],
    ["M9", 364.040, 58.225],
    ["M9", 370.040, 46.225],
    ["M9", 370.040, 52.225],
    ["M9", 370.040, 58.225],
    ["M9", 358.040, 126.225],
    ["M9", 358.040, 132.225],
    ["M9", 358.040, 138.225],
    ["M9", 364.040, 126.225],
    ["M9", 364.040, 132.225],
    ["M9", 364.040, 138.225],
    ["M9", 370.040, 126.225],
    ["M9", 370.040, 132.225],
    ["M9", 370.040, 138.225],
    ["M9", 400.040, 6.225],
    ["M9", 400.040, 12.225],
    ["M9", 400.040, 18.225],
    ["M9", 406.040, 6.225],
    ["M9", 406.040, 12.225],
    ["M9", 406.040, 18.225],
    ["M9", 412.040, 6.225],
    ["M9", 412.040, 12.225],
    ["M9", 412.040, 18.225],
    ["M9", 400.040, 86.225],
    ["M9", 400.040, 92.225],
    ["M9", 400.040, 98.225],
    ["M9", 406.040, 86.225],
    ["M9", 406.040, 92.225],
    ["M9", 406.040, 98.225],
    ["M9", 412.040, 86.225],
    ["M9", 412.040, 92.225],
    ["M9", 412.040, 98.225],
    ["M9", 442.040, 46.225],
    ["M9", 442.040, 52.225],
    ["M9", 442.040, 58.225],
    ["M9", 448.040, 46.225],
    ["M9", 448.040, 52.225],
    ["M9", 448.040, 58.225],
    ["M9", 442.040, 126.225],
    ["M9", 442.040, 132.225],
    ["M9", 442.040, 138.225],
    ["M9", 448.040, 126.225],
    ["M9", 448.040, 132.225],
    ["M9", 448.040, 138.225],
    ["M9", 478.040, 6.225],
    ["M9", 478.040, 12.225],
    ["M9", 478.040, 18.225],
    ["M9", 484.040, 6.225],
    ["M9", 484.040, 12.225],
    ["M9", 484.040, 18.225],
    ["M9", 490.040, 6.225],
    ["M9", 490.040, 12.225],
    ["M9", 490.040, 18.225],
    ["M9", 478.040, 86.225],
    ["M9", 478.040, 92.225],
    ["M9", 478.040, 98.225],
    ["M9", 484.040, 86.225],
    ["M9", 484.040, 92.225],
    ["M9", 484.040, 98.225],
    ["M9", 490.040, 86.225],
    ["M9", 490.040, 92.225],
    ["M9", 490.040, 98.225],
    ["M9", 520.040, 46.225],
    ["M9", 520.040, 52.225],
    ["M9", 520.040, 58.225],
    ["M9", 526.040, 46.225],
    ["M9", 526.040, 52.225],
    ["M9", 526.040, 58.225],
    ["M9", 532.040, 46.225],
    ["M9", 532.040, 52.225],
    ["M9", 532.040, 58.225],
    ["M9", 520.040, 126.225],
    ["M9", 520.040, 132.225],
    ["M9", 520.040, 138.225],
    ["M9", 526.040, 126.225],
    ["M9", 526.040, 132.225],
    ["M9", 526.040, 138.225],
    ["M9", 532.040, 126.225],
    ["M9", 532.040, 132.225],
    ["M9", 532.040, 138.225],
    ["M9", 562.040, 6.225],
    ["M9", 562.040, 12.225],
    ["M9", 562.040, 18.225],
    ["M9", 568.040, 6.225],
    ["M9", 568.040, 12.225],
    ["M9", 568.040, 18.225],
    ["M9", 562.040, 86.225],
    ["M9", 562.040, 92.225],
    ["M9", 562.040, 98.225],
    ["M9", 568.040, 86.225],
    ["M9", 568.040, 92.225],
    ["M9", 568.040, 98.225],
    ["M9", 598.040, 46.225],
    ["M9", 598.040, 52.225],
    ["M9", 598.040, 58.225],
    ["M9", 604.040, 46.225],
    ["M9", 604.040, 52.225],
    ["M9", 604.040, 58.225],
    ["M9", 610.040, 46.225],
    ["M9", 610.040, 52.225],
    ["M9", 610.040, 58.225],
    ["M9", 598.040, 126.225],
    ["M9", 598.040, 132.225],
    ["M9", 598.040, 138.225],
    ["M9", 604.040, 126.225],
    ["M9", 604.040, 132.225],
    ["M9", 604.040, 138.225],
    ["M9", 610.040, 126.225],
    ["M9", 610.040, 132.225],
    ["M9", 610.040, 138.225],
    ["M9", 640.040, 6.225],
    ["M9", 640.040, 12.225],
    ["M9", 640.040, 18.225],
    ["M9", 646.040, 6.225],
    ["M9", 646.040, 12.225],
    ["M9", 646.040, 18.225],
    ["M9", 652.040, 6.225],
    ["M9", 652.040, 12.225],
    ["M9", 652.040, 18.225],
    ["M9", 640.040, 86.225],
    ["M9", 640.040, 92.225],
    ["M9", 640.040, 98.225],
    ["M9", 646.040, 86.225],
    ["M9", 646.040, 92.225],
    ["M9", 646.040, 98.225],
    ["M9", 652.040, 86.225],
    ["M9", 652.040, 92.225],
    ["M9", 652.040, 98.225],
    ["M9", 682.040, 46.225],
    ["M9", 682.040, 52.225],
    ["M9", 682.040, 58.225],
    ["M9", 688.040, 46.225],
    ["M9", 688.040, 52.225],
    ["M9", 688.040, 58.225],
    ["M9", 682.040, 126.225],
    ["M9", 682.040, 132.225],
    ["M9", 682.040, 138.225],
    ["M9", 688.040, 126.225],
    ["M9", 688.040, 132.225],
    ["M9", 688.040, 138.225],
    ["M9", 718.040, 6.225],
    ["M9", 718.040, 12.225],
    ["M9", 718.040, 18.225],
    ["M9", 724.040, 6.225],
    ["M9", 724.040, 12.225],
    ["M9", 724.040, 18.225],
    ["M9", 730.040, 6.225],
    ["M9", 730.040, 12.225],
    ["M9", 730.040, 18.225],
    ["M9", 718.040, 86.225],
    ["M9", 718.040, 92.225],
    ["M9", 718.040, 98.225],
    ["M9", 724.040, 86.225],
    ["M9", 724.040, 92.225],
    ["M9", 724.040, 98.225],
    ["M9", 730.040, 86.225],
    ["M9", 730.040, 92.225],
    ["M9", 730.040, 98.225],
    ["M9", 760.040, 46.225],
    ["M9", 760.040, 52.225],
    ["M9", 760.040, 58.225],
    ["M9", 766.040, 46.225],
    ["M9", 766.040, 52.225],
    ["M9", 766.040, 58.225],
    ["M9", 772.040, 46.225],
    ["M9", 772.040, 52.225],
    ["M9", 772.040, 58.225],
    ["M9", 760.040, 126.225],
    ["M9", 760.040, 132.225],
    ["M9", 760.040, 138.225],
    ["M9", 766.040, 126.225],
    ["M9", 766.040, 132.225],
    ["M9", 766.040, 138.225],
    ["M9", 772.040, 126.225],
    ["M9", 772.040, 132.225],
    ["M9", 772.040, 138.225],
    ["M9", 802.040, 6.225],
    ["M9", 802.040, 12.225],
    ["M9", 802.040, 18.225],
    ["M9", 808.040, 6.225],
    ["M9", 808.040, 12.225],
    ["M9", 808.040, 18.225],
    ["M9", 802.040, 86.225],
    ["M9", 802.040, 92.225],
    ["M9", 802.040, 98.225],
    ["M9", 808.040, 86.225],
    ["M9", 808.040, 92.225],
    ["M9", 808.040, 98.225],
]
sources.VSS = [
    ["M9", 1.040, 46.225],
    ["M9", 1.040, 52.225],
    ["M9", 1.040, 58.225],
    ["M9", 7.040, 46.225],
    ["M9", 7.040, 52.225],
    ["M9", 7.040, 58.225],
    ["M9", 13.040, 46.225],
    ["M9", 13.040, 52.225],
    ["M9", 13.040, 58.225],
    ["M9", 1.040, 126.225],
    ["M9", 1.040, 132.225],
    ["M9", 1.040, 138.225],
    ["M9", 7.040, 126.225],
    ["M9", 7.040, 132.225],
    ["M9", 7.040, 138.225],
    ["M9", 13.040, 126.225],
    ["M9", 13.040, 132.225],
    ["M9", 13.040, 138.225],
    ["M9", 43.040, 6.225],
    ["M9", 43.040, 12.225],
    ["M9", 43.040, 18.225],
    ["M9", 49.040, 6.225],
    ["M9", 49.040, 12.225],
    ["M9", 49.040, 18.225],
    ["M9", 43.040, 86.225],
    ["M9", 43.040, 92.225],
    ["M9", 43.040, 98.225],
    ["M9", 49.040, 86.225],
    ["M9", 49.040, 92.225],
    ["M9", 49.040, 98.225],
    ["M9", 79.040, 46.225],
    ["M9", 79.040, 52.225],
    ["M9", 79.040, 58.225],
    ["M9", 85.040, 46.225],
    ["M9", 85.040, 52.225],
    ["M9", 85.040, 58.225],
    ["M9", 91.040, 46.225],
    ["M9", 91.040, 52.225],
    ["M9", 91.040, 58.225],
    ["M9", 79.040, 126.225],
    ["M9", 79.040, 132.225],
    ["M9", 79.040, 138.225],
    ["M9", 85.040, 126.225],
    ["M9", 85.040, 132.225],
    ["M9", 85.040, 138.225],
    ["M9", 91.040, 126.225],
    ["M9", 91.040, 132.225],
    ["M9", 91.040, 138.225],
    ["M9", 121.040, 6.225],
    ["M9", 121.040, 12.225],
    ["M9", 121.040, 18.225],
    ["M9", 127.040, 6.225],
    ["M9", 127.040, 12.225],
    ["M9", 127.040, 18.225],
    ["M9", 133.040, 6.225],
    ["M9", 133.040, 12.225],
    ["M9", 133.040, 18.225],
    ["M9", 121.040, 86.225],
    ["M9", 121.040, 92.225],
    ["M9", 121.040, 98.225],
    ["M9", 127.040, 86.225],
    ["M9", 127.040, 92.225],
    ["M9", 127.040, 98.225],
    ["M9", 133.040, 86.225],
    ["M9", 133.040, 92.225],
    ["M9", 133.040, 98.225],
    ["M9", 163.040, 46.225],
    ["M9", 163.040, 52.225],
    ["M9", 163.040, 58.225],
    ["M9", 169.040, 46.225],
    ["M9", 169.040, 52.225],
    ["M9", 169.040, 58.225],
    ["M9", 163.040, 126.225],
    ["M9", 163.040, 132.225],
    ["M9", 163.040, 138.225],
    ["M9", 169.040, 126.225],
    ["M9", 169.040, 132.225],
    ["M9", 169.040, 138.225],
    ["M9", 199.040, 6.225],
    ["M9", 199.040, 12.225],
    ["M9", 199.040, 18.225],
    ["M9", 205.040, 6.225],
    ["M9", 205.040, 12.225],
    ["M9", 205.040, 18.225],
    ["M9", 211.040, 6.225],
    ["M9", 211.040, 12.225],
    ["M9", 211.040, 18.225],
    ["M9", 199.040, 86.225],
    ["M9", 199.040, 92.225],
    ["M9", 199.040, 98.225],
    ["M9", 205.040, 86.225],
    ["M9", 205.040, 92.225],
    ["M9", 205.040, 98.225],
    ["M9", 211.040, 86.225],
    ["M9", 211.040, 92.225],
    ["M9", 211.040, 98.225],
    ["M9", 241.040, 46.225],
    ["M9", 241.040, 52.225],
    ["M9", 241.040, 58.225],
    ["M9", 247.040, 46.225],
    ["M9", 247.040, 52.225],
    ["M9", 247.040, 58.225],
    ["M9", 253.040, 46.225],
    ["M9", 253.040, 52.225],
    ["M9", 253.040, 58.225],
    ["M9", 241.040, 126.225],
    ["M9", 241.040, 132.225],
    ["M9", 241.040, 138.225],
    ["M9", 247.040, 126.225],
    ["M9", 247.040, 132.225],
    ["M9", 247.040, 138.225],
    ["M9", 253.040, 126.225],
    ["M9", 253.040, 132.225],
    ["M9", 253.040, 138.225],
    ["M9", 283.040, 6.225],
    ["M9", 283.040, 12.225],
    ["M9", 283.040, 18.225],
    ["M9", 289.040, 6.225],
    ["M9", 289.040, 12.225],
    ["M9", 289.040, 18.225],
    ["M9", 283.040, 86.225],
    ["M9", 283.040, 92.225],
    ["M9", 283.040, 98.225],
    ["M9", 289.040, 86.225],
    ["M9", 289.040, 92.225],
    ["M9", 289.040, 98.225],
    ["M9", 319.040, 46.225],
    ["M9", 319.040, 52.225],
    ["M9", 319.040, 58.225],
    ["M9", 325.040, 46.225],
    ["M9", 325.040, 52.225],
    ["M9", 325.040, 58.225],
    ["M9", 331.040, 46.225],
    ["M9", 331.040, 52.225],
    ["M9", 331.040, 58.225],
    ["M9", 319.040, 126.225],
    ["M9", 319.040, 132.225],
    ["M9", 319.040, 138.225],
    ["M9", 325.040, 126.225],
    ["M9", 325.040, 132.225],
    ["M9", 325.040, 138.225],
    ["M9", 331.040, 126.225],
    ["M9", 331.040, 132.225],
    ["M9", 331.040, 138.225],
    ["M9", 361.040, 6.225],
    ["M9", 361.040, 12.225],
    ["M9", 361.040, 18.225],
    ["M9", 367.040, 6.225],
    ["M9", 367.040, 12.225],
    ["M9", 367.040, 18.225],
    ["M9", 373.040, 6.225],
    ["M9", 373.040, 12.225],
    ["M9", 373.040, 18.225],
    ["M9", 361.040, 86.225],
    ["M9", 361.040, 92.225],
    ["M9", 361.040, 98.225],
    ["M9", 367.040, 86.225],
    ["M9", 367.040, 92.225],
    ["M9", 367.040, 98.225],
    ["M9", 373.040, 86.225],
    ["M9", 373.040, 92.225],
    ["M9", 373.040, 98.225],
    ["M9", 403.040, 46.225],
    ["M9", 403.040, 52.225],
    ["M9", 403.040, 58.225],
    ["M9", 409.040, 46.225],
    ["M9", 409.040, 52.225],
    ["M9", 409.040, 58.225],
    ["M9", 403.040, 126.225],
    ["M9", 403.040, 132.225],
    ["M9", 403.040, 138.225],
    ["M9", 409.040, 126.225],
    ["M9", 409.040, 132.225],
    ["M9", 409.040, 138.225],
    ["M9", 439.040, 6.225],
    ["M9", 439.040, 12.225],
    ["M9", 439.040, 18.225],
    ["M9", 445.040, 6.225],
    ["M9", 445.040, 12.225],
    ["M9", 445.040, 18.225],
    ["M9", 451.040, 6.225],
    ["M9", 451.040, 12.225],
    ["M9", 451.040, 18.225],
    ["M9", 439.040, 86.225],
    ["M9", 439.040, 92.225],
    ["M9", 439.040, 98.225],
    ["M9", 445.040, 86.225],
    ["M9", 445.040, 92.225],
    ["M9", 445.040, 98.225],
    ["M9", 451.040, 86.225],
    ["M9", 451.040, 92.225],
    ["M9", 451.040, 98.225],
    ["M9", 481.040, 46.225],
    ["M9", 481.040, 52.225],
    ["M9", 481.040, 58.225],
    ["M9", 487.040, 46.225],
    ["M9", 487.040, 52.225],
    ["M9", 487.040, 58.225],
    ["M9", 493.040, 46.225],
    ["M9", 493.040, 52.225],
    ["M9", 493.040, 58.225],
    ["M9", 481.040, 126.225],
    ["M9", 481.040, 132.225],
    ["M9", 481.040, 138.225],
    ["M9", 487.040, 126.225],
    ["M9", 487.040, 132.225],
    ["M9", 487.040, 138.225],
    ["M9", 493.040, 126.225],
    ["M9", 493.040, 132.225],
    ["M9", 493.040, 138.225],
    ["M9", 523.040, 6.225],
    ["M9", 523.040, 12.225],
    ["M9", 523.040, 18.225],
    ["M9", 529.040, 6.225],
    ["M9", 529.040, 12.225],
    ["M9", 529.040, 18.225],
    ["M9", 523.040, 86.225],
    ["M9", 523.040, 92.225],
    ["M9", 523.040, 98.225],
    ["M9", 529.040, 86.225],
    ["M9", 529.040, 92.225],
    ["M9", 529.040, 98.225],
    ["M9", 559.040, 46.225],
    ["M9", 559.040, 52.225],
    ["M9", 559.040, 58.225],
    ["M9", 565.040, 46.225],
    ["M9", 565.040, 52.225],
    ["M9", 565.040, 58.225],
    ["M9", 571.040, 46.225],
    ["M9", 571.040, 52.225],
    ["M9", 571.040, 58.225],
    ["M9", 559.040, 126.225],
    ["M9", 559.040, 132.225],
    ["M9", 559.040, 138.225],
    ["M9", 565.040, 126.225],
    ["M9", 565.040, 132.225],
    ["M9", 565.040, 138.225],
    ["M9", 571.040, 126.225],
    ["M9", 571.040, 132.225],
    ["M9", 571.040, 138.225],
    ["M9", 601.040, 6.225],
    ["M9", 601.040, 12.225],
    ["M9", 601.040, 18.225],
    ["M9", 607.040, 6.225],
    ["M9", 607.040, 12.225],
    ["M9", 607.040, 18.225],
    ["M9", 613.040, 6.225],
    ["M9", 613.040, 12.225],
    ["M9", 613.040, 18.225],
    ["M9", 601.040, 86.225],
    ["M9", 601.040, 92.225],
    ["M9", 601.040, 98.225],
    ["M9", 607.040, 86.225],
    ["M9", 607.040, 92.225],
    ["M9", 607.040, 98.225],
    ["M9", 613.040, 86.225],
    ["M9", 613.040, 92.225],
    ["M9", 613.040, 98.225],
    ["M9", 643.040, 46.225],
    ["M9", 643.040, 52.225],
    ["M9", 643.040, 58.225],
    ["M9", 649.040, 46.225],
    ["M9", 649.040, 52.225],
    ["M9", 649.040, 58.225],
    ["M9", 643.040, 126.225],
    ["M9", 643.040, 132.225],
    ["M9", 643.040, 138.225],
    ["M9", 649.040, 126.225],
    ["M9", 649.040, 132.225],
    ["M9", 649.040, 138.225],
    ["M9", 679.040, 6.225],
    ["M9", 679.040, 12.225],
    ["M9", 679.040, 18.225],
    ["M9", 685.040, 6.225],
    ["M9", 685.040, 12.225],
    ["M9", 685.040, 18.225],
    ["M9", 691.040, 6.225],
    ["M9", 691.040, 12.225],
    ["M9", 691.040, 18.225],
    ["M9", 679.040, 86.225],
    ["M9", 679.040, 92.225],
    ["M9", 679.040, 98.225],
    ["M9", 685.040, 86.225],
    ["M9", 685.040, 92.225],
    ["M9", 685.040, 98.225],
    ["M9", 691.040, 86.225],
    ["M9", 691.040, 92.225],
    ["M9", 691.040, 98.225],
    ["M9", 721.040, 46.225],
    ["M9", 721.040, 52.225],
    ["M9", 721.040, 58.225],
    ["M9", 727.040, 46.225],
    ["M9", 727.040, 52.225],
    ["M9", 727.040, 58.225],
    ["M9", 733.040, 46.225],
    ["M9", 733.040, 52.225],
    ["M9", 733.040, 58.225],
    ["M9", 721.040, 126.225],
    ["M9", 721.040, 132.225],
    ["M9", 721.040, 138.225],
    ["M9", 727.040, 126.225],
    ["M9", 727.040, 132.225],
    ["M9", 727.040, 138.225],
    ["M9", 733.040, 126.225],
    ["M9", 733.040, 132.225],
    ["M9", 733.040, 138.225],
    ["M9", 763.040, 6.225],
    ["M9", 763.040, 12.225],
    ["M9", 763.040, 18.225],
    ["M9", 769.040, 6.225],
    ["M9", 769.040, 12.225],
    ["M9", 769.040, 18.225],
    ["M9", 763.040, 86.225],
    ["M9", 763.040, 92.225],
    ["M9", 763.040, 98.225],
    ["M9", 769.040, 86.225],
    ["M9", 769.040, 92.225],
    ["M9", 769.040, 98.225],
    ["M9", 799.040, 46.225],
    ["M9", 799.040, 52.225],
    ["M9", 799.040, 58.225],
    ["M9", 805.040, 46.225],
    ["M9", 805.040, 52.225],
    ["M9", 805.040, 58.225],
    ["M9", 811.040, 46.225],
    ["M9", 811.040, 52.225],
    ["M9", 811.040, 58.225],
    ["M9", 799.040, 126.225],
    ["M9", 799.040, 132.225],
    ["M9", 799.040, 138.225],
    ["M9", 805.040, 126.225],
    ["M9", 805.040, 132.225],
    ["M9", 805.040, 138.225],
    ["M9", 811.040, 126.225],
    ["M9", 811.040, 132.225],
    ["M9", 811.040, 138.225],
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
