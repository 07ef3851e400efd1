#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff.sh             Both levels to GDS, sign-off runs and own checks
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
THREADS="${SIGNOFF_THREADS:-4}"
failed=()

# Each step runs whatever the one before gave; the script fails at the end
step() {
  echo "=== $*"
  if ! "$@"; then
    failed+=("$*")
  fi
}

step make --no-print-directory slice-final slice-views top-final top-views

# One whole run at a time: a slice run takes about 36 GB at four threads
step signoff run signoff/arc_slice.toml -j "$THREADS" --out "$BUILD/signoff/arc_slice"
step signoff run signoff/arc_top.toml -j "$THREADS" --out "$BUILD/signoff/arc_top"

step make --no-print-directory equivalence-final scan-shift-final xcheck
step make -k --no-print-directory measure measure-rc measure-correlation measure-ir MEASURE_STAGE=routed

echo
if [ "${#failed[@]}" -gt 0 ]; then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "every step passed"
