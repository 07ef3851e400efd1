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

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/arc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arc_top.shift.sdc"]
