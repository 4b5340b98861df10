#!/bin/bash
# Release run: every level from a clean checkout to GDS, sign-off in full, then the own checks.
# Runs outside CI. Each step is logged; the run goes on past a failing step and fails at the end.
set -u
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

# signoff exits 0 on PASS and OPEN; the verdict line is kept in the log
verdict() {
  signoff run -j "$jobs" "signoff/$1.toml" --out "build/signoff/$1"
}

# Partitions, then their views and the top
step final_tile make NUM_CORES="$jobs" final-tile
step final_sched make NUM_CORES="$jobs" final-sched
step signoff_tile verdict xbar_tile
step signoff_sched verdict xbar_sched
step views_tile make NUM_CORES="$jobs" views-tile
step views_sched make NUM_CORES="$jobs" views-sched
step route_plane make NUM_CORES="$jobs" route-plane
step signoff_plane verdict xbar_plane

# Own checks
step scan_shift_tile make scan-shift-tile
step scan_shift_sched make scan-shift-sched
step reset_x make reset-x
step targets_tile make targets-tile TARGETS_DATABASE_tile=build/xbar_tile/14_eco.odb
step targets_sched make targets-sched TARGETS_DATABASE_sched=build/xbar_sched/14_eco.odb
step targets_plane make targets-plane
step flat_timing make flat-timing FLAT_FROM=signoff

tail -q -n 1 "$log"/signoff_*.log
echo "$failed steps failed"
[ "$failed" -eq 0 ]
