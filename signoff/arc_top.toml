# ----------------------------------------------------------------------
# arc_top.toml          Sign-off configuration of the top level
# ----------------------------------------------------------------------
# The locked limits, and the supply bumps on M9 that flow/arc_top/bump_map.py writes
include = ["signoff/arc_top.limits.toml", "signoff/arc_top.bumps.toml"]
design  = "designs/arc_top.json"

# The layout swaps every flop for a scan flop and stitches the chains
# from scan_in to scan_out, which the RTL leaves unread and tied low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout; functional mode holds scan_en and test_mode low"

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

# The slice, hardened once and placed four times, by the copy of its views and GDS that
# the top's layout was made with
[[macro]]
name = "arc_slice"
lef  = "build/arc_top/slice_views/arc_slice.lef"
gds  = "build/arc_top/slice_views/arc_slice.gds"
lib  = { SS = "build/arc_top/slice_views/arc_slice_SS.lib", TT = "build/arc_top/slice_views/arc_slice_TT.lib", FF = "build/arc_top/slice_views/arc_slice_FF.lib" }

# ----------------------------------------------------------------------
# Crossings between core_clk, fabric_clk and the reset ports
# ----------------------------------------------------------------------
# Only the flush handshakes' request and acknowledge, the FIFOs' Gray
# pointers and the fabric reset's state cross between the clocks.

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_core_ctrl.request_q", "u_input_fabric_ctrl.acknowledge_q",
          "u_output_core_ctrl.request_q", "u_output_fabric_ctrl.acknowledge_q",
          "u_stream_in_fifo.read_gray_q", "u_stream_in_fifo.write_gray_q",
          "u_stream_out_fifo.read_gray_q", "u_stream_out_fifo.write_gray_q"]
reason = "four-phase handshake levels and Gray-coded FIFO pointers, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric_reset_sync.stage2"]
to     = ["u_fabric_reset_seen.stage1"]
reason = "the fabric reset as the core sees it, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_in_fifo.last_bits_q"]
to     = ["u_stream_in_fifo.beat_last_q"]
reason = "the input FIFO's tlast bits, written at the write pointer and read at the read pointer once the synchronized write pointer shows them, like the macro's words"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset port into its reset synchronizer, asserted asynchronously and released on core_clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2",
          "u_output_reset_sync.stage1", "u_output_reset_sync.stage2"]
reason = "fabric reset port into the input and output sides' reset synchronizers, asserted asynchronously and released on fabric_clk"

# Synthesis merged each reset synchronizer's test-mode bypass mux into the gates behind it,
# so the port stays in their structure although test_mode at 0 selects the synchronizer.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["fabric_rst_n"]
to     = ["u_stream_in_fifo.in_data_q", "u_stream_in_fifo.in_valid_q", "u_stream_in_fifo.in_last_q",
          "u_stream_in_fifo.ready_q", "u_stream_in_fifo.packet_open_q", "u_stream_in_fifo.discard_q",
          "u_stream_out_fifo.slot_valid_q", "u_stream_out_fifo.slot_last_q",
          "u_stream_out_fifo.packet_open_q", "u_stream_out_fifo.macro_valid_q",
          "u_input_fabric_ctrl.state_q", "u_input_fabric_ctrl.acknowledge_q",
          "u_output_fabric_ctrl.state_q", "u_output_fabric_ctrl.acknowledge_q",
          "u_fabric_reset_seen.stage1"]
reason = "in functional mode these registers take the fabric reset from a reset synchronizer alone. The port reaches them only through the synchronizer's test-mode bypass, which synthesis merged into their input gates, and the checks equiv and rtl compare that logic with the RTL"

# Each slice draws its own sign-off run's full-load power, 109.8 mW at TT on the workload,
# which its Liberty view does not carry
[power.macro_mw]
arc_slice = 109.8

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

# In functional mode the scan ports take 20% of the core period outside. The slices keep
# 40% of it inside their scan pins, and half the die lies between a port of the top and a
# slice's pin.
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

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------
# Each patch brings back the failing case of a design-review finding or
# breaks one rule of the interface; the named run must fail on it.

# A tile keeps the configuration in force at its header (interface, section 4.1)
[[fault]]
patch = "tests/cases/faults/configuration_at_dispatch.patch"
fails = "bench:run/test=configuration"

# A tile takes its sequence number at its tlast, a truncated tile none (interface, section 4.3)
[[fault]]
patch = "tests/cases/faults/sequence_at_header.patch"
fails = "bench:run/test=limits"

# Unknown packets are discarded and counted in ERROR_COUNT (interface, section 3.3)
[[fault]]
patch = "tests/cases/faults/unknown_packet_not_counted.patch"
fails = "bench:run/test=limits"

# A core reset closes an open output packet with a cut word (interface, section 8.2)
[[fault]]
patch = "tests/cases/faults/cut_word_dropped.patch"
fails = "bench:run/test=core_reset"

# The output FIFO's write side waits for the fabric side's acknowledge (interface, section 8.2)
[[fault]]
patch = "tests/cases/faults/output_write_before_acknowledge.patch"
fails = "bench:run/test=core_reset"
