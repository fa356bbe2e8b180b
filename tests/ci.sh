#!/usr/bin/env bash
# Steps of the CI run, each judged by its exit code.
set -uo pipefail
cd "$(dirname "$0")/.."

CORES=${NUM_CORES:-8}
VARIANT_CORES=${VARIANT_CORES:-4}
RESULTS=build/ci/steps
LOGS=build/ci/chains
rm -rf "$RESULTS" "$LOGS"
mkdir -p "$RESULTS" "$LOGS"

# Each step leaves a line in its chain's result file, so that chains run
# side by side can be counted together at the end.
step() {
  local chain=$1
  local name=$2
  shift 2
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: PASS"
    echo "PASS $name" >> "$RESULTS/$chain"
  else
    echo "=== $name: FAIL"
    echo "FAIL $name" >> "$RESULTS/$chain"
  fi
}

# RELEASES 1.0.1 AND 1.1
# The goals wait for the full sign-off, because the die-area goals need a
# layout. The bench itself fails on a cycles-per-pair or latency miss.
# Release 1.0.1's mutants are left to the full sign-off. Release 1.1's, on
# the same RTL with its patch, run here. The place stage stops on an
# unconstrained endpoint, an unmatched name, an illegal macro or an
# unconnected supply.
releases() {
  step releases function signoff run signoff/phlox_sed.toml --only lock,design,bench,coverage -j "$CORES" \
    --out build/signoff/ci_function
  step releases eco-function signoff run signoff/phlox_sed_eco1.toml --only lock,design,bench,coverage,mutants \
    -j "$CORES" --out build/signoff/ci_eco_function
  step releases place make place-detail NUM_CORES="$CORES"
  step releases early signoff run signoff/phlox_sed.toml --early build/flow/3_5_scan.odb -j "$CORES" \
    --out build/signoff/ci_early
  step releases floorplan make check-floorplan
  step releases scan make scan-sim
  step releases reset make xsim
}

# RELEASE 1.2
# The 1.125 GHz grade through global placement, and its constraints and
# taps on that database. Its bench is release 1.1's.
grade() {
  step grade grade-place make grade-place NUM_CORES="$VARIANT_CORES"
  step grade grade-early signoff run signoff/phlox_sed_1125.toml --early build/g1125/flow/3_2_place_gp.odb \
    -j "$VARIANT_CORES" --out build/signoff/ci_grade_early
}

# RELEASE 1.3
# The compact derivative through scan stitching, with its floorplan, pin and
# scan targets, its constraints and taps, and its spare cells. Its bench is
# release 1.1's.
compact() {
  step compact compact-place make compact-check-floorplan NUM_CORES="$VARIANT_CORES"
  step compact compact-early signoff run signoff/phlox_sed_compact.toml --early build/compact/flow/3_5_scan.odb \
    -j "$VARIANT_CORES" --out build/signoff/ci_compact_early
  step compact compact-spares make check-spares SPARE_DB=build/compact/flow/3_5_scan.odb \
    SPARE_PLAN_DB=build/compact/flow/2_4_pdn.odb
}

# CHAINS
# The chains share only the patched sources, which are made first. The
# derivatives run beside the releases, each with its own log.
step sources lock signoff lock
step sources bench-sources make bench-src
step sources eco-sources make eco-src
grade > "$LOGS/grade.log" 2>&1 &
grade_pid=$!
compact > "$LOGS/compact.log" 2>&1 &
compact_pid=$!
releases
wait "$grade_pid"
wait "$compact_pid"
for chain in grade compact; do
  echo
  echo "=== chain $chain ($LOGS/$chain.log)"
  cat "$LOGS/$chain.log"
done

echo
passed=$(cat "$RESULTS"/* 2>/dev/null | grep -c "^PASS")
failed=$(cat "$RESULTS"/* 2>/dev/null | grep -c "^FAIL")
for chain in sources releases grade compact; do
  if [ ! -s "$RESULTS/$chain" ]; then
    echo "chain $chain left no result"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(cat "$RESULTS"/* | grep "^FAIL" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
