#!/usr/bin/env bash
set -euo pipefail
stage=$1
files=$2
settings=$3
shift 3

build=build/flow
stamp=$build/stamps/$stage
log=$build/logs/$stage.log
mkdir -p "$build/stamps" "$build/logs"

# The stamp holds a hash of the input contents and setting values. Dates are
# never compared, because the build folder may come back from another checkout.
key=$(
  for file in $files; do
    if [ ! -f "$file" ]; then
      echo "$stage: input $file is missing" >&2
      exit 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  for name in $settings; do
    printf '%s=%s\n' "$name" "${!name-}"
  done
)
key=$(printf '%s\n' "$key" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamp"
# STAGE_LOCK names a lock file and STAGE_LOCK_STAGES the stages that take it,
# so that builds side by side run at most STAGE_LOCK_SLOTS of those stages at
# once (heavy_slot.sh). The detailed routes of the route and ECO stages take
# 15 to 19 GB each. None of these is set by default, and none is part of the
# key. The slot is held until this script ends.
if [ -n "${STAGE_LOCK:-}" ] && [[ " ${STAGE_LOCK_STAGES:-} " == *" $stage "* ]]; then
  source "$(dirname "$0")/heavy_slot.sh"
  take_heavy_slot "$stage"
fi
echo "$stage: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$build/logs/$stage.seconds"
echo "$key" > "$stamp"
echo "$stage: done in $seconds s"
