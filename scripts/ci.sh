#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh                  Runs the CI steps and counts their verdicts
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
mkdir -p "$BUILD/ci"
passed=0
failed=0
failed_steps=()

# A step is a make target; its log goes to build/ci/STEP.log
run_step() {
  local step="$1"
  local started=$SECONDS
  echo "=== $step"
  if make --no-print-directory "$step" > "$BUILD/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $step  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    echo "FAIL  $step  ($((SECONDS - started)) s)"
  fi
  tail -n 15 "$BUILD/ci/$step.log"
}

for step in ${CI_STEPS:-cases-check bench-slice bench-top slice-place early-slice top-place early-top check-floorplan check-floorplan-bad \
  slice-route slice-final slice-views top-route top-final top-views layout-slice layout-top equivalence-final scan-shift-final xcheck}; do
  run_step "$step"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
