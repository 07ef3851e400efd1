#!/bin/sh
# ----------------------------------------------------------------------
# run_units.sh           Build and run the slice unit testbenches
# ----------------------------------------------------------------------
# Runs from the repository root. Build folders go to build/slice_units.
set -e

out=build/slice_units
mkdir -p "$out"

python3 tb/unit/unit_vectors.py

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module acc_update_tb \
  -Mdir "$out/acc_update_tb" -o acc_update_tb \
  rtl/macros/fakeregfile_128x64.sv rtl/common/rf_2p_128x64.sv \
  rtl/slice/acc_update.sv tb/unit/acc_update_tb.sv > "$out/acc_update_tb.build.log"

verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module blend_out_tb \
  -Mdir "$out/blend_out_tb" -o blend_out_tb \
  rtl/slice/restoring_pair.sv rtl/slice/divider_pipe.sv rtl/slice/reciprocal_pipe.sv \
  rtl/slice/stage_delay.sv \
  rtl/slice/blend_out.sv tb/unit/blend_out_tb.sv > "$out/blend_out_tb.build.log"

status=0
run() {
  name=$1
  shift
  log="$out/$name.$(echo "$*" | tr ' +=' '_..').log"
  if "$out/$name/$name" "$@" > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name $*"
  else
    echo "FAIL $name $*"
    status=1
  fi
  grep -E "^(checked|latency|interval|BENCH FAIL)" "$log" | head -n 5
}

run acc_update_tb +seed=1
run acc_update_tb +seed=2 +gap=30
run blend_out_tb +seed=1
run blend_out_tb +seed=2 +gap=20
run blend_out_tb +seed=3 +gap=60
run blend_out_tb +seed=4 +reset_tile=20

exit $status
