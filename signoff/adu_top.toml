# ----------------------------------------------------------------------
# adu_top.toml   Top level sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/adu_top.limits.toml", "signoff/adu_top.common.toml"]
design  = "designs/adu_top.json"

[files]
synth = "build/synth/adu_top/synth.v"
def   = "build/layout/adu_top/final.def"
gds   = "build/layout/adu_top/final.gds"

