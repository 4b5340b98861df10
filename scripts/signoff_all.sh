#!/bin/bash
# Release run: every level from a clean checkout to GDS, sign-off in full, then the own checks.
# Runs outside CI. Each step is logged; the run goes on past a failing step and fails at the end.
set -u -o pipefail
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-8}
log=build/release
mkdir -p "$log"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 5 "$log/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# signoff exits 0 on SIGNOFF OPEN too, so a level passes here only when its last line is
# SIGNOFF PASS. Every line, the open items among them, still goes to the log. The top is
# judged on the partitions' final views and layouts.
verdict() {
  local level=$1
  shift
  signoff run -j "$jobs" "signoff/$level.toml" "$@" --record --out "build/signoff/$level" 2>&1 |
    awk '{ print; fflush(); last = $0 } END { exit last !~ /^SIGNOFF PASS/ }'
}

# One level at a time: the scheduler's detailed route and each sign-off run need most of the
# machine's memory, so nothing runs beside them
step final_tile make NUM_CORES="$jobs" final-tile
step views_tile make NUM_CORES="$jobs" views-tile
step signoff_tile verdict xbar_tile
step final_sched make NUM_CORES="$jobs" final-sched
step views_sched make NUM_CORES="$jobs" views-sched
step signoff_sched verdict xbar_sched
step final_plane make NUM_CORES="$jobs" final-plane PLANE_SCHED_VIEWS=build/views/xbar_sched
step signoff_plane verdict xbar_plane -D sched_views=build/views/xbar_sched

# Own checks
step scan_shift_tile make scan-shift-tile
step scan_shift_sched make scan-shift-sched
step scan_shift_plane make scan-shift-plane
step reset_x make reset-x
step targets_tile make targets-tile TARGETS_DATABASE_tile=build/xbar_tile/14_eco.odb
step targets_sched make targets-sched TARGETS_DATABASE_sched=build/xbar_sched/14_eco.odb
step targets_plane make targets-plane TARGETS_DATABASE_plane=build/xbar_plane/9_final.odb
step flat_timing make flat-timing FLAT_FROM=signoff

tail -q -n 1 "$log"/signoff_*.log
echo "$failed steps failed"
[ "$failed" -eq 0 ]
