# ----------------------------------------------------------------------
# adu_top.toml   Top level sign-off, 1,150 MHz
# ----------------------------------------------------------------------

include = ["signoff/adu_top.limits.toml", "signoff/adu_top.common.toml"]
design  = "designs/adu_top.json"

[files]
synth = "build/synth/adu_top/synth.v"
def   = "build/layout/adu_top/final.def"
gds   = "build/layout/adu_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name    = "func"
sdc     = ["constraints/adu_top_func.sdc"]
corners = ["SS", "TT", "FF"]
vars    = { CTL_PERIOD_PS = "869.5" }

[[mode]]
name    = "shift"
sdc     = ["constraints/adu_top_shift.sdc"]
corners = ["SS_rcmax", "FF_rcmin"]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The level check reads the partition's run under the same clock. Timing
# views go by corner name: func views at SS, TT and FF, shift views at the
# shift mode's corners.
[[macro]]
name   = "adu_chan"
lef    = "build/layout/adu_chan/adu_chan.lef"
gds    = "build/layout/adu_chan/final.gds"
report = "build/signoff/adu_chan/report.json"
[macro.lib]
SS       = "build/layout/adu_chan/adu_chan_slow.lib"
TT       = "build/layout/adu_chan/adu_chan_typical.lib"
FF       = "build/layout/adu_chan/adu_chan_fast.lib"
SS_rcmax = "build/layout/adu_chan/adu_chan_shift_slow.lib"
FF_rcmin = "build/layout/adu_chan/adu_chan_shift_fast.lib"
