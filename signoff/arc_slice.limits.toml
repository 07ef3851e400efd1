# ----------------------------------------------------------------------
# arc_slice.limits.toml       Sign-off limits of one slice
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 140000                 # twice the slice's estimate of 70,000

[limits]
ir_drop_pct = 0.5              # the slice's share of 3% per rail; the top takes 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68966            # 1.45 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[power.macro_mw]               # IR analysis at full rate
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_tile_cycles"   # FIGURE tile_cycles: the longest tile of one slice on the reference workload
max = 6000
