# ----------------------------------------------------------------------
# arc_top.toml          Sign-off configuration of the top level
# ----------------------------------------------------------------------
include = "signoff/arc_top.limits.toml"
design  = "designs/arc_top.json"

[files]
synth = "build/arc_top/synth/arc_top.v"
def   = "build/arc_top/final/arc_top.def"
gds   = "build/arc_top/final/arc_top.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The slice, hardened once and placed four times, by the copy of its views that the top's
# layout was made with
[[macro]]
name = "arc_slice"
lef  = "build/arc_top/slice_views/arc_slice.lef"
lib  = { SS = "build/arc_top/slice_views/arc_slice_SS.lib", TT = "build/arc_top/slice_views/arc_slice_TT.lib", FF = "build/arc_top/slice_views/arc_slice_FF.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/arc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arc_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port environment beyond the locked stream budgets
# ----------------------------------------------------------------------
[[timing.port]]
name   = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "fabric_clk"
driver = "BUFx4_ASAP7_75t_L"

# In functional mode the scan ports take 20% of the core period outside. The slices give
# their scan pins 40%, and half the die lies between a port of the top and a slice's pin.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.138]
output_ns = [0.0, 0.138]

# Shift keeps 280 ps outside at its 10 ns period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.28]
output_ns = [0.0, 0.28]

# The streams idle in shift mode but keep their functional budgets
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5
