#!/bin/sh
# ----------------------------------------------------------------------
# run_slice.sh           Build and run the arc_slice unit testbench
# ----------------------------------------------------------------------
# Runs from the repository root. Build folders go to build/slice_throughput.
# With --sparse-lanes it builds LANES 1 and 4 and runs only the sparse_twin,
# no_originals and bound cases.
set -e

out=build/slice_throughput
mkdir -p "$out"

python3 tb/unit/slice_vectors.py

build() {
  lanes=$1
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module arc_slice_tb \
    -GLANES=$lanes -Mdir "$out/arc_slice_tb_$lanes" -o arc_slice_tb \
    rtl/macros/*.sv rtl/common/*.sv tb/cells/ICGx2_ASAP7_75t_L.sv rtl/slice/*.sv \
    tb/unit/arc_slice_tb.sv > "$out/arc_slice_tb_$lanes.build.log"
}

status=0
run() {
  log="$out/arc_slice_tb_$lanes.$(echo "$*" | tr ' +=' '_..').log"
  if "$out/arc_slice_tb_$lanes/arc_slice_tb" "$@" > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS lanes=$lanes $*"
  else
    echo "FAIL lanes=$lanes $*"
    status=1
  fi
  grep -E "^(checked|tile|BENCH FAIL)" "$log" | head -n 12
}

# Sparse and bound tiles at one and four lanes
if [ "$1" = "--sparse-lanes" ]; then
  for lanes in 1 4; do
    build $lanes
    run +case=sparse_twin +seed=12
    run +case=no_originals +seed=13
    run +case=bound +seed=14
  done
  exit $status
fi

lanes=${LANES:-3}
build $lanes

run +case=small +seed=1
run +case=small +seed=2 +gap=40 +stall=60
run +case=exact +seed=3 +stall=30
run +case=saturation +seed=4
run +case=sparse +seed=8 +stall=20
run +case=workload +seed=5 +gap=10 +stall=10
run +case=reach +seed=9
run +case=full_bank +seed=10
run +case=spread +seed=11
run +case=sparse_twin +seed=12
run +case=no_originals +seed=13
run +case=bound +seed=14
run +case=small +seed=6 +reset_at=700
run +case=small +seed=7 +reset_at=1500 +stall=50

exit $status
