#!/bin/bash
# ----------------------------------------------------------------------
# xcheck.sh             Four-state reset simulation of arc_top
# ----------------------------------------------------------------------
# Run from the repository's root: bash tools/xcheck.sh [OUT_DIR] [bad]
# With "bad" the bench leaves the output slot valid bits without reset,
# and only a failing run passes.
set -euo pipefail

out=${1:-build/xcheck}
mode=${2:-good}
threads=${THREADS:-4}
mkdir -p "$out"

defines=()
if [ "$mode" = bad ]; then
    defines=(+define+XCHECK_BAD)
fi

# Sources of the design description, the macro models and the bench
python3 -c '
import json, sys
design = json.load(open("designs/arc_top.json"))
print("\n".join(design["files"]))
' > "$out/files.f"
ls rtl/macros/*.sv tb/cells/*.sv >> "$out/files.f"
echo tb/xcheck_tb.sv >> "$out/files.f"

# poppy simulates in four states unless told otherwise, and exits 1 on
# $error. The log is cut at 20 MB, which also ends a run that floods it.
set +e
timeout 900 poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 "${defines[@]}" --threads "$threads" \
    --build-threads "$threads" --cache "$out/cache" 2>&1 | head -c 20M > "$out/xcheck.log"
status=${PIPESTATUS[0]}
set -e

(grep '^xcheck_tb:' "$out/xcheck.log" || true) | head -20
last=$(tail -n 1 "$out/xcheck.log")
if [ "$mode" = bad ]; then
    if [ $status -ne 0 ] && grep -q '^XCHECK FAIL' "$out/xcheck.log" && grep -q 'unknown at' "$out/xcheck.log"; then
        echo "xcheck: the register without reset was found, as it must be"
        exit 0
    fi
    echo "xcheck: the register without reset went unnoticed (simulator exit $status)"
    exit 1
fi
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
    (grep -v '^xcheck_tb:' "$out/xcheck.log" || true) | tail -n 3
    echo "xcheck failed (simulator exit $status), log in $out/xcheck.log"
    exit 1
fi
echo "XCHECK PASS"
