# ----------------------------------------------------------------------
# adu_top_eco.toml   Top sign-off after the release 1.3 metal-only change
# ----------------------------------------------------------------------

include = ["signoff/adu_top.limits.toml", "signoff/adu_top.common.toml"]
design  = "designs/adu_top_eco.json"

[files]
synth = "build/eco/synth/adu_top/synth.v"
def   = "build/eco/layout/adu_top/final.def"
gds   = "build/eco/layout/adu_top/final.gds"

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------

# The start is the base's routed top, built from the same commit. The
# change only connects spare cells and routes the changed nets on M2 to
# M5, so the base layers and M6 to M9 with their vias must be unchanged.
[frozen]
start  = "build/layout/adu_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 metal-only change on the base's spare cells (eco/adu_top_eco.tcl)"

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

# Only the nets whose connections change are routed again:
#   output nets of the 52 spares used, less the flop's, which drives
#   its scan net                                                  51
#   tie nets of the groups whose spare inputs were lifted          15
#   the used spare flop's scan net, which gains the cone's loads    1
#   base nets that gain a spare input or lose a changed
#   register's data pin                                           50
#                                                            max 117
[[goal]]
figure = "nets_rerouted"
max    = 117
