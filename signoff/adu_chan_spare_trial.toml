# ----------------------------------------------------------------------
# adu_chan_spare_trial.toml   Partition spare buffer trial sign-off
# ----------------------------------------------------------------------

include = ["signoff/adu_chan.limits.toml", "signoff/adu_chan.common.toml"]
design  = "designs/adu_chan.json"

# The trial is built beside the release and may be built into another
# folder (make BUILD=...), which -D build=... then names.
[vars]
build = "build"

[files]
synth = "$build/synth/adu_chan/synth.v"
def   = "$build/eco/chan_trial/final.def"
gds   = "$build/eco/chan_trial/final.gds"

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------

# The changed nets are routed on M1 to M4 only. M5 carries the
# partition's pins and straps, so M5, every layer above it and their vias
# must match the base's routed layout.
[frozen]
start  = "$build/layout/adu_chan/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only hold trial on the base's spare buffers and inverter pairs"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The change reroutes exactly the nets whose connections it changes:
#   27 endpoint nets, each now ending at a spare's input       27
#   27 spare output nets, one to each endpoint                  27
#   10 nets between the two inverters of a pair                 10
#   11 tie nets that lost a spare input                         11
#                                                          max  75
[[goal]]
figure = "nets_rerouted"
max    = 75
