# ----------------------------------------------------------------------
# adu_chan.toml   Channel partition sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/adu_chan.limits.toml", "signoff/adu_chan.common.toml"]
design  = "designs/adu_chan.json"

[files]
synth = "build/synth/adu_chan/synth.v"
def   = "build/layout/adu_chan/final.def"
gds   = "build/layout/adu_chan/final.gds"
