# Sourced by run_stage.sh and tests/signoff.sh. take_heavy_slot LABEL takes
# one of STAGE_LOCK_SLOTS lock files (STAGE_LOCK.1, STAGE_LOCK.2, ...) and
# keeps it on the descriptor heavy_slot_fd, which the caller's commands
# inherit, so the slot is held until the caller ends. A slot is taken only
# while at least STAGE_LOCK_MEMORY_GB of memory is available, since a
# heavy step grows to 15 to 20 GB after it starts. With neither variable
# set, one slot and no memory condition.
take_heavy_slot() {
  local label=$1
  local slots=${STAGE_LOCK_SLOTS:-1}
  local need=${STAGE_LOCK_MEMORY_GB:-0}
  local slot avail
  echo "$label: waiting for one of $slots slots of $STAGE_LOCK"
  while :; do
    for ((slot = 1; slot <= slots; slot++)); do
      exec {heavy_slot_fd}>"$STAGE_LOCK.$slot"
      if flock -n "$heavy_slot_fd"; then
        avail=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
        if [ -n "$avail" ] && [ "$avail" -ge "$need" ]; then
          echo "$label: slot $slot taken with $avail GB available at $(date -u +%T)"
          return 0
        fi
        flock -u "$heavy_slot_fd"
      fi
      exec {heavy_slot_fd}>&-
    done
    sleep 20
  done
}
