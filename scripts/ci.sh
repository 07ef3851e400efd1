#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh                  Runs the CI steps and counts their verdicts
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
mkdir -p "$BUILD/ci"
rm -f "$BUILD"/ci/*.status

# A step is a make target; its log goes to build/ci/STEP.log and its
# verdict to build/ci/STEP.status
run_step() {
  local step="$1"
  shift
  local started=$SECONDS
  echo "=== $step"
  if make --no-print-directory "$@" "$step" > "$BUILD/ci/$step.log" 2>&1; then
    echo "PASS" > "$BUILD/ci/$step.status"
    echo "PASS  $step  ($((SECONDS - started)) s)"
  else
    echo "FAIL" > "$BUILD/ci/$step.status"
    echo "FAIL  $step  ($((SECONDS - started)) s)"
  fi
  tail -n 15 "$BUILD/ci/$step.log"
}

run_group() {
  local arguments="$1"
  shift
  local step
  for step in "$@"; do
    # shellcheck disable=SC2086
    run_step "$step" $arguments
  done
}

# Steps
prepare_steps=(cases-check)
bench_steps=(bench-slice faults-slice bench-top faults-top bench-slice-unit)
flow_steps=(slice-place early-slice top-place early-top check-floorplan check-floorplan-bad
  slice-route slice-final slice-views top-route top-final top-views layout-slice layout-top
  equivalence-final scan-shift-final xcheck)

# The bench, mutant and planted-fault steps need only the sources, so they
# run beside the layout steps, on fewer threads so that the two together fit
# the machine. The layouts keep the thread count of a plain make, so that
# they repeat.
BENCH_THREADS="${BENCH_THREADS:-6}"

if [ -n "${CI_STEPS:-}" ]; then
  # shellcheck disable=SC2086
  steps=($CI_STEPS)
  run_group "" "${steps[@]}"
else
  steps=("${prepare_steps[@]}" "${bench_steps[@]}" "${flow_steps[@]}")
  run_group "" "${prepare_steps[@]}"
  run_group "THREADS=$BENCH_THREADS" "${bench_steps[@]}" > "$BUILD/ci/bench-group.out" 2>&1 &
  bench_pid=$!
  run_group "" "${flow_steps[@]}"
  wait "$bench_pid"
  echo
  echo "=== bench steps, run beside the layout steps"
  cat "$BUILD/ci/bench-group.out"
fi

# Verdicts
passed=0
failed=0
failed_steps=()
for step in "${steps[@]}"; do
  if [ "$(cat "$BUILD/ci/$step.status" 2>/dev/null)" = "PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
  fi
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
