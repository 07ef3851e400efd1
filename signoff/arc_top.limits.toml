# ----------------------------------------------------------------------
# arc_top.limits.toml         Sign-off limits of the top level
# ----------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 54000                  # twice the top's own estimate of 27,000, slices aside

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail; each slice takes 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry the chip's power

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68966            # 1.45 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 0.83334            # 1.2 GHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "s_axis_*"              # input stream, west edge; the geometry coder abuts
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "m_axis_*"              # output stream, east edge, across a channel
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[power.macro_mw]               # IR analysis at full rate
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_tile_cycles"   # FIGURE tile_cycles: the longest tile of one slice on the reference workload
max = 6000
