#!/usr/bin/env bash
# Runs the landing checks side by side and counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
threads="${THREADS:-12}"
log=build/ci
rm -rf "$log"
mkdir -p "$log"

declare -A pids

start() {
  local name=$1
  shift
  ( "$@" ) >"$log/$name.log" 2>&1 &
  pids[$name]=$!
}

verdict() {
  local file=$1
  tail -n 1 "$file" | grep -q "SIGNOFF PARTIAL\|SIGNOFF OPEN\|SIGNOFF PASS"
}

# SIGN-OFF FUNCTION GROUPS
start signoff_slice bash -c "signoff run signoff/srs_slice.toml --only ${CI_SLICE_CHECKS:-lock,design,bench,coverage,mutants} --out build/signoff_ci/srs_slice"
start signoff_chest bash -c "signoff run signoff/srs_chest.toml -D slice_views=rtl --only ${CI_CHEST_CHECKS:-lock,design,bench,coverage,mutants} --out build/signoff_ci/srs_chest"

# MODEL AND CASES
start model bash -c "make model-test && make cases"

# OWN CHECKS ON THE RTL
start rtl_checks bash -c "make check-reset-x && make check-loop BENCH_CHECK_THREADS=2"

# EVERY BENCH RUN, THE LONG WATCHDOG RUNS INCLUDED
start bench_runs bash -c "make sim BENCH_THREADS=2"

# SLICE FLOW TO GLOBAL PLACEMENT
start slice_flow bash -c "make slice-place-ci THREADS=$((threads - 4))"

# TOP SYNTHESIS FOR ITS EARLY RUN
start chest_synth bash -c "make chest-synth THREADS=2"

failed=0
passed=0
for name in "${!pids[@]}"; do
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (last lines of $log/$name.log)"
    tail -n 25 "$log/$name.log"
  fi
done

# EARLY SIGN-OFF ON EVERY LEVEL
for level in srs_slice srs_chest; do
  if make "early-$level" >"$log/early_$level.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS early_$level"
  else
    failed=$((failed + 1))
    echo "FAIL early_$level"
    tail -n 25 "$log/early_$level.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
