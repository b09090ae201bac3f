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
    ["M9", 12.540, 13.110],
    ["M9", 12.540, 19.110],
    ["M9", 12.540, 25.110],
    ["M9", 12.540, 93.110],
    ["M9", 12.540, 99.110],
    ["M9", 12.540, 105.110],
    ["M9", 52.540, 53.110],
    ["M9", 52.540, 59.110],
    ["M9", 52.540, 65.110],
    ["M9", 52.540, 133.110],
    ["M9", 52.540, 139.110],
    ["M9", 52.540, 145.110],
    ["M9", 92.540, 13.110],
    ["M9", 92.540, 19.110],
    ["M9", 92.540, 25.110],
    ["M9", 92.540, 93.110],
    ["M9", 92.540, 99.110],
    ["M9", 92.540, 105.110],
    ["M9", 132.540, 53.110],
    ["M9", 132.540, 59.110],
    ["M9", 132.540, 65.110],
    ["M9", 132.540, 133.110],
    ["M9", 132.540, 139.110],
    ["M9", 132.540, 145.110],
    ["M9", 172.540, 13.110],
    ["M9", 172.540, 19.110],
    ["M9", 172.540, 25.110],
    ["M9", 172.540, 93.110],
    ["M9", 172.540, 99.110],
    ["M9", 172.540, 105.110],
    ["M9", 212.540, 53.110],
    ["M9", 212.540, 59.110],
    ["M9", 212.540, 65.110],
    ["M9", 212.540, 133.110],
    ["M9", 212.540, 139.110],
    ["M9", 212.540, 145.110],
    ["M9", 252.540, 13.110],
    ["M9", 252.540, 19.110],
    ["M9", 252.540, 25.110],
    ["M9", 252.540, 93.110],
    ["M9", 252.540, 99.110],
    ["M9", 252.540, 105.110],
    ["M9", 292.540, 53.110],
    ["M9", 292.540, 59.110],
    ["M9", 292.540, 65.110],
    ["M9", 292.540, 133.110],
    ["M9", 292.540, 139.110],
    ["M9", 292.540, 145.110],
    ["M9", 332.540, 13.110],
    ["M9", 332.540, 19.110],
    ["M9", 332.540, 25.110],
    ["M9", 332.540, 93.110],
    ["M9", 332.540, 99.110],
    ["M9", 332.540, 105.110],
    ["M9", 372.540, 53.110],
    ["M9", 372.540, 59.110],
    ["M9", 372.540, 65.110],
    ["M9", 372.540, 133.110],
    ["M9", 372.540, 139.110],
    ["M9", 372.540, 145.110],
    ["M9", 412.540, 13.110],
    ["M9", 412.540, 19.110],
    ["M9", 412.540, 25.110],
    ["M9", 412.540, 93.110],
    ["M9", 412.540, 99.110],
    ["M9", 412.540, 105.110],
    ["M9", 452.540, 53.110],
    ["M9", 452.540, 59.110],
    ["M9", 452.540, 65.110],
    ["M9", 452.540, 133.110],
    ["M9", 452.540, 139.110],
    ["M9", 452.540, 145.110],
    ["M9", 492.540, 13.110],
    ["M9", 492.540, 19.110],
    ["M9", 492.540, 25.110],
    ["M9", 492.540, 93.110],
    ["M9", 492.540, 99.110],
    ["M9", 492.540, 105.110],
    ["M9", 532.540, 53.110],
    ["M9", 532.540, 59.110],
    ["M9", 532.540, 65.110],
    ["M9", 532.540, 133.110],
    ["M9", 532.540, 139.110],
    ["M9", 532.540, 145.110],
    ["M9", 572.540, 13.110],
    ["M9", 572.540, 19.110],
    ["M9", 572.540, 25.110],
    ["M9", 572.540, 93.110],
    ["M9", 572.540, 99.110],
    ["M9", 572.540, 105.110],
    ["M9", 612.540, 53.110],
    ["M9", 612.540, 59.110],
    ["M9", 612.540, 65.110],
    ["M9", 612.540, 133.110],
    ["M9", 612.540, 139.110],
    ["M9", 612.540, 145.110],
    ["M9", 652.540, 13.110],
    ["M9", 652.540, 19.110],
    ["M9", 652.540, 25.110],
    ["M9", 652.540, 93.110],
    ["M9", 652.540, 99.110],
    ["M9", 652.540, 105.110],
    ["M9", 692.540, 53.110],
    ["M9", 692.540, 59.110],
    ["M9", 692.540, 65.110],
    ["M9", 692.540, 133.110],
    ["M9", 692.540, 139.110],
    ["M9", 692.540, 145.110],
    ["M9", 732.540, 13.110],
    ["M9", 732.540, 19.110],
    ["M9", 732.540, 25.110],
    ["M9", 732.540, 93.110],
    ["M9", 732.540, 99.110],
    ["M9", 732.540, 105.110],
    ["M9", 772.540, 53.110],
    ["M9", 772.540, 59.110],
    ["M9", 772.540, 65.110],
    ["M9", 772.540, 133.110],
    ["M9", 772.540, 139.110],
    ["M9", 772.540, 145.110],
    ["M9", 812.540, 13.110],
    ["M9", 812.540, 19.110],
    ["M9", 812.540, 25.110],
    ["M9", 812.540, 93.110],
    ["M9", 812.540, 99.110],
    ["M9", 812.540, 105.110],
]
sources.VSS = [
    ["M9", 22.540, 53.110],
    ["M9", 22.540, 59.110],
    ["M9", 22.540, 65.110],
    ["M9", 22.540, 133.110],
    ["M9", 22.540, 139.110],
    ["M9", 22.540, 145.110],
    ["M9", 62.540, 13.110],
    ["M9", 62.540, 19.110],
    ["M9", 62.540, 25.110],
    ["M9", 62.540, 93.110],
    ["M9", 62.540, 99.110],
    ["M9", 62.540, 105.110],
    ["M9", 102.540, 53.110],
    ["M9", 102.540, 59.110],
    ["M9", 102.540, 65.110],
    ["M9", 102.540, 133.110],
    ["M9", 102.540, 139.110],
    ["M9", 102.540, 145.110],
    ["M9", 142.540, 13.110],
    ["M9", 142.540, 19.110],
    ["M9", 142.540, 25.110],
    ["M9", 142.540, 93.110],
    ["M9", 142.540, 99.110],
    ["M9", 142.540, 105.110],
    ["M9", 182.540, 53.110],
    ["M9", 182.540, 59.110],
    ["M9", 182.540, 65.110],
    ["M9", 182.540, 133.110],
    ["M9", 182.540, 139.110],
    ["M9", 182.540, 145.110],
    ["M9", 222.540, 13.110],
    ["M9", 222.540, 19.110],
    ["M9", 222.540, 25.110],
    ["M9", 222.540, 93.110],
    ["M9", 222.540, 99.110],
    ["M9", 222.540, 105.110],
    ["M9", 262.540, 53.110],
    ["M9", 262.540, 59.110],
    ["M9", 262.540, 65.110],
    ["M9", 262.540, 133.110],
    ["M9", 262.540, 139.110],
    ["M9", 262.540, 145.110],
    ["M9", 302.540, 13.110],
    ["M9", 302.540, 19.110],
    ["M9", 302.540, 25.110],
    ["M9", 302.540, 93.110],
    ["M9", 302.540, 99.110],
    ["M9", 302.540, 105.110],
    ["M9", 342.540, 53.110],
    ["M9", 342.540, 59.110],
    ["M9", 342.540, 65.110],
    ["M9", 342.540, 133.110],
    ["M9", 342.540, 139.110],
    ["M9", 342.540, 145.110],
    ["M9", 382.540, 13.110],
    ["M9", 382.540, 19.110],
    ["M9", 382.540, 25.110],
    ["M9", 382.540, 93.110],
    ["M9", 382.540, 99.110],
    ["M9", 382.540, 105.110],
    ["M9", 422.540, 53.110],
    ["M9", 422.540, 59.110],
    ["M9", 422.540, 65.110],
    ["M9", 422.540, 133.110],
    ["M9", 422.540, 139.110],
    ["M9", 422.540, 145.110],
    ["M9", 462.540, 13.110],
    ["M9", 462.540, 19.110],
    ["M9", 462.540, 25.110],
    ["M9", 462.540, 93.110],
    ["M9", 462.540, 99.110],
    ["M9", 462.540, 105.110],
    ["M9", 502.540, 53.110],
    ["M9", 502.540, 59.110],
    ["M9", 502.540, 65.110],
    ["M9", 502.540, 133.110],
    ["M9", 502.540, 139.110],
    ["M9", 502.540, 145.110],
    ["M9", 542.540, 13.110],
    ["M9", 542.540, 19.110],
    ["M9", 542.540, 25.110],
    ["M9", 542.540, 93.110],
    ["M9", 542.540, 99.110],
    ["M9", 542.540, 105.110],
    ["M9", 582.540, 53.110],
    ["M9", 582.540, 59.110],
    ["M9", 582.540, 65.110],
    ["M9", 582.540, 133.110],
    ["M9", 582.540, 139.110],
    ["M9", 582.540, 145.110],
    ["M9", 622.540, 13.110],
    ["M9", 622.540, 19.110],
    ["M9", 622.540, 25.110],
    ["M9", 622.540, 93.110],
    ["M9", 622.540, 99.110],
    ["M9", 622.540, 105.110],
    ["M9", 662.540, 53.110],
    ["M9", 662.540, 59.110],
    ["M9", 662.540, 65.110],
    ["M9", 662.540, 133.110],
    ["M9", 662.540, 139.110],
    ["M9", 662.540, 145.110],
    ["M9", 702.540, 13.110],
    ["M9", 702.540, 19.110],
    ["M9", 702.540, 25.110],
    ["M9", 702.540, 93.110],
    ["M9", 702.540, 99.110],
    ["M9", 702.540, 105.110],
    ["M9", 742.540, 53.110],
    ["M9", 742.540, 59.110],
    ["M9", 742.540, 65.110],
    ["M9", 742.540, 133.110],
    ["M9", 742.540, 139.110],
    ["M9", 742.540, 145.110],
    ["M9", 782.540, 13.110],
    ["M9", 782.540, 19.110],
    ["M9", 782.540, 25.110],
    ["M9", 782.540, 93.110],
    ["M9", 782.540, 99.110],
    ["M9", 782.540, 105.110],
    ["M9", 822.540, 53.110],
    ["M9", 822.540, 59.110],
    ["M9", 822.540, 65.110],
    ["M9", 822.540, 133.110],
    ["M9", 822.540, 139.110],
    ["M9", 822.540, 145.110],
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
