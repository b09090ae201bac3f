# ----------------------------------------------------------------------
# adu_chan.toml   Channel partition sign-off, 1,150 MHz
# ----------------------------------------------------------------------

include = ["signoff/adu_chan.limits.toml", "signoff/adu_chan.common.toml"]
design  = "designs/adu_chan.json"

[files]
synth = "build/synth/adu_chan/synth.v"
def   = "build/layout/adu_chan/final.def"
gds   = "build/layout/adu_chan/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/adu_chan_func.sdc"]
vars = { CTL_PERIOD_PS = "869.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/adu_chan_shift.sdc"]
