# ----------------------------------------------------------------------
# adu_top_eco.toml   Sign-off of the top after the release 1.2 ECO
# ----------------------------------------------------------------------

include = ["signoff/adu_top.limits.toml", "signoff/adu_top.common.toml"]
design  = "designs/adu_top_eco.json"

[files]
synth = "build/eco/synth/adu_top/synth.v"
def   = "build/eco/layout/adu_top/final.def"
gds   = "build/eco/layout/adu_top/final.gds"

# ----------------------------------------------------------------------
# ECO on the routed top of release 1.1
# ----------------------------------------------------------------------

# The start is the routed top that the release 1.1 flow builds from the
# same commit. The ECO removes the cells that fed only the changed
# registers' old logic, and the timing ECO that follows it may resize and
# move the cells that the ECO added, never a start cell.
[frozen]
start  = "build/layout/adu_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_30186_", "_30187_", "_30188_", "_30189_", "_30191_", "_30193_", "_30195_", "_30197_",
    "_30198_", "_30199_", "_30200_", "_30201_", "_30203_", "_30205_", "_30206_", "_30207_",
    "_30208_", "_30209_", "_30210_", "_30211_", "_30213_", "_30214_", "_30215_", "_30217_",
    "_30218_", "_30219_", "_30221_", "_30222_", "_30223_", "_30224_", "_30225_", "_30227_",
    "_30228_", "_30229_", "_30230_", "_30231_", "_30232_", "_30233_", "_30234_", "_30235_",
    "_30236_", "_30237_", "_30239_", "_30240_", "_30241_", "_30242_", "_30243_", "_30245_",
    "_30246_", "_30247_", "_30248_", "_30249_", "_30250_", "_30251_", "_30262_", "_30293_",
    "_30294_", "_30295_", "_30299_", "_30308_", "_30309_", "_30310_", "_41808_", "_41809_",
    "_41811_", "_41812_", "_41813_", "_41814_", "_49600_", "_49601_", "load_slew14825", "load_slew15038",
    "rebuffer10990", "rebuffer10991", "rebuffer10992", "rebuffer10994", "rebuffer10996", "rebuffer11000", "rebuffer11002", "rebuffer11004",
    "rebuffer11010", "rebuffer11011", "rebuffer11016", "rebuffer11017", "rebuffer11019", "rebuffer11022", "rebuffer11025", "rebuffer11027",
    "rebuffer11028", "rebuffer11030", "rebuffer11034", "rebuffer11480", "rebuffer11481", "rebuffer19432", "rebuffer19433", "rebuffer5007",
    "rebuffer5153", "rebuffer6771", "rebuffer6919", "rebuffer6924", "rebuffer7849", "rebuffer7863", "rebuffer8078", "rebuffer8082",
    "remap16517", "remap16518",
]
reason = "the functional ECO of release 1.2 removes the cells that fed only the old logic of the 37 changed registers (eco/adu_top_eco.tcl)"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# The change needs the 64 cells of the patched cones back to the nets of
# the routed top that carry the same function, and the buffers that
# repair puts on their nets (50 in the ECO of run R17). It removes the 106
# cells that fed only the changed registers' old logic. No start cell is
# resized or moved. The rerouted nets are those of the added and removed
# cells and the nets that gain or lose a pin, with the neighbours that the
# router moves.
[[goal]]
figure = "cells_added"
max    = 130

[[goal]]
figure = "cells_removed"
max    = 106

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 600
