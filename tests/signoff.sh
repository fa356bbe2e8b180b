#!/usr/bin/env bash
# Rebuilds to GDS and the views, then runs the sign-off command and the
# project's own checks, for release 1.0.1, the ECO of release 1.1, the
# 1.125 GHz grade of release 1.2 and the compact derivative of release 1.3.
set -uo pipefail
cd "$(dirname "$0")/.."

CORES=${NUM_CORES:-8}
RESULTS=build/signoff/steps
LOGS=build/signoff/chains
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

# RELEASE 1.0.1 AND RELEASE 1.1
# The sign-off command compares the committed views with the built ones.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures. The ECO of release 1.1 starts from release 1.0.1's
# final database, so both run in one chain.
releases() {
  step releases build make final NUM_CORES="$CORES"
  step releases views make views NUM_CORES="$CORES"
  step releases signoff heavy signoff run signoff/phlox_sed.toml -j "$CORES" --out build/signoff/phlox_sed ${SIGNOFF_ARGS:-}
  step releases clock make clock-report CLOCK_DB=build/flow/6_final.odb
  step releases port-hold make port-hold PORT_DB=build/flow/6_final.odb PORT_SPEF=build/flow/6_final.spef
  step releases scan make scan-sim SCAN_INPUT=build/flow/6_final.odb
  step releases reset make xsim XSIM_INPUT=build/flow/6_final.odb
  step releases vt env VT_DB=build/flow/6_final.odb openroad -no_init -exit flow/scripts/check_vt.tcl
  step releases floorplan make check-floorplan PLACED_DB=build/flow/3_5_scan.odb

  step releases eco-build make eco-final NUM_CORES="$CORES"
  step releases eco-views make eco-views NUM_CORES="$CORES"
  step releases eco-signoff heavy signoff run signoff/phlox_sed_eco1.toml -j "$CORES" --out build/signoff/phlox_sed_eco1 \
    ${SIGNOFF_ARGS:-}
  step releases eco-checks make eco-checks NUM_CORES="$CORES"
}

# RELEASE 1.2
# Release 1.1's function at 1.125 GHz, built from synthesis in its own
# folder, with its views, its own sign-off configuration and the same checks.
grade() {
  step grade grade-build make grade-final NUM_CORES="$CORES"
  step grade grade-views make grade-views NUM_CORES="$CORES"
  step grade grade-signoff heavy signoff run signoff/phlox_sed_1125.toml -j "$CORES" --out build/signoff/phlox_sed_1125 \
    ${SIGNOFF_ARGS:-}
  step grade grade-checks make grade-checks NUM_CORES="$CORES"
}

# RELEASE 1.3
# Release 1.1's function in the compact slot, built from synthesis in its
# own folder, with the spare-cell check and the pin order among its checks.
compact() {
  step compact compact-build make compact-final NUM_CORES="$CORES"
  step compact compact-views make compact-views NUM_CORES="$CORES"
  step compact compact-signoff heavy signoff run signoff/phlox_sed_compact.toml -j "$CORES" \
    --out build/signoff/phlox_sed_compact ${SIGNOFF_ARGS:-}
  step compact compact-checks make compact-checks NUM_CORES="$CORES"
}

# CHAINS
# The three chains share only the patched sources, which are made first.
# The grade and the derivative run beside the releases, each at the pinned
# thread count, and their output goes to a log of its own. The detailed
# routes of the route and ECO stages take 15 to 19 GB each. Two sign-off
# runs beside two of them went past the machine's 47 GB (run r33), and in
# run r29, with two or three routes and no lock, the kernel killed a route
# or an ECO stage. So those stages and the sign-off runs
# take one of two slots (heavy_slot.sh), each only while 21 GB of memory is
# available.
export STAGE_LOCK="$PWD/build/signoff/heavy_stages.lock"
export STAGE_LOCK_STAGES="route eco eco-layout"
export STAGE_LOCK_SLOTS=2
export STAGE_LOCK_MEMORY_GB=21
source flow/scripts/heavy_slot.sh
heavy() {
  (take_heavy_slot "sign-off" && "$@")
}
step sources bench-sources make bench-src
step sources sources make eco-src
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
  grep "^=== " "$LOGS/$chain.log"
done

echo
passed=$(cat "$RESULTS"/sources "$RESULTS"/releases "$RESULTS"/grade "$RESULTS"/compact 2>/dev/null | grep -c "^PASS")
failed=$(cat "$RESULTS"/sources "$RESULTS"/releases "$RESULTS"/grade "$RESULTS"/compact 2>/dev/null | grep -c "^FAIL")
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
