#!/usr/bin/env bash
# Steps of the CI run, each judged by its exit code.
set -uo pipefail
cd "$(dirname "$0")/.."

CORES=${NUM_CORES:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: PASS"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# LOCK, BENCH, COVERAGE AND MUTANTS
# The goals wait for the full sign-off, because the die-area goal needs a
# layout. The bench itself fails on a cycles-per-pair or latency miss.
# Release 1.0.1's mutants are left to the full sign-off, to keep CI near
# 20 minutes with the grade's steps. Release 1.1's, on the same RTL with its
# patch, run below.
step lock signoff lock
step function signoff run signoff/phlox_sed.toml --only lock,design,bench,coverage -j "$CORES" \
  --out build/signoff/ci_function

# RELEASE 1.1 BENCH
# The patched RTL, model and testbench of the ECO, applied to a copy.
step eco-sources make eco-src
step eco-function signoff run signoff/phlox_sed_eco1.toml --only lock,design,bench,coverage,mutants -j "$CORES" \
  --out build/signoff/ci_eco_function

# FLOW THROUGH PLACEMENT
# The place stage stops on an unconstrained endpoint, an unmatched name, an
# illegal macro or an unconnected supply.
step place make place-detail NUM_CORES="$CORES"

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run signoff/phlox_sed.toml --early build/flow/3_5_scan.odb -j "$CORES" \
  --out build/signoff/ci_early

# FLOORPLAN AND SCAN TARGETS
step floorplan make check-floorplan

# SCAN CHAINS AND RESET
step scan make scan-sim
step reset make xsim

# RELEASE 1.2 CONSTRAINTS
# The 1.125 GHz grade through global placement, and its constraints and
# taps on that database. Its bench is release 1.1's, run above.
step grade-place make grade-place NUM_CORES="$CORES"
step grade-early signoff run signoff/phlox_sed_1125.toml --early build/g1125/flow/3_2_place_gp.odb -j "$CORES" \
  --out build/signoff/ci_grade_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
