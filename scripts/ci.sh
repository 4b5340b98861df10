#!/bin/bash
# Landing checks: bench, mutants and coverage at every level, the tile's flow through placement
# with its floorplan check, and early sign-off at every level. One line per check, a count at
# the end.
set -u
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"

check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$log/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "$log/$name.result"
    tail -n 30 "$log/$name.log" | sed 's/^/    /'
  fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL; anything else, or a missing verdict, fails
signoff_run() {
  signoff run "$@" > "$log/signoff.$$.$RANDOM.out" 2>&1
  local status=$?
  local out
  out=$(ls -t "$log"/signoff.$$.*.out | head -n 1)
  cat "$out"
  [ $status -eq 0 ] && tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Benches, mutants and coverage, one level after the other
bench_track() {
  for level in xbar_plane xbar_tile xbar_sched; do
    check "bench_$level" signoff_run -j 4 "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
      --out "build/signoff/ci_bench_$level"
  done
}

# Scheduler synthesis and its constraints
sched_track() {
  check synth_sched make NUM_CORES=2 build/xbar_sched/1_synth.v
  check early_sched signoff_run -j 2 signoff/xbar_sched.toml --early build/xbar_sched/1_synth.v \
    --out build/signoff/ci_early_sched
}

check lock signoff lock
check cfg_spacing make cfg-spacing

bench_track &
bench_pid=$!
sched_track &
sched_pid=$!

# Tile through placement, then the top on its views
check synth_tile make NUM_CORES=6 build/xbar_tile/1_synth.v
check place_tile make NUM_CORES=6 build/xbar_tile/9_detail_place.odb
check floorplan_tile make check-floorplan-tile
check floorplan_bad_case make check-floorplan-bad
check early_tile signoff_run -j 6 signoff/xbar_tile.toml --early build/xbar_tile/9_detail_place.odb \
  --out build/signoff/ci_early_tile
check views_tile make NUM_CORES=6 VIEW_STAGE=9_detail_place views-tile
check synth_plane make NUM_CORES=6 synth-plane build/xbar_plane/estimate/xbar_sched.lef
check early_plane signoff_run -j 6 signoff/xbar_plane.toml --early build/xbar_plane/1_synth.v \
  --out build/signoff/ci_early_plane

wait $sched_pid
wait $bench_pid

passed=$(cat "$log"/*.result | grep -c '^PASS')
failed=$(cat "$log"/*.result | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
