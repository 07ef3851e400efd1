#!/bin/sh
# ----------------------------------------------------------------------
# run_top.sh             Build and run the top's unit testbench
# ----------------------------------------------------------------------
# Runs from the repository root. The slices are the behavioural stand-in.
set -e

out=build/top_units
mkdir -p "$out"

files="rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/clock_gate.sv
  rtl/common/rf_2p_128x64.sv rtl/common/rf_2p_64x64.sv rtl/common/sram_sp_256x128.sv
  rtl/common/sram_sp_256x64.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv
  rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv
  rtl/top/flop_fifo.sv rtl/top/core_reset_ctrl.sv rtl/top/fabric_reset_ctrl.sv
  rtl/top/stream_in_fifo.sv rtl/top/stream_parser.sv rtl/top/tile_stage.sv
  rtl/top/tile_dispatch.sv rtl/top/slice_port.sv rtl/top/order_collect.sv
  rtl/top/result_reorder.sv rtl/top/stream_out_fifo.sv rtl/top/arc_top.sv"

verilator --lint-only -Wall --top-module arc_top $files tb/unit/arc_slice_standin.sv > "$out/lint.log" 2>&1 \
  && echo "PASS lint" || { echo "FAIL lint"; cat "$out/lint.log"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module arc_top_tb \
  -Mdir "$out/arc_top_tb" -o arc_top_tb $files \
  tb/unit/arc_slice_standin.sv tb/unit/arc_top_tb.sv > "$out/arc_top_tb.build.log" 2>&1

passed=0
failed=0
run() {
  log="$out/arc_top_tb.$(echo "$@" | tr ' +=' '_..').log"
  if "$out/arc_top_tb/arc_top_tb" "$@" > "$log" 2>&1 && grep -q "^BENCH PASS$" "$log" \
      && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS arc_top_tb $*"
    passed=$((passed + 1))
  else
    echo "FAIL arc_top_tb $*"
    failed=$((failed + 1))
  fi
  grep -E "^(checked|BENCH FAIL)" "$log" | head -n 5
}

run +test=traffic +seed=1
run +test=traffic +seed=2 +stall=60 +gap=40
run +test=full +seed=1 +slice_delay=4000
run +test=core_reset +seed=1
run +test=core_reset +seed=3 +stall=40 +gap=30
run +test=fabric_reset +seed=1
run +test=fabric_reset +seed=3 +stall=40 +gap=30

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
