#!/usr/bin/env bash
# Runs the landing checks one after another and counts them; every step runs even after a failure.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run exits 0 on PASS, OPEN and PARTIAL and 1 or 2 on FAIL and ERROR.
signoff_step() {
  local name=$1
  shift
  step "$name" signoff "$@"
  grep '^SIGNOFF' "build/ci/$name.log" | tail -1 | sed 's/^/   verdict: /'
}

# FUNCTION
signoff_step top-function run signoff/hsr_top.toml --only lock,design,bench,coverage,mutants
signoff_step partition-function run signoff/hsr_partition.toml --only lock,design

# PARTITION THROUGH PLACEMENT
step partition-place make hsr_partition-check
step partition-equivalence make hsr_partition-equiv
step partition-views make hsr_partition-views
signoff_step partition-early run signoff/hsr_partition.toml --early build/hsr_partition/placed.def

# TOP THROUGH PLACEMENT
step top-synthesis make hsr_top-synth
step top-place make hsr_top-place
signoff_step top-early run signoff/hsr_top.toml --early build/hsr_top/placed.def

# FLOORPLAN, SCAN AND RESET CHECKS
step floorplan-check make hsr_top-check
step floorplan-selftest make hsr_top-check-selftest
step scan-partition make scan-check-partition
step scan-top make scan-check-top
step scan-selftest make scan-selftest
step reset-xcheck make xcheck
step reset-xcheck-selftest make xcheck-selftest

# COUNTER CLEAR CHANGE
step counter-bench make counter-eco-bench
step counter-locked-bench make counter-eco-locked-bench
step counter-bench-selftest make counter-eco-bench-selftest

# BIST START CHANGE
step bist-bench make bist-eco-bench
step bist-bench-before make bist-eco-bench-before

# OWN SIGN-OFF AND HAND-OFF CHECKS ON THEIR BAD INPUTS
step own-checks-selftest make own-checks-selftest
step handoff-selftest make handoff-selftest

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
