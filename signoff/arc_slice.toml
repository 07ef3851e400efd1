# ----------------------------------------------------------------------
# arc_slice.toml        Sign-off configuration of one slice
# ----------------------------------------------------------------------
include = "signoff/arc_slice.limits.toml"
design  = "designs/arc_slice.json"

[files]
synth = "build/arc_slice/synth/arc_slice.v"
def   = "build/arc_slice/final/arc_slice.def"
gds   = "build/arc_slice/final/arc_slice.gds"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# The layout swaps every flop for a scan flop and stitches the chains
# from scan_in to scan_out, which the RTL leaves unread and tied low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
# Bits [63:54] of each point in a beat are reserved and the header word
# leaves [127:60] at 0, so no field lands in these bits. The slice ends a
# tile by the header's point counts, not by ld_last.
[[allow]]
what   = "unread_input"
names  = ["ld_data[60]", "ld_data[61]", "ld_data[62]", "ld_data[63]", "ld_data[118]", "ld_data[119]", "ld_data[120]", "ld_data[121]", "ld_data[122]", "ld_data[123]", "ld_data[124]", "ld_data[125]", "ld_data[126]", "ld_data[127]",
          "ld_last"]
reason = "reserved load-word bits and ld_last carry nothing that the slice uses (interface, section 7.1)"

# The equivalence checker proves the final netlist equal to the RTL from
# reset. The sign-off's own proof, from free matching start states, finds
# the next states of these registers different, so they rest on its
# random runs instead.
[[retimed]]
registers = ["u_sched.g_bank*.u_bank.queue_tag*", "u_sched.group_valid*", "g_lane*.u_lane.sort_later*"]
reason    = "proved equal from reset by the equivalence checker; the free-state proof reports 683 of them as different"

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

# The slice's bench runs inside the top, whose output FIFO is this macro
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/arc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arc_slice.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the slice boundary
# ----------------------------------------------------------------------
[[timing.port]]
name   = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

# The spine takes 400 ps of each flop-to-flop crossing, the slice the rest
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------
# Each patch brings back the failing case of a design-review finding or
# breaks one rule of the interface; the named run must fail on it.

# The forward search widens until its bound proves the result (specification, section 3.2)
[[fault]]
patch = "tests/cases/faults/forward_bound_skipped.patch"
fails = "bench:run/test=limits"

# The backward search widens until its bound proves the result (specification, section 3.2)
[[fault]]
patch = "tests/cases/faults/backward_bound_skipped.patch"
fails = "bench:run/test=limits"

# A full hash table makes the whole tile a scan (specification, section 3.2)
[[fault]]
patch = "tests/cases/faults/full_table_ignored.patch"
fails = "bench:run/test=limits"

# Equal distances go to the lower index (interface, section 6.1)
[[fault]]
patch = "tests/cases/faults/tie_to_higher_index.patch"
fails = "bench:run/test=limits"

# Back-to-back hits on one accumulator entry are exact (interface, section 9)
[[fault]]
patch = "tests/cases/faults/back_to_back_hit_without_bypass.patch"
fails = "bench:run/test=random"

# Accumulator sums clamp at 262143 (interface, section 6.2)
[[fault]]
patch = "tests/cases/faults/accumulator_sum_wraps.patch"
fails = "bench:run/test=limits"

# A tile without reconstructed points still gives its status word (interface, section 5.1)
[[fault]]
patch = "tests/cases/faults/no_status_without_results.patch"
fails = "bench:run/test=limits"

# The slice lowers ld_ready while it can still take three words (interface, section 7.2)
[[fault]]
patch = "tests/cases/faults/load_ready_at_one_word.patch"
fails = "bench:run/test=backpressure"

# The slice's root gate stays open in reset and for 16 cycles after (interface, section 7.3)
[[fault]]
patch = "tests/cases/faults/root_gate_closed_in_reset.patch"
fails = "bench:run/test=core_reset"

# The search never waits for the output (specification, section 3.2)
[[fault]]
patch = "tests/cases/faults/search_waits_for_output.patch"
fails = "bench:run/test=parallel"
