#!/bin/bash
# ----------------------------------------------------------------------
# xcheck.sh             Four-state reset simulation of arc_top
# ----------------------------------------------------------------------
# Run from the repository's root: bash tools/xcheck.sh [OUT_DIR]
set -euo pipefail

out=${1:-build/xcheck}
threads=${THREADS:-4}
mkdir -p "$out"

# Sources of the design description, the macro models and the bench
python3 -c '
import json, sys
design = json.load(open("designs/arc_top.json"))
print("\n".join(design["files"]))
' > "$out/files.f"
ls rtl/macros/*.sv tb/cells/*.sv >> "$out/files.f"
echo tb/xcheck_tb.sv >> "$out/files.f"

# poppy simulates in four states unless told otherwise, and exits 1 on $error
set +e
timeout 900 poppy sim -f "$out/files.f" --top xcheck_tb --seed 1 --threads "$threads" \
    --build-threads "$threads" --cache "$out/cache" > "$out/xcheck.log" 2>&1
status=$?
set -e

grep '^xcheck_tb:' "$out/xcheck.log" | head -20
if [ $status -ne 0 ] || [ "$(tail -n 1 "$out/xcheck.log")" != "XCHECK PASS" ]; then
    grep -v '^xcheck_tb:' "$out/xcheck.log" | tail -n 3
    echo "xcheck failed (simulator exit $status), log in $out/xcheck.log"
    exit 1
fi
echo "XCHECK PASS"
