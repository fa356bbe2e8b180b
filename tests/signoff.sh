#!/usr/bin/env bash
# Rebuilds to GDS and the views, then runs the sign-off command and the
# project's own checks, for release 1.0.1, the ECO of release 1.1 and the
# 1.125 GHz grade of release 1.2.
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

# LAYOUT AND VIEWS
# The sign-off command compares the committed views with these.
step build make final NUM_CORES="$CORES"
step views make views NUM_CORES="$CORES"

# SIGN-OFF COMMAND
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
step signoff signoff run signoff/phlox_sed.toml -j "$CORES" --out build/signoff/phlox_sed ${SIGNOFF_ARGS:-}

# OWN CHECKS ON THE FINAL LAYOUT
step clock make clock-report CLOCK_DB=build/flow/6_final.odb
step port-hold make port-hold PORT_DB=build/flow/6_final.odb PORT_SPEF=build/flow/6_final.spef
step scan make scan-sim SCAN_INPUT=build/flow/6_final.odb
step reset make xsim XSIM_INPUT=build/flow/6_final.odb
step vt env VT_DB=build/flow/6_final.odb openroad -no_init -exit flow/scripts/check_vt.tcl
step floorplan make check-floorplan PLACED_DB=build/flow/3_5_scan.odb

# RELEASE 1.1
# The functional ECO on the release 1.0.1 database, its views, its own
# sign-off configuration and the same checks on its final layout.
step eco-build make eco-final NUM_CORES="$CORES"
step eco-views make eco-views NUM_CORES="$CORES"
step eco-signoff signoff run signoff/phlox_sed_eco1.toml -j "$CORES" --out build/signoff/phlox_sed_eco1 \
  ${SIGNOFF_ARGS:-}
step eco-checks make eco-checks NUM_CORES="$CORES"

# RELEASE 1.2
# Release 1.1's function at 1.125 GHz, built from synthesis in its own
# folder, with its views, its own sign-off configuration and the same checks
# on its final layout, the port hold margins among them.
step grade-build make grade-final NUM_CORES="$CORES"
step grade-views make grade-views NUM_CORES="$CORES"
step grade-signoff signoff run signoff/phlox_sed_1125.toml -j "$CORES" --out build/signoff/phlox_sed_1125 \
  ${SIGNOFF_ARGS:-}
step grade-checks make grade-checks NUM_CORES="$CORES"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
