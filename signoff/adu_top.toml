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
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
