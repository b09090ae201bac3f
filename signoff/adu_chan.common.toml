# ----------------------------------------------------------------------
# adu_chan.common.toml   Channel partition sign-off settings of every build
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Partition port budgets, from the top's flights
# ----------------------------------------------------------------------

[[timing.port]]
name      = "ctl_clk"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "ctl_rst_n"
input_ns  = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "in_*"
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "bar_*"
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "done_*"
output_ns = [0.0, 0.520]
load_ff   = 4.0

[[timing.port]]
name      = "cmd_*"
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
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
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_data[27]", "in_data[28]", "in_data[29]", "in_data[30]", "in_data[31]", "in_data[32]", "in_data[33]", "in_data[34]", "in_data[35]", "in_data[36]", "in_data[37]", "in_data[38]", "in_data[39]"]
reason = "the mapper takes row bits up to burst bit k + 19 and no higher bit selects anything"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "nothing inside the partition depends on scan_mode; its clock gates open on scan_en"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
